# ============================================================================
# check_floorplan.tcl
# Placed layouts against the floorplan and scan targets
# ============================================================================

set part_layout [expr {[info exists ::env(CHECK_PART_LAYOUT)] ? $::env(CHECK_PART_LAYOUT) : "build/ctr_part/final.def"}]
set top_layout  [expr {[info exists ::env(CHECK_TOP_LAYOUT)]  ? $::env(CHECK_TOP_LAYOUT)  : "build/ctr_top/place.def"}]
set part_view   [expr {[info exists ::env(CHECK_PART_LEF)]    ? $::env(CHECK_PART_LEF)    : "build/ctr_part/views/ctr_part.lef"}]
set settings_dir [file dirname [info script]]/../flow/settings

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Specification, sections "Targets" and "Floorplan"
set utilization_target 62.0
set utilization_band   0.5
set channel_most     12.0
set chain_most       1000
set box_aspect       2.0
set notch_x          0.55
set notch_y          0.60
set shape_tolerance  0.005

# A partition's pin edge must face a channel or margin of at least this
# much core, where the top's registers for those pins stand
set facing_least     4.0
set part_layers      {M1 M6}
set top_layers       {M2 M7}
set top_supply       M9

set part_sides {
    south {upd_valid upd_data* color_valid color_value* clk rst_n}
    east  {spill_valid* spill_data* spill_credit* ring_in_* ring_out_*}
    west  {scan_in* scan_out* scan_en test_mode bist_mode bist_start bist_done}
}
set top_west {pclk presetn apb_* scan_clk scan_en test_mode scan_in* scan_out* bist_req bist_ack}
set top_clock {core_clk core_rst_n}
set top_spill {spill_*}

# Instance, pipe, column and row (0 south, 1 north)
set slots {
    u_part0 0 0 0  u_part1 1 0 1
    u_part2 2 1 0  u_part3 3 1 1
    u_part4 4 2 0  u_part5 5 2 1
    u_part6 6 3 0
    u_part7 7 4 0
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set passed 0
set failed 0
set listed 0

# Misses that signoff/pending lists under floorplan.ITEM are printed as such
# and do not fail the run; a listed item that passes does.
set pending_rows {}
set pending_file [file dirname [info script]]/../signoff/pending
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^floorplan\.(\S+)\s+(.*)$} $line -> item reason]} {
            dict set pending_rows $item $reason
        }
    }
    close $channel
}

proc result {item ok detail} {
    global passed failed listed pending_rows
    set is_listed [dict exists $pending_rows $item]
    if {$ok && !$is_listed} {
        incr passed
        puts [format "PASS  %-22s %s" $item $detail]
    } elseif {$ok} {
        incr failed
        puts [format "FAIL  %-22s %s (passes, but signoff/pending still lists it)" $item $detail]
    } elseif {$is_listed} {
        incr listed
        puts [format "MISS  %-22s %s (listed: %s)" $item $detail [dict get $pending_rows $item]]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $item $detail]
    }
}

proc first {items} {
    set shown [lrange $items 0 4]
    if {[llength $items] > 5} {
        lappend shown "and [expr {[llength $items] - 5}] more"
    }
    join $shown ", "
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

proc read_views {extra} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21} {
        read_lef $lef_dir/$macro.lef
    }
    foreach view $extra {
        read_lef $view
    }
}

proc read_layout {path} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        read_def $path
    }
    ord::get_db_block
}

proc read_settings {name} {
    set reader [interp create -safe]
    set channel [open $::settings_dir/$name.tcl]
    set text [read $channel]
    close $channel
    $reader eval $text
    set values [dict create]
    foreach variable [$reader eval {info vars}] {
        if {[$reader eval [list array exists $variable]] == 0} {
            dict set values $variable [$reader eval [list set $variable]]
        }
    }
    interp delete $reader
    return $values
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc um {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc box_of {rect} {
    list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}

proc pin_box {bterm} {
    set box {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set box [merge_box $box [box_of $shape]]
        }
    }
    return $box
}

proc merge_box {box other} {
    if {$box eq ""} {
        return $other
    }
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]
}

proc overlaps {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}
}

