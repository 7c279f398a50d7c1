# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================

# Words: top, output folder, constraints, file list, then name=value pairs
# (parameters as PARAM_NAME, black boxes as BLACKBOX, extra Liberty as
# MACRO_LIBS).
lassign $argv top out_dir sdc_file file_list
set options [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT first, since the first library gives the units (ps, fF); LVT and SLVT
# are mixed in by slack, and the macros come last with their own units.
foreach vt {R L SL} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}

set macro_libs [list \
    $lib_dir/fakeregfile_128x64.lib \
    $lib_dir/fakeregfile_64x64.lib \
    $lib_dir/fakeram7_64x21.lib]
foreach option $options {
    if {[regexp {^MACRO_LIBS=(.*)$} $option -> files]} {
        lappend macro_libs {*}[split $files ,]
    }
}
read_liberty $macro_libs

read_lef [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeregfile_128x64.lef \
    $lef_dir/fakeregfile_64x64.lef \
    $lef_dir/fakeram7_64x21.lef]
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fractional drives crowd the pins, scan flops and clock gates are placed by
# the flow, and flops without a scan twin (Q-output x4, falling x4) or
# latches would stop the scan swap. The router's M1 patch on an OR2x2 pin
# widened the M1 over the cell's own V0, which breaks V0.M1.AUX.3 (the only
# rule that the partition's sign-off DRC failed, R39 and R42).
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    SDF* ICG* \
    DFFHQx4_* DFFLQx4_* \
    DHLx* DLLx* \
    OR2x2_ASAP7_75t_*]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the text keeps its cell and name and its polarity, so
# that the register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set files {}
foreach line [split [read [set channel [open $file_list]]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
close $channel

set read_options {}
foreach option $options {
    if {[regexp {^PARAM_(\w+)=(.*)$} $option -> name value]} {
        lappend read_options -parameter $name=$value
    } elseif {[regexp {^BLACKBOX=(.*)$} $option -> module]} {
        lappend read_options -blackbox $module
    }
}
read_rtl -top $top {*}$read_options $files

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

set_thread_count 8
synthesize -effort medium -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_cell_usage              > $out_dir/cells.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_self_check              > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
