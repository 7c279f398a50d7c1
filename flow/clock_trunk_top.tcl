# ============================================================================
# clock_trunk_top.tcl
# Top clock trunk lines, taps and register groups
# ============================================================================

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [microns [$box xCenter]] [microns [$box yCenter]]
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

# Registers that launch to or capture from a data port, as a dict of cell
# names; the clock report counts the same registers
proc port_register_cells {} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
        "^([join $clock_ports |])\$"]
    set cells {}
    foreach cell [concat \
            [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    return $cells
}

# A register that launches into a partition's pins joins that partition's
# groups, and otherwise one that captures from its pins, so that every
# path across the boundary parts from its partition's clock at the tap. A
# ring register between two partitions goes with the one that it feeds.
# The rest, the column and final merge stages and the controls, join the
# groups of the nearest partition clock pin by Manhattan distance. The
# registers that launch to or capture from the top's data ports form port
# groups of their own, which the sign-off's clock check holds close to the
# mean. They stand in the south margin and join the nearest pin's port
# group: fed from the north partitions' taps, 190 um away, the north
# pipes' port groups were the latest branches of the tree and set its
# insertion (R57). The APB bridge's core-clock registers, a small cluster
# in the west margin that stood 12 ps before the top's mean at the end of
# a large group's tree (R57), form a bridge group of the nearest pin.
# Anything else on the net stops the stage. Returns
# {pin {group pins ports pins bridge pins}}.
proc register_groups {net partition_pins} {
    set points {}
    set feeds {}
    set taps_from {}
    foreach iterm $partition_pins {
        set name [pin_name $iterm]
        dict set points $name [pin_point $iterm]
        set inst [get_full_name [get_cells [[$iterm getInst] getName]]]
        set inputs [get_pins -quiet $inst/* -filter "direction == input"]
        set inputs [lsearch -all -inline -not -exact $inputs [get_pins $name]]
        set outputs [get_pins -quiet $inst/* -filter "direction == output"]
        foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
            dict lappend feeds [get_full_name $cell] $name
        }
        foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
            dict lappend taps_from [get_full_name $cell] $name
        }
    }

    set on_ports [port_register_cells]

    global bridge_cells
    set groups [dict map {name point} $points {dict create group {} ports {} bridge {}}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm in $partition_pins} {
            continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} {
            error "[pin_name $iterm] on the core clock net is not a register clock pin"
        }
        set cell [get_full_name [get_cells [$inst getName]]]
        set kind [expr {[dict exists $on_ports $cell] ? "ports" : "group"}]
        if {$kind eq "group" && [string match $bridge_cells $cell]} {
            set kind bridge
        }
        if {$kind ne "group"} {
            set candidates [dict keys $points]
        } elseif {[dict exists $feeds $cell]} {
            set candidates [lsort -unique [dict get $feeds $cell]]
        } elseif {[dict exists $taps_from $cell]} {
            set candidates [lsort -unique [dict get $taps_from $cell]]
        } else {
            set candidates [dict keys $points]
        }
        lassign [pin_point $iterm] x y
        set nearest ""
        foreach name $candidates {
            set point [dict get $points $name]
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $name
                set best $distance
            }
        }
        dict set groups $nearest $kind [concat [dict get $groups $nearest $kind] [list [pin_name $iterm]]]
    }
    return $groups
}

# ----------------------------------------------------------------------------
# Trunk routes
# ----------------------------------------------------------------------------

# Rows and channels of the partition array: the south row's lowest edge,
# the row channel's centre line, and the centre lines of the column
# channels
proc partition_array {} {
    global partition_master
    set south ""
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    set south_bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set south_top    [tcl::mathfunc::max {*}[lmap box $boxes {
        expr {[lindex $box 1] == $south_bottom ? [lindex $box 3] : -1e9}
    }]]
    set north_bottom [tcl::mathfunc::min {*}[lmap box $boxes {
        expr {[lindex $box 1] > $south_top ? [lindex $box 1] : 1e9}
    }]]
    set row_line [expr {($south_top + $north_bottom) / 2.0}]

    set columns [lsort -real -index 0 -unique [lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]
    set channels {}
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        if {[lindex $right 0] > [lindex $left 1]} {
            lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
        }
    }
    list $south_top $row_line $channels
}

# From the multiplexer down to the rail in the south margin. A south-row
# pin is reached along the rail; a north-row pin by the column channel
# nearest the multiplexer and then the row channel. The route ends at the
# tap's place, below the pin.
proc trunk_route {start iterm} {
    global trunk_rail_offset
    lassign [partition_array] south_top row_line channels
    lassign $start start_x start_y
    lassign [pin_point $iterm] pin_x pin_y
    set rail [expr {[microns [[[ord::get_db_block] getCoreArea] yMin]] + $trunk_rail_offset}]

    set route [list $start [list $start_x $rail]]
    if {$pin_y < $south_top} {
        lappend route [list $pin_x $rail]
    } else {
        set channel [lindex [lsort -real -index 0 [lmap line $channels {
            list [expr {abs($line - $start_x)}] $line
        }]] 0 1]
        lappend route [list $channel $rail] [list $channel $row_line] [list $pin_x $row_line]
    }
    return $route
}

proc route_length {route} {
    set length 0.0
    foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

# Repeater places spread evenly along the route at no more than the pitch,
# the first at the route's start, so that the multiplexer drives only short
# wires, and the last at its end
proc trunk_points {route pitch} {
    set length [route_length $route]
    set count [expr {max(1, int(ceil($length / $pitch - 1e-6)))}]
    set points {}
    for {set index 0} {$index <= $count} {incr index} {
        set left [expr {$length * $index / $count}]
        foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $segment + 1e-6} {
                set share [expr {$segment > 0 ? $left / $segment : 0.0}]
                lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
                break
            }
            set left [expr {$left - $segment}]
        }
    }
    return $points
}

# ----------------------------------------------------------------------------
# Trunk lines
# ----------------------------------------------------------------------------

# The line is built from its tap back to the multiplexer, each repeater in
# front of the last. Returns the tap.
proc build_trunk_line {route loads} {
    global clock_buffer trunk_pitch
    set block [ord::get_db_block]
    set points [trunk_points $route $trunk_pitch]
    set tap ""
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
        set name [expr {$tap eq "" ? "clock_tap" : "clock_trunk"}]
        set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $loads] \
            -location [lindex $points $index] -buffer_name $name -net_name $name]
        set buffer [$block findInst [get_full_name $buffer]]
        if {$tap eq ""} {
            set tap $buffer
        }
        set loads [list [pin_name [input_iterm $buffer]]]
    }
    list $tap [llength $points] [route_length $route]
}