# Side of a box inside an outline box that its pins hug
proc side_in {box outline} {
    lassign $box x1 y1 x2 y2
    lassign $outline u1 v1 u2 v2
    set gaps [list south [expr {$y1 - $v1}] north [expr {$v2 - $y2}] west [expr {$x1 - $u1}] east [expr {$u2 - $x2}]]
    set best {}
    foreach {side gap} $gaps {
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $side $gap]
        }
    }
    lindex $best 0
}

proc layer_index {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# Layer and box of every segment and via of a net's wire
proc wire_shapes {wire} {
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set layer [odb::dbWirePathShape_layer_get $path_shape]
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [box_of $shape]]
        }
    }
    return $shapes
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {master} {
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {![$master isBlock] && $inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

# Driver of a net traced back through repeaters to a port name, or ""
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# A two-input AND whose other input comes from test_mode passes a chain
# end through only under test, as the top does with the partitions' chains
proc is_test_gate {inst from_net} {
    if {![regexp {^AND2} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $from_net} {
            return [expr {[source_port [$iterm getNet]] eq "test_mode"}]
        }
    }
    return 0
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Next stop of a chain from a net: a scan flop's SI, an output port, or a
# block's scan input, searched through every repeater that the net feeds,
# since repair may have buffered the chain net and its functional loads
# apart
proc next_stop {net} {
    set frontier [list $net]
    set visited [dict create]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[is_scan_flop $master] && $pin eq "SI"} {
                    return [list flop $inst]
                }
                if {[$master isBlock] && [string match scan_in* $pin]} {
                    return [list block "[$inst getName]/$pin"]
                }
                if {[is_repeater $master] || [is_test_gate $inst $net]} {
                    lappend next [output_net $inst]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
        }
        set frontier $next
    }
    return [list none ""]
}

# Every chain from its start net: start, end, flops on it
proc trace_chain {start net} {
    set flops 0
    set seen [dict create]
    while 1 {
        lassign [next_stop $net] kind where
        if {$kind ne "flop"} {
            return [list $start $kind $where $flops]
        }
        if {[dict exists $seen $where]} {
            return [list $start loop [$where getName] $flops]
        }
        dict set seen $where 1
        incr flops
        dict incr ::chained $where
        set net [output_net $where]
    }
}

# Chains from the scan input ports and from every block's scan outputs.
# A chain may not mix a block's pin with the level's own flops.
proc check_chains {item block} {
    set ::chained [dict create]
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop [$inst getMaster]]} {
            incr scan_flops
        }
    }
    set starts {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend starts [list [$bterm getName] [$bterm getNet] port]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[string match scan_out* $pin] && [$iterm getNet] ne "NULL"} {
                    lappend starts [list "[$inst getName]/$pin" [$iterm getNet] block]
                }
            }
        }
    }
    set chains {}
    foreach start [lsort -dictionary -index 0 $starts] {
        lappend chains [list {*}[trace_chain [lindex $start 0] [lindex $start 1]] [lindex $start 2]]
    }

    set open {}
    set long {}
    set mixed {}
    set longest 0
    set stitched 0
    foreach chain $chains {
        lassign $chain start kind where flops from
        set longest [expr {max($longest, $flops)}]
        if {$kind in {none loop}} {
            lappend open $start
            continue
        }
        incr stitched
        if {$flops > $::chain_most} {
            lappend long "$start ($flops)"
        }
        if {($from eq "block" || $kind eq "block") && $flops > 0} {
            lappend mixed "$start ($flops flops)"
        }
    }
    set unchained [expr {$scan_flops - [dict size $::chained]}]
    if {$scan_flops == 0} {
        result $item 0 "chains not stitched: no scan flops in the netlist"
    } elseif {[llength $open] > 0} {
        result $item 0 "chains not stitched from [first $open]"
    } elseif {$unchained > 0 || [llength $long] > 0 || [llength $mixed] > 0} {
        set faults {}
        if {$unchained > 0} {
            lappend faults "$unchained scan flops on no chain"
        }
        if {[llength $long] > 0} {
            lappend faults "over $::chain_most flops: [first $long]"
        }
        if {[llength $mixed] > 0} {
            lappend faults "across a level: [first $mixed]"
        }
        result $item 0 [join $faults "; "]
    } else {
        result $item 1 "$stitched chains, $scan_flops scan flops, longest $longest flops"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc check_layers {item block settings range supply} {
    lassign $range low high
    set top_index [layer_index $high]
    set faults {}

    if {![dict exists $settings signal_layers]} {
        lappend faults "the settings give no signal_layers"
    } elseif {[dict get $settings signal_layers] ne $range} {
        lappend faults "settings route on [join [dict get $settings signal_layers] -]"
    }
    if {[file extension $::current_layout] eq ".odb" && [$block getMaxRoutingLayer] != $top_index} {
        lappend faults "database routes up to layer [$block getMaxRoutingLayer]"
    }

    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_index} {
                    lappend faults "pin [$bterm getName] on [$layer getName]"
                }
            }
        }
    }

    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
            continue
        }
        foreach shape [wire_shapes $wire] {
            set layer [lindex $shape 0]
            if {$layer ne "" && [layer_index $layer] > $top_index} {
                lappend faults "net [$net getName] on $layer"
                break
            }
        }
    }

    set supply_top 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
                }
            }
        }
    }
    if {$supply_top != [layer_index $supply]} {
        lappend faults "supply grid tops out at level $supply_top, not $supply"
    }

    result $item [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [first $faults] : "signals $low to $high, supply up to $supply"}]
}

