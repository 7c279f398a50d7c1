# ============================================================================
# eco.tcl
# Timing repair on the routed layout, rerouting what it touched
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

set out_dir $::env(FLOW_OUT)
set sdc_files [concat $::env(FLOW_SDC) [expr {[info exists ::env(FLOW_SDC_MODES)] ? $::env(FLOW_SDC_MODES) : ""}]]

read_db $out_dir/route.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $backend_dont_use
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    source $::env(FLOW_TOOL_SETTINGS)
}

source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/parasitics.tcl

# ----------------------------------------------------------------------------
# Routed slack
# ----------------------------------------------------------------------------

# Constraints once the layout is extracted (flow/parasitics.tcl)
define_mode_scenes $sdc_files
extract_then_constrain $out_dir eco {} {
    read_modes $sdc_files
    set_propagated_clock [all_clocks]
}
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO: routed slack setup %.4f ns, hold %.4f ns" $setup_slack $hold_slack]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Detailed routing moves some paths by tens of picoseconds from their
# global-route estimate, so the last misses are mended here on extracted
# parasitics. Cells that repair resizes or moves lose their wires, and the
# router then connects them and the new buffers anew.
set changed_nets 0
if {$setup_slack < $eco_setup_floor / 1000.0 || $hold_slack < $eco_hold_floor / 1000.0} {
    set before [cell_states]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin {*}$hold_repair_options
    detailed_placement
    check_placement -verbose
    set changed_nets [reroute $before {} $out_dir/eco_drc.rpt]
    puts "ECO: $changed_nets nets of changed cells rerouted"
    set violations [count_markers $out_dir/eco_drc.rpt {^\s*violation type}]
} else {
    puts "ECO: no miss to mend"
    set violations [count_markers $out_dir/route_drc.rpt {^\s*violation type}]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $out_dir/eco.odb
write_def $out_dir/eco.def

extract_rcx $out_dir eco {}
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/eco_hold_ends.txt
puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min

check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/eco_check_setup.txt
write_stage_figures $out_dir/eco_figures.txt [list \
    check_setup_lines [count_markers $out_dir/eco_check_setup.txt {\S}] \
    router_violations $violations \
    rerouted_nets     $changed_nets]
