# ============================================================================
# finish.tcl
# Fill, final database, DEF, netlist and GDS
# ============================================================================

set design $::env(FLOW_DESIGN)
source [file dirname [info script]]/settings/$design.tcl
if {[file exists [file dirname [info script]]/settings/${design}_backend.tcl]} {
    source [file dirname [info script]]/settings/${design}_backend.tcl
}
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}
source [file dirname [info script]]/scenes.tcl
set lef_dir $platform_dir/lef

set out_dir $::env(FLOW_OUT)
set sdc_files [concat $::env(FLOW_SDC) [expr {[info exists ::env(FLOW_SDC_MODES)] ? $::env(FLOW_SDC_MODES) : ""}]]

read_db $out_dir/eco.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# Fill lands on routed rows, so the router's checker runs once more over
# the filled layout.
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set channel [open $out_dir/final_drc.rpt]
set violations [llength [lsearch -all -regexp [split [read $channel] "\n"] {^\s*violation type}]]
close $channel
puts "Finish: $violations router violations after fill"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

# Constraints once the layout is extracted (flow/parasitics.tcl)
define_mode_scenes $sdc_files
source [file dirname [info script]]/parasitics.tcl
extract_then_constrain $out_dir final {} {
    read_modes $sdc_files
    set_propagated_clock [all_clocks]
}
report_checks -path_delay max -group_path_count 10 -format end  > $out_dir/final_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format end  > $out_dir/final_hold_ends.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $out_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/final_check_setup.txt
set channel [open $out_dir/final_check_setup.txt]
set warnings [llength [lsearch -all -regexp [split [read $channel] "\n"] {\S}]]
close $channel
puts "Finish: extracted timing"
report_worst_slack -max
report_worst_slack -min
write_stage_figures $out_dir/final_figures.txt [list \
    check_setup_lines $warnings \
    router_violations $violations]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Standard cells come from the platform's GDS of each flavour, and the
# memory macros, which have no layout, stay empty cells.
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach vt {R L SL} {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21} {
    lappend lef_files $lef_dir/$macro.lef
}
exec klayout -zz -r [file dirname [info script]]/stream_gds.py \
    -rd def_file=$out_dir/final.def \
    -rd gds_file=$out_dir/final.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files] \
    -rd cell_gds=[join $cell_gds] \
    -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stderr

if {$violations} {
    exit 1
}
