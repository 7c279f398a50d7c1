# ============================================================================
# reroute.tcl
# Router reports and rerouting of edited cells
# ============================================================================

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Lines of a report that match a pattern. The global router writes its
# congestion report only where overflow is left, so a missing report
# counts none.
proc count_markers {path pattern} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set count [llength [lsearch -all -regexp [split [read $channel] "\n"] $pattern]]
    close $channel
    return $count
}

proc setup_lines {path} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $path
    count_markers $path {\S}
}

# The router prints its congestion table only when verbose; the last
# column of its total row is the overflow in tracks.
proc route_globally {{options {}}} {
    global out_dir
    with_output_to_variable text {
        global_route -verbose -allow_congestion {*}$options \
            -congestion_report_file $out_dir/groute_congestion.rpt
    }
    puts $text
    set total [lsearch -inline -regexp [split $text "\n"] {^Total\s+\d+}]
    if {![regexp {/\s*(\d+)\s*$} $total -> overflow]} {
        error "global route printed no congestion total"
    }
    return $overflow
}

# ----------------------------------------------------------------------------
# Rerouting of edits
# ----------------------------------------------------------------------------

# Master, place and orientation of every cell, to find what an edit moved
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Nets of cells that are new, resized or moved lose their wires, as do the
# nets given, and the router connects them anew. Returns the number of
# nets rerouted.
proc reroute {before extra_nets drc_path {attempts_most 0}} {
    global signal_layers marker_window
    set block [ord::get_db_block]
    set touched [dict create]
    foreach net $extra_nets {
        dict set touched [$net getName] $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set total [dict size $touched]
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # An incremental route can end with a few markers among untouched
    # neighbours. Up to attempts_most times, the router first goes on from
    # its wires, and then the nets with a pin near each marker lose their
    # wires and are routed again.
    set attempt 0
    while {1} {
        detailed_route \
            -output_drc $drc_path \
            -bottom_routing_layer [lindex $signal_layers 0] \
            -top_routing_layer [lindex $signal_layers 1] \
            -verbose 1
        set markers [count_markers $drc_path {^\s*violation type}]
        if {$markers == 0 || $attempt >= $attempts_most} {
            break
        }
        incr attempt
        if {$attempt == 1} {
            puts "ECO: $markers router markers, routed once more"
            continue
        }
        set nearby [marker_nets $drc_path $marker_window]
        puts "ECO: $markers router markers, [dict size $nearby] nets around them routed again"
        global_route -start_incremental
        dict for {name net} $nearby {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
    }
    return $total
}

# Signal nets with a pin within a window (um) of a router marker
proc marker_nets {path window} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set number {(-?[0-9.]+)}
        if {[regexp "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)" $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list [expr {$x1 - $window}] [expr {$y1 - $window}] \
                [expr {$x2 + $window}] [expr {$y2 + $window}]] {expr {round($value * $dbu)}}]
        }
    }
    close $channel
    set nets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return $nets
}
