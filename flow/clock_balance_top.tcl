# ============================================================================
# clock_balance_top.tcl
# Partition and APB clock balance by measure
# ============================================================================

proc read_figure {path name} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$name\\s+(-?\[0-9.\]+)\\s*$" $text -> value]} {
        error "no $name in $path"
    }
    return $value
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival (ps) of the rising clock edge at a pin, midway between early and
# late, in one scene
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Partition registers' mean arrival less the top's at one corner, by
# partition clock pin
proc partition_offsets {corner} {
    global partition_pins partition_insertions
    set mean [mean_clock_arrival core_clk $corner]
    set offsets {}
    foreach iterm $partition_pins {
        set name [pin_name $iterm]
        dict set offsets $name [expr {[pin_arrival $name $corner] + [dict get $partition_insertions $corner] - $mean}]
    }
    return [list $mean $offsets]
}

# The offsets averaged over the balance corners, less the partition offset
# that the budgets assume. The partitions' own trees shrink more from SS to
# FF than the top's wire-heavy one, so a partition balanced at SS alone came
# 15 to 40 ps early at FF; the average splits that between setup at SS and
# hold at FF.
proc balance_offsets {} {
    global balance_corners partition_offset_target
    set sums {}
    foreach corner $balance_corners {
        lassign [partition_offsets $corner] mean offsets
        dict for {name offset} $offsets {
            set sum [expr {[dict exists $sums $name] ? [dict get $sums $name] : -$partition_offset_target}]
            dict set sums $name [expr {$sum + $offset / [llength $balance_corners]}]
        }
    }
    return $sums
}

proc apb_gap {} {
    global balance_corners
    set gap 0.0
    foreach corner $balance_corners {
        set gap [expr {$gap + ([mean_clock_arrival core_clk $corner] \
            - [mean_clock_arrival apb_clk $corner]) / [llength $balance_corners]}]
    }
    return $gap
}

# One clock buffer in front of an input pin, beside it
proc pad_pin {iterm name} {
    global clock_buffer
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 1.0}]]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [pin_name $iterm]] -location $location \
        -buffer_name $name -net_name $name
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Partitions that come late are met by buffers at the register root; then
# each early partition gets buffers at its own pin, and the APB tree at its
# root, until each is within the tolerance of the top's core registers. A
# buffer is added only where it brings the offset nearer to zero, by the
# step that the last one gave. Buffers are only ever added, so a balance
# on later parasitics can follow one on earlier.
proc balance_clocks {estimate} {
    global partition_pins register_root apb_mux clock_buffer
    global balance_tolerance pad_step_estimate pad_rounds_most

    set step $pad_step_estimate
    set last ""
    for {set round 0} {$round < $pad_rounds_most} {incr round} {
        {*}$estimate
        set offsets [balance_offsets]
        set latest [tcl::mathfunc::max {*}[dict values $offsets]]
        if {$last ne ""} {
            set step [expr {max(5.0, $last - $latest)}]
        }
        puts [format "Clock: register root round %d, latest partition %+.1f ps from the top's registers" $round $latest]
        if {$latest <= $balance_tolerance || abs($latest - $step) >= abs($latest)} {
            break
        }
        pad_pin [input_iterm $register_root] register_clock_pad
        set last $latest
    }

    set steps {}
    set padded_at {}
    for {set round 0} {$round < 4 * $pad_rounds_most} {incr round} {
        {*}$estimate
        set offsets [balance_offsets]
        set added 0
        foreach iterm $partition_pins {
            set name [pin_name $iterm]
            set offset [dict get $offsets $name]
            if {[dict exists $padded_at $name]} {
                dict set steps $name [expr {max(5.0, $offset - [dict get $padded_at $name])}]
                dict unset padded_at $name
            }
            set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $pad_step_estimate}]
            if {$offset < -$balance_tolerance && abs($offset + $step) < abs($offset)} {
                pad_pin $iterm partition_clock_pin_pad
                dict set padded_at $name $offset
                incr added
            }
        }
        puts "Clock: partition pin round $round, $added buffers added"
        if {$added == 0} {
            break
        }
    }

    # In shift mode the scan clock runs through both multiplexers, and the
    # paths between the APB and core registers are timed on it. The APB
    # tree therefore gets buffers at its root until it is as late as the
    # core tree, which costs nothing in the other modes, where the two
    # clocks are asynchronous.
    set step $pad_step_estimate
    set last ""
    for {set round 0} {$round < 4 * $pad_rounds_most} {incr round} {
        {*}$estimate
        set gap [apb_gap]
        if {$last ne ""} {
            set step [expr {max(5.0, $last - $gap)}]
        }
        if {$gap <= $balance_tolerance || abs($gap - $step) >= abs($gap)} {
            break
        }
        insert_buffer -buffer_cell $clock_buffer -net [[output_iterm $apb_mux] getNet] \
            -buffer_name apb_clock_pad -net_name apb_clock_pad
        set last $gap
    }
    puts [format "Clock: APB registers %.1f ps ahead of the core's after %d buffers" $gap $round]
}

# Balance at every corner, as a figures file and in the log
proc write_balance {path} {
    global repair_corners partition_insertions
    set channel [open $path w]
    foreach corner $repair_corners {
        lassign [partition_offsets $corner] top_mean offsets
        puts $channel [format "%s top_mean_ps %.1f partition_insertion_ps %.1f apb_mean_ps %.1f" $corner $top_mean \
            [dict get $partition_insertions $corner] [mean_clock_arrival apb_clk $corner]]
        dict for {name offset} $offsets {
            puts $channel [format "%s %s offset_ps %+.1f pin_ps %.1f" $corner $name $offset [pin_arrival $name $corner]]
        }
    }
    close $channel
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        puts "Clock: $line"
    }
    close $channel
}

# Clock nets and cells of the balance, found again in a later stage
proc find_balance_objects {} {
    global partition_pins register_root apb_mux partition_master partition_clock_pin apb_clock_port
    set block [ord::get_db_block]
    set partition_pins {}
    set register_root ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partition_pins [$inst findITerm $partition_clock_pin]
        } elseif {[string match register_clock_root* [$inst getName]]} {
            set register_root $inst
        }
    }
    if {$register_root eq ""} {
        error "no register clock root in the design"
    }
    set apb_mux [port_load $apb_clock_port]
}

# First cell behind an input port and its port buffer
proc port_load {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set inst [[lindex $loads 0] getInst]
        if {![string match port_buffer* [$inst getName]]} {
            return $inst
        }
        set net [[output_iterm $inst] getNet]
    }
}
