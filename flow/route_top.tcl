# ============================================================================
# route_top.tcl
# Top global route with repair, then detailed route
# ============================================================================

set stage_input   cts
set stage_repairs 1
source [file dirname [info script]]/top_stage.tcl

# ----------------------------------------------------------------------------
# Notch keep-out at the die edge
# ----------------------------------------------------------------------------

# The floorplan draws the notch blockages one spacing inside the notch, so
# that the spill pins can sit on its edge. The sign-off deck reads the die
# outline as a blockage at the edge itself, and wires that the router ran
# along the edge then broke the wide-metal spacing to it. On every routing
# layer but the pins' own, the blockage goes back to the edge.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die   [$block getDieArea]
set notch_x1 [expr {[$die xMin] + round($notch_x * [$die dx])}]
set notch_y1 [expr {[$die yMin] + round($notch_y * [$die dy])}]
foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getName] eq $pin_layer_notch} {
        continue
    }
    if {[$box xMin] < $notch_x1 || [$box yMin] < $notch_y1} {
        continue
    }
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $notch_x1 $notch_y1 $x2 $y2
}

# On the pins' layer a band along the notch's south edge keeps a slot open
# above each spill pin, as wide as the pin and its clearance, so that only
# the pin's own wire comes near the edge there.
set pin_layer [[ord::get_db_tech] findLayer $pin_layer_notch]
set band      [expr {round($notch_band * $dbu)}]
set clearance [expr {round($notch_pin_clearance * $dbu)}]
set slots {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer && [$box yMax] == $notch_y1 && [$box xMin] >= $notch_x1} {
                lappend slots [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $pin_layer || [$box xMin] < $notch_x1 || [$box yMin] < $notch_y1} {
        continue
    }
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $pin_layer $notch_x1 [expr {$notch_y1 + $band}] $x2 $y2
    set x $notch_x1
    foreach slot [lsort -integer -index 0 $slots] {
        lassign $slot slot_x1 slot_x2
        if {$slot_x1 > $x} {
            odb::dbObstruction_create $block $pin_layer $x $notch_y1 $slot_x1 [expr {$notch_y1 + $band}]
        }
        set x [expr {max($x, $slot_x2)}]
    }
    if {$x < $x2} {
        odb::dbObstruction_create $block $pin_layer $x $notch_y1 $x2 [expr {$notch_y1 + $band}]
    }
    puts "Route: [llength $slots] pin slots in the notch band on $pin_layer_notch"
    break
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]

# The last wire into each partition's clock pin is a few microns long and
# ends in a gcell that the partition mostly covers. With the tree's double
# spacing it took a track too many under u_part5's pin, so it is routed
# with the default rule.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set net [[$inst findITerm $partition_clock_pin] getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

source [file dirname [info script]]/reroute.tcl

set overflow [route_globally [list -congestion_iterations $route_iterations]]
puts "Route: overflow of $overflow tracks after the first global route"

estimate_parasitics -global_routing
puts "Route: global route before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental

# The balance is measured on the global routes but not padded again: on
# them the top's tree read about 100 ps later than once extracted, and
# buffers added there to follow it left the partitions 35 to 130 ps late
# on the routed layout.
source [file dirname [info script]]/clock_balance_top.tcl
set partition_insertions {}
foreach corner $repair_corners {
    dict set partition_insertions $corner \
        [read_figure $view_dir/[format $partition_insertion_report $corner] insertion_mean_ps]
}
find_balance_objects
estimate_parasitics -global_routing
write_balance $out_dir/groute_balance.txt

# Hold waits for the routed layout: the clock estimate here put the
# partitions up to 90 ps earlier than extraction did, and hold repair drew
# about 12,400 buffers onto their outputs, which then cost setup.
with_free_ports {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
check_placement -verbose

# The incremental update prints no table but writes the congestion report
# when overflow is left, one entry an overflowing gcell edge. A route from
# scratch here would count it too, but it moves the repaired nets.
file delete -force $out_dir/groute_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_iterations $route_iterations \
    -congestion_report_file $out_dir/groute_congestion.rpt
set overflow [count_markers $out_dir/groute_congestion.rpt {^violation type}]
puts "Route: overflow on $overflow gcell edges after repair"

# ----------------------------------------------------------------------------
# Global route reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end  > $out_dir/groute_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -format end  > $out_dir/groute_hold_ends.txt
with_free_ports {report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/groute_electrical.txt}
puts "Route: global route after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min

write_stage_figures $out_dir/groute_figures.txt [list \
    check_setup_lines [setup_lines $out_dir/groute_check_setup.txt] \
    overflow_edges    $overflow]
write_db  $out_dir/groute.odb
write_def $out_dir/groute.def
write_guides $out_dir/groute.guide

# Detailed routing starts only from a congestion-free global route whose
# setup slack is within reach, since it cannot mend either. Hold is shown
# but not judged, as it is repaired after routing.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$overflow > 0 || $setup_slack < $route_gate_setup} {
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
with_free_ports {report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route_electrical.txt}
puts "Route: detailed route"
report_worst_slack -max
report_worst_slack -min

write_stage_figures $out_dir/route_figures.txt [list \
    check_setup_lines [setup_lines $out_dir/route_check_setup.txt] \
    router_violations $violations]
