# ============================================================================
# floorplan_part.tcl
# Partition floorplan, macros, pins, taps and power grid
# ============================================================================

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings/ctr_part.tcl
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}

set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

read_verilog $::env(FLOW_NETLIST)
link_design ctr_part
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros by kind
# ----------------------------------------------------------------------------

set counter_macros {}
set bucket_macros  {}
set profile_macros {}
set region_macros  {}
set macro_area     0.0
set cell_area      0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    switch -- [$master getName] {
        fakeregfile_128x64 {
            if {[regexp $counter_macro_regex $name -> lane place]} {
                dict lappend counter_macros $lane [list $place $inst]
            } else {
                lappend bucket_macros [list $name $inst]
            }
        }
        fakeregfile_64x64 {
            lappend profile_macros [list $name $inst]
        }
        fakeram7_64x21 {
            if {[regexp $region_macro_regex $name -> lane]} {
                lappend region_macros [list $lane $inst]
            } else {
                lappend region_macros [list meter $inst]
            }
        }
    }
}
# Bucket macros first, the profile macro on top of them
set meter_macros [lmap entry [concat \
    [lsort -dictionary -index 0 $bucket_macros] \
    [lsort -dictionary -index 0 $profile_macros]] {lindex $entry 1}]

set lanes [lsort -integer [dict keys $counter_macros]]
puts "Floorplan: [llength $lanes] counter lanes, [llength $meter_macros] meter macros,\
      [llength $region_macros] region tables"
puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

proc snap_down {value step} {
    expr {round(floor($value / $step + 1e-9)) * $step}
}

set row_height  0.27
set site_width  0.054
set macro_width  [expr {[[[lindex [dict get $counter_macros [lindex $lanes 0]] 0 1] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex [dict get $counter_macros [lindex $lanes 0]] 0 1] getMaster] getHeight] / double($dbu)}]
set region_height 0.0
foreach entry $region_macros {
    set region_height [expr {max($region_height, [[[lindex $entry 1] getMaster] getHeight] / double($dbu))}]
}

set column_height [expr {4 * $macro_height + 3 * $macro_stack_gap}]
set west_lanes    [lrange $lanes 0 [expr {([llength $lanes] + 1) / 2 - 1}]]
set east_lanes    [lrange $lanes [llength $west_lanes] end]
set side_width    [expr {2 * $macro_width + $lane_channel}]

set core_area  [expr {($cell_area * (1.0 + $cell_growth) + $macro_area) / $utilization}]
set core_height [expr {max(sqrt($core_area * $core_aspect), $column_height + $region_height + 2 * $meter_gap)}]
set core_height [snap $core_height $row_height]
set core_width  [expr {max($core_area / $core_height, 2 * $side_width + $center_least)}]
set core_width  [snap $core_width [expr {10 * $site_width}]]
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}
set margin      [snap $core_margin $row_height]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

puts [format "Floorplan: core %.2f x %.2f um (%.0f um2), planned utilization %.0f %%" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Columns stand flush with the north edge, macro 0 of a lane lowest, so the
# relocated index climbs from the region tables at the south edge. West
# columns are mirrored so that every column's M4 pins face the core.
set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_bottom $margin
set core_top    [expr {$margin + $core_height}]
set column_bottom [expr {$core_top - $column_height}]

proc place_column {macros x orientation bottom height gap} {
    set y $bottom
    foreach inst $macros {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + [[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron]) + $gap}]
    }
}

set column_x {}
set slot 0
foreach lane $west_lanes {
    set x [expr {$core_left + $slot * ($macro_width + $lane_channel)}]
    dict set column_x $lane [list $x MY]
    incr slot
}
set slot 0
foreach lane [lreverse $east_lanes] {
    set x [expr {$core_right - $macro_width - $slot * ($macro_width + $lane_channel)}]
    dict set column_x $lane [list $x R0]
    incr slot
}
foreach lane $lanes {
    lassign [dict get $column_x $lane] x orientation
    set column [lmap entry [lsort -integer -index 0 [dict get $counter_macros $lane]] {lindex $entry 1}]
    place_column $column [snap_down $x $site_width] $orientation $column_bottom $macro_height $macro_stack_gap
}

# Region tables in a row along the south edge, each under its lane's
# column, the meter's in the middle under the meter column.
set center_x [expr {($core_left + $core_right) / 2.0}]
foreach entry $region_macros {
    lassign $entry lane inst
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$lane eq "meter"} {
        set x [expr {$center_x - $width / 2.0}]
        set orientation R0
    } else {
        lassign [dict get $column_x $lane] x orientation
        if {$orientation eq "R0"} {
            set x [expr {$x + $macro_width - $width}]
        }
    }
    place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $core_bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Meter column in the middle above its region table, next to the update
# and color pins
set meter_x [snap [expr {$center_x - $macro_width / 2.0}] $site_width]
set meter_bottom [snap [expr {$core_bottom + $region_height + $meter_gap}] $row_height]
place_column $meter_macros $meter_x R0 $meter_bottom $macro_height $macro_stack_gap

# ----------------------------------------------------------------------------
# Macros onto the pin layer's tracks
# ----------------------------------------------------------------------------

# Positions on the site grid can leave a macro's M4 pins between two tracks,
# where the router finds no access to any of them. Each such macro moves by
# under half a track pitch, before the power grid is built over it.
set pin_layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            break
        }
    }
    set offset [expr {($pin_y - $track_origin) % $track_step}]
    if {$offset == 0} {
        continue
    }
    set shift [expr {$offset <= $track_step / 2 ? -$offset : $track_step - $offset}]
    lassign [$inst getLocation] x y
    # Columns stand flush with the core's edges, so the move goes inwards
    set core_box [$block getCoreArea]
    set height [[$inst getMaster] getHeight]
    if {$y + $shift < [$core_box yMin] || $y + $height + $shift > [$core_box yMax]} {
        set shift [expr {$shift < 0 ? $track_step - $offset : -$offset}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    incr moved
}
puts "Floorplan: $moved macros moved onto the M4 tracks"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set inner_west [expr {$core_left + [llength $west_lanes] * ($macro_width + $lane_channel)}]
set inner_east [expr {$core_right - [llength $east_lanes] * ($macro_width + $lane_channel)}]
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:[format %.2f-%.2f $inner_west $inner_east]
set_io_pin_constraint -pin_names [get_ports $east_ports]  -region right:*
set_io_pin_constraint -pin_names [get_ports $west_ports]  -region left:*
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_south -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/grid_part.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_insert.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
