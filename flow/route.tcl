# ============================================================================
# route.tcl
# Global route with repair, then detailed route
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

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_modes $sdc_files
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $backend_dont_use
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    source $::env(FLOW_TOOL_SETTINGS)
}

# ----------------------------------------------------------------------------
# Pin access at the macros
# ----------------------------------------------------------------------------

# A via dropped onto a macro's M4 pin puts its M4 pad inside the macro,
# against the ends of the macro's M4 supply stripes and the next pins,
# which the router could not clear on the two inner columns. A V4
# obstruction along each macro's pin edge makes every pin leave on M4.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cut_layer [[ord::get_db_tech] findLayer V4]
set keepout [expr {round($macro_via_keepout * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - $keepout}]
        set x1 [$box xMax]
    } else {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $keepout}]
    }
    odb::dbObstruction_create $block $cut_layer $x0 [$box yMin] $x1 [$box yMax]
    incr strips
}
puts "Route: $strips macro pin edges kept free of V4"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

source [file dirname [info script]]/reroute.tcl

set overflow [route_globally]
puts "Route: overflow of $overflow tracks after the first global route"

estimate_parasitics -global_routing
puts "Route: global route before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# The incremental update prints no table but writes the congestion report
# when overflow is left, one entry an overflowing gcell edge. A route from
# scratch here would count it too, but it moves the repaired nets.
file delete -force $out_dir/groute_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/groute_congestion.rpt
set overflow [count_markers $out_dir/groute_congestion.rpt {^violation type}]
puts "Route: overflow on $overflow gcell edges after repair"

# ----------------------------------------------------------------------------
# Global route reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end  > $out_dir/groute_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format end  > $out_dir/groute_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/groute_electrical.txt
puts "Route: global route after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min

write_stage_figures $out_dir/groute_figures.txt [list \
    check_setup_lines [setup_lines $out_dir/groute_check_setup.txt] \
    overflow_edges    $overflow]
write_db  $out_dir/groute.odb
write_def $out_dir/groute.def

# Detailed routing starts only from a congestion-free global route whose
# slack is within reach, since it cannot mend either.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$overflow > $route_gate_overflow || $setup_slack < $route_gate_setup || $hold_slack < $route_gate_hold} {
    puts [format "Route: stopped before detailed route, overflow %d, setup %.3f ns, hold %.3f ns" \
        $overflow $setup_slack $hold_slack]
    exit 1
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1
set violations [count_markers $out_dir/route_drc.rpt {^\s*violation type}]

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $out_dir/route.odb
write_def $out_dir/route.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_checks -path_delay max -group_path_count 10 -format end  > $out_dir/route_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/route_setup.txt
report_checks -path_delay min -group_path_count 10 -format end  > $out_dir/route_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route_electrical.txt
puts "Route: detailed route"
report_worst_slack -max
report_worst_slack -min

write_stage_figures $out_dir/route_figures.txt [list \
    check_setup_lines [setup_lines $out_dir/route_check_setup.txt] \
    router_violations $violations]