# ============================================================================
# Partition
# ============================================================================

set current_layout $part_layout
if {[catch {
    read_views {}
    set block [read_layout $part_layout]
} message]} {
    result partition_layout 0 "cannot read $part_layout: $message"
    set block NULL
}

if {$block ne "NULL"} {
    set part_settings [read_settings ctr_part]
    set die  [box_of [$block getDieArea]]
    set core [box_of [$block getCoreArea]]
    set part_die $die

    # Utilization
    set used 0.0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {[string match CORE_SPACER* $type] || [string match *FEEDTHRU* $type]} {
            continue
        }
        lassign [box_of [$inst getBBox]] x1 y1 x2 y2
        set used [expr {$used + ($x2 - $x1) * ($y2 - $y1)}]
    }
    lassign $core x1 y1 x2 y2
    set utilization [expr {100.0 * $used / (($x2 - $x1) * ($y2 - $y1))}]
    set planned [expr {[dict exists $part_settings utilization] ? 100.0 * [dict get $part_settings utilization] : 100.0}]
    # The partition is sized to the target, so the routed block must land
    # within the band on either side of it
    set settled [expr {abs($utilization - $utilization_target) <= $utilization_band && abs($planned - $utilization_target) < 1e-6}]
    result partition_utilization $settled \
        [format "%.2f %% of the core (settings %.0f %%, target %.1f +/- %.1f %%)" \
            $utilization $planned $utilization_target $utilization_band]

    # Pin sides
    set faults {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set planned_side ""
        dict for {side patterns} $part_sides {
            if {[matches $name $patterns]} {
                set planned_side $side
            }
        }
        set box [pin_box $bterm]
        if {$planned_side eq ""} {
            lappend faults "$name has no planned side"
        } elseif {$box eq ""} {
            lappend faults "$name is not placed"
        } elseif {[side_in $box $die] ne $planned_side} {
            lappend faults "$name on the [side_in $box $die] edge"
        }
        incr counted
    }
    result partition_pins [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [first $faults] : "$counted signal pins on their planned edges"}]

    # Macros face the core
    set faults {}
    set macros 0
    lassign $core cx1 cy1 cx2 cy2
    set centre [list [expr {($cx1 + $cx2) / 2.0}] [expr {($cy1 + $cy2) / 2.0}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set outline [box_of [$inst getBBox]]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set pins [merge_box $pins [box_of [$iterm getBBox]]]
            }
        }
        lassign $outline x1 y1 x2 y2
        lassign $centre x y
        set side [side_in $pins $outline]
        set facing [dict get {
            west  {expr {$x1 >= $x || $x2 > $x}}
            east  {expr {$x2 <= $x || $x1 < $x}}
            south {expr {$y1 >= $y || $y2 > $y}}
            north {expr {$y2 <= $y || $y1 < $y}}
        } $side]
        if {![eval $facing]} {
            lappend faults "[$inst getName] ([$inst getOrient]) has its pins on the $side, away from the core"
        }
        if {![overlaps $outline $core] || $x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2} {
            lappend faults "[$inst getName] is not inside the core"
        }
    }
    result partition_macros [expr {[llength $faults] == 0 && $macros > 0}] \
        [expr {[llength $faults] ? [first $faults] : "$macros macros with their pins towards the core"}]

    check_layers partition_layers $block $part_settings $part_layers M6
    check_chains partition_scan $block
}

# Both levels are read in one session, which the router allows; the
# openroad 26Q2 binary crashes reading a second layout after this.
ord::clear

# ============================================================================
# Top
# ============================================================================

set current_layout $top_layout
if {[catch {
    read_views [list $part_view]
    set block [read_layout $top_layout]
} message]} {
    result top_layout 0 "cannot read $top_layout: $message"
    set block NULL
}

if {$block ne "NULL"} {
    set top_settings [read_settings ctr_top]
    set die [box_of [$block getDieArea]]
    lassign $die die_x1 die_y1 die_x2 die_y2
    set width  [expr {$die_x2 - $die_x1}]
    set height [expr {$die_y2 - $die_y1}]

    # Partition view against the partition layout
    set partitions [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set partitions [$inst getName] $inst
        }
    }
    set masters [lsort -unique [lmap inst [dict values $partitions] {[$inst getMaster] getName}]]
    if {[info exists part_die] && [llength $masters] == 1} {
        set master [[lindex [dict values $partitions] 0] getMaster]
        set size [list [um [$master getWidth]] [um [$master getHeight]]]
        lassign $part_die x1 y1 x2 y2
        set layout_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        result partition_view [expr {abs([lindex $size 0] - [lindex $layout_size 0]) < 0.001 && abs([lindex $size 1] - [lindex $layout_size 1]) < 0.001}] \
            [format "%d copies of %s, view %.2f x %.2f um, layout %.2f x %.2f um" \
                [dict size $partitions] $masters {*}$size {*}$layout_size]
    } elseif {[llength $masters] != 1} {
        result partition_view 0 "blocks of [llength $masters] kinds: $masters"
    } else {
        result partition_view 0 "no partition layout to compare the view with"
    }

    # Outline and notch
    set notch [list [expr {$die_x1 + $notch_x * $width}] [expr {$die_y1 + $notch_y * $height}] $die_x2 $die_y2]
    set points [lmap point [[$block getDieAreaPolygon] getPoints] {lmap value $point {um $value}}]
    set corner {}
    foreach point $points {
        lassign $point x y
        if {$x > $die_x1 + 0.01 && $x < $die_x2 - 0.01 && $y > $die_y1 + 0.01 && $y < $die_y2 - 0.01} {
            set corner $point
        }
    }
    set faults {}
    if {abs($width / $height - $box_aspect) > $box_aspect * $shape_tolerance} {
        lappend faults [format "box is %.3f to 1" [expr {$width / $height}]]
    }
    if {$corner eq ""} {
        # A box die must keep the notch out by blockages on every layer
        set cover [dict create]
        foreach obstruction [$block getObstructions] {
            set box [box_of [$obstruction getBBox]]
            lassign $box x1 y1 x2 y2
            lassign $notch u1 v1 u2 v2
            if {$x1 <= $u1 + 0.1 && $y1 <= $v1 + 0.1 && $x2 >= $u2 && $y2 >= $v2} {
                dict set cover [[[$obstruction getBBox] getTechLayer] getName] 1
            }
        }
        set placement_blocked 0
        foreach blockage [$block getBlockages] {
            lassign [box_of [$blockage getBBox]] x1 y1 x2 y2
            lassign $notch u1 v1 u2 v2
            if {$x1 <= $u1 + 0.1 && $y1 <= $v1 + 0.1 && $x2 >= $u2 && $y2 >= $v2} {
                set placement_blocked 1
            }
        }
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING" && ![dict exists $cover [$layer getName]]} {
                lappend faults "box die and no blockage over the notch on [$layer getName]"
            }
        }
        if {!$placement_blocked} {
            lappend faults "box die and no placement blockage over the notch"
        }
        set shape "box die with blockages"
    } else {
        lassign $corner x y
        set notch [list $x $y $die_x2 $die_y2]
        if {abs(($x - $die_x1) / $width - $notch_x) > $shape_tolerance || abs(($y - $die_y1) / $height - $notch_y) > $shape_tolerance} {
            lappend faults [format "notch corner at %.3f W, %.3f H" [expr {($x - $die_x1) / $width}] [expr {($y - $die_y1) / $height}]]
        }
        if {[llength $points] != 6} {
            lappend faults "die polygon has [llength $points] corners"
        }
        set shape "L-shaped die"
    }

    # Nothing of the design inside the notch
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_of [$inst getBBox]] $notch]} {
            lappend inside "instance [$inst getName]"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [box_of [$row getBBox]] $notch]} {
            lappend inside "row [$row getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps [box_of $box] $notch]} {
                    lappend inside "pin [$bterm getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps [box_of $box] $notch]} {
                    lappend inside "[$net getName] grid"
                    break
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [overlaps [box_of [$wire getBBox]] $notch]} {
            foreach shape [wire_shapes $wire] {
                if {[overlaps [lindex $shape 1] $notch]} {
                    lappend inside "net [$net getName]"
                    break
                }
            }
        }
    }
    set faults [concat $faults [lsort -unique $inside]]
    lassign $notch x1 y1
    result notch_keepout [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [first $faults] : [format "%s %.2f x %.2f um, notch from x %.2f, y %.2f um, empty" $shape $width $height $x1 $y1]}]

    # Partition slots, orientation and pins towards the logic
    set faults {}
    set boxes [dict create]
    foreach {name pipe column row} $slots {
        if {![dict exists $partitions $name]} {
            lappend faults "$name missing"
            continue
        }
        set inst [dict get $partitions $name]
        dict set boxes $name [box_of [$inst getBBox]]
        if {[$inst getOrient] ne "R0"} {
            lappend faults "$name is [$inst getOrient]"
        }
    }
    set column_x {}
    set row_y {}
    foreach {name pipe column row} $slots {
        if {![dict exists $boxes $name]} {
            continue
        }
        lassign [dict get $boxes $name] x1 y1
        dict lappend column_x $column $x1
        dict lappend row_y $row $y1
    }
    foreach {key values} [concat $column_x $row_y] {
        if {[llength [lsort -unique -real $values]] > 1} {
            lappend faults "slot $key not aligned: [lsort -unique -real $values]"
        }
    }
    set previous -1e9
    foreach column [lsort -integer [dict keys $column_x]] {
        set x [lindex [dict get $column_x $column] 0]
        if {$x <= $previous} {
            lappend faults "column C$column not east of C[expr {$column - 1}]"
        }
        set previous $x
    }
    if {[dict exists $row_y 1] && [lindex [dict get $row_y 1] 0] <= [lindex [dict get $row_y 0] 0]} {
        lappend faults "north row not above the south row"
    }

    # Each pin group sits on its planned edge and faces free core
    set obstacles [concat [dict values $boxes] [list $notch]]
    foreach name [dict keys $boxes] {
        set inst [dict get $partitions $name]
        set outline [dict get $boxes $name]
        set groups [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            dict for {side patterns} $part_sides {
                if {[matches $pin $patterns]} {
                    dict set groups $side [merge_box [expr {[dict exists $groups $side] ? [dict get $groups $side] : ""}] [box_of [$iterm getBBox]]]
                }
            }
        }
        dict for {side box} $groups {
            set found [side_in $box $outline]
            if {$found ne $side} {
                lappend faults "$name has its $side pins on the $found edge"
                continue
            }
            lassign $outline x1 y1 x2 y2
            lassign $box u1 v1 u2 v2
            switch $side {
                south { set free [expr {$y1 - $die_y1}]; set probe [list $u1 [expr {$y1 - 1e3}] $u2 $y1] }
                east  { set free [expr {$die_x2 - $x2}]; set probe [list $x2 $v1 [expr {$x2 + 1e3}] $v2] }
                west  { set free [expr {$x1 - $die_x1}]; set probe [list [expr {$x1 - 1e3}] $v1 $x1 $v2] }
            }
            foreach obstacle $obstacles {
                if {$obstacle ne $outline && [overlaps $obstacle $probe]} {
                    lassign $obstacle o1 p1 o2 p2
                    switch $side {
                        south { set free [expr {min($free, $y1 - $p2)}] }
                        east  { set free [expr {min($free, $o1 - $x2)}] }
                        west  { set free [expr {min($free, $x1 - $o2)}] }
                    }
                }
            }
            if {$free < $facing_least} {
                lappend faults [format "%s %s pins face %.2f um of core" $name $side $free]
            }
        }
    }
    result partition_placement [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [first $faults] : "[dict size $boxes] partitions R0 in their columns and rows, pins facing channels or margins"}]

    # Channels between facing partitions
    set channels {}
    set faults {}
    set names [dict keys $boxes]
    foreach first_name $names {
        foreach second_name $names {
            if {[string compare $first_name $second_name] >= 0} {
                continue
            }
            lassign [dict get $boxes $first_name] ax1 ay1 ax2 ay2
            lassign [dict get $boxes $second_name] bx1 by1 bx2 by2
            if {$ay1 < $by2 && $by1 < $ay2} {
                set gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
                set between [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
            } elseif {$ax1 < $bx2 && $bx1 < $ax2} {
                set gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
                set between [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
            } else {
                continue
            }
            set blocked 0
            foreach other $names {
                if {$other ne $first_name && $other ne $second_name && [overlaps [dict get $boxes $other] $between]} {
                    set blocked 1
                }
            }
            if {$blocked} {
                continue
            }
            lappend channels [format "%s-%s %.2f" $first_name $second_name $gap]
            if {$gap > $channel_most || $gap <= 0.0} {
                lappend faults [format "%s to %s %.3f um" $first_name $second_name $gap]
            }
        }
    }
    result channels [expr {[llength $faults] == 0 && [llength $channels] > 0}] \
        [expr {[llength $faults] ? [first $faults] : "[llength $channels] channels, widths [lsort -unique [lmap channel $channels {lindex $channel 1}]] um"}]

    # Top pins: pipes under their columns in order, clock at C2 to C3,
    # spill on the notch's south edge, the rest west
    set faults {}
    set pipe_span [dict create]
    set pipe_part [dict create]
    foreach {name pipe column row} $slots {
        dict set pipe_part $pipe $name
    }
    lassign $notch notch_left notch_bottom
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [pin_box $bterm]
        if {$box eq ""} {
            lappend faults "$name is not placed"
            continue
        }
        lassign $box x1 y1 x2 y2
        set south [expr {abs($y1 - $die_y1) < 0.001}]
        set west  [expr {abs($x1 - $die_x1) < 0.001}]
        set notch_edge [expr {abs($y2 - $notch_bottom) < 0.001 && $x1 >= $notch_left}]
        if {[regexp {^(?:upd|color)(\d+)_} $name -> pipe]} {
            set part [dict get $pipe_part $pipe]
            lassign [dict get $boxes $part] c1 r1 c2 r2
            if {!$south || $x1 < $c1 || $x2 > $c2} {
                lappend faults "$name not on the south edge under $part"
            }
            if {[dict exists $pipe_span $pipe]} {
                lassign [dict get $pipe_span $pipe] low high
                dict set pipe_span $pipe [list [expr {min($low, $x1)}] [expr {max($high, $x2)}]]
            } else {
                dict set pipe_span $pipe [list $x1 $x2]
            }
        } elseif {[matches $name $top_clock]} {
            lassign [dict get $boxes u_part4] c1 r1 c2 r2
            lassign [dict get $boxes u_part6] d1 s1 d2 s2
            if {!$south || $x1 < $c2 || $x2 > $d1} {
                lappend faults "$name not on the south edge at the C2 to C3 channel"
            }
        } elseif {[matches $name $top_spill]} {
            lassign [dict get $boxes u_part6] c1
            lassign [dict get $boxes u_part7] d1 s1 d2
            if {!$notch_edge || $x1 < $c1 || $x2 > $d2} {
                lappend faults "$name not on the notch's south edge above C3 and C4"
            }
        } elseif {[matches $name $top_west]} {
            if {!$west} {
                lappend faults "$name not on the west edge"
            }
        } else {
            lappend faults "$name has no planned side"
        }
    }
    set previous -1e9
    foreach pipe [lsort -integer [dict keys $pipe_span]] {
        lassign [dict get $pipe_span $pipe] low high
        if {$low <= $previous} {
            lappend faults "pipe $pipe pins not east of pipe [expr {$pipe - 1}]"
        }
        set previous $high
    }
    result top_pins [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [first $faults] : "[llength [$block getBTerms]] pins on their planned edges, pipes 0 to 7 west to east"}]

    check_layers top_layers $block $top_settings $top_layers $top_supply
    check_chains top_scan $block
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "floorplan: $passed passed, $failed failed, $listed listed misses"
exit [expr {$failed > 0 ? 1 : 0}]
