# ============================================================================
# clock_balance_top.tcl
# Tap, partition and APB clock balance by measure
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
# Register groups and their arrivals
# ----------------------------------------------------------------------------

# Register clock pins below a clock buffer, through the buffers of its tree
proc tree_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [[[output_iterm $current] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isSequential]} {
                lappend sinks [pin_name $iterm]
            } elseif {[regexp {^BUF} [[$load getMaster] getName]]} {
                lappend queue $load
            }
        }
    }
    return $sinks
}

# Mean rising clock arrival (ps) over a group's register clock pins, by
# corner. Every arrival is one report, so a large group is sampled evenly,
# which moves its mean by well under a picosecond.
proc group_means {pins} {
    global balance_corners group_sample_most
    set every [expr {max(1, [llength $pins] / $group_sample_most)}]
    set means {}
    foreach corner $balance_corners {
        set sum 0.0
        set count 0
        for {set index 0} {$index < [llength $pins]} {incr index $every} {
            set sum [expr {$sum + [pin_arrival [lindex $pins $index] $corner]}]
            incr count
        }
        dict set means $corner [expr {$sum / $count}]
    }
    return $means
}

# Each tap's sides, averaged over the balance corners: the partition
# registers' mean arrival (pin arrival plus the partition's own insertion),
# and the mean arrival at the top registers of each of its groups
proc tap_arrivals {} {
    global partition_pins tap_roots root_sinks partition_insertions balance_corners
    set arrivals {}
    foreach iterm $partition_pins {
        set name [pin_name $iterm]
        set partition 0.0
        foreach corner $balance_corners {
            set partition [expr {$partition + ([pin_arrival $name $corner] \
                + [dict get $partition_insertions $corner]) / [llength $balance_corners]}]
        }
        dict set arrivals $name partition $partition
        dict for {kind sinks} [dict get $root_sinks $name] {
            set means [group_means $sinks]
            set group 0.0
            foreach corner $balance_corners {
                set group [expr {$group + [dict get $means $corner] / [llength $balance_corners]}]
            }
            dict set arrivals $name $kind $group
        }
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Pads in front of an input pin, the nearest first
proc branch_pads {iterm prefix} {
    set pads {}
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match $prefix* [$driver getName]]} {
            break
        }
        lappend pads $driver
        set net [[input_iterm $driver] getNet]
    }
    return $pads
}

# Delay of one buffer from input to output, averaged over the balance corners
proc pad_delay {inst} {
    global balance_corners
    set in_pin  [pin_name [input_iterm $inst]]
    set out_pin [pin_name [output_iterm $inst]]
    set sum 0.0
    foreach corner $balance_corners {
        set sum [expr {$sum + [pin_arrival $out_pin $corner] - [pin_arrival $in_pin $corner]}]
    }
    expr {$sum / [llength $balance_corners]}
}

# The buffer's loads go to its input net, and it goes
proc remove_pad {inst} {
    set input_net  [[input_iterm $inst] getNet]
    set output     [output_iterm $inst]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

# Whole pads for a need counted in pads. A branch keeps its pads while
# they lie within 0.6 of a pad of the need, so that a need near
# a half does not move a pad to and fro between rounds.
proc settled_count {need have} {
    if {abs($need - $have) <= 0.6} {
        return $have
    }
    expr {max(0, int(round($need)))}
}

# One round of the tap balance. Each tap has a branch of pads in front of
# it, which moves all of its sides together, and one in front of each
# side: the partition pin and the roots of its group, port group and
# bridge group. With
# every pad's measured delay taken off, the latest side of any tap sets the
# target; each tap is padded so that its latest side meets it, and every
# other side is padded on its own branch. A branch gets the whole number of
# pads of the mean measured delay nearest to what it needs, and loses pads,
# nearest first, only where removal is allowed. Returns the nets whose pads
# were taken off and the number of pads changed.
proc trim_taps {{removal 1}} {
    global partition_pins tap_roots group_taps pad_step_estimate
    set arrivals [tap_arrivals]
    set prefixes {partition partition_clock_pin_pad group group_clock_pad ports port_clock_pad bridge bridge_clock_pad}

    set taps {}
    set all_delays {}
    foreach iterm $partition_pins {
        set name [pin_name $iterm]
        set loads [dict create tap [input_iterm [dict get $group_taps $name]] partition $iterm]
        dict for {kind root} [dict get $tap_roots $name] {
            dict set loads $kind [input_iterm $root]
        }
        set branches {}
        dict for {kind load} $loads {
            set prefix [expr {$kind eq "tap" ? "clock_tap_pad" : [dict get $prefixes $kind]}]
            set pads [branch_pads $load $prefix]
            set delays [lmap inst $pads {pad_delay $inst}]
            lappend all_delays {*}$delays
            dict set branches $kind [list $load $prefix $pads \
                [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] : 0.0}]]
        }
        set tap_delay [lindex [dict get $branches tap] 3]
        set naturals {}
        dict for {kind arrival} [dict get $arrivals $name] {
            dict set naturals $kind [expr {$arrival - $tap_delay - [lindex [dict get $branches $kind] 3]}]
        }
        dict set taps $name [list $branches [dict get $arrivals $name] $naturals]
    }
    set step [expr {[llength $all_delays] ? [tcl::mathop::+ {*}$all_delays] / [llength $all_delays] : $pad_step_estimate}]
    set target [tcl::mathfunc::max {*}[lmap {name entry} $taps {
        tcl::mathfunc::max {*}[dict values [lindex $entry 2]]
    }]]

    set nets {}
    set changed 0
    set worst 0.0
    dict for {name entry} $taps {
        lassign $entry branches arrivals naturals
        set latest [tcl::mathfunc::max {*}[dict values $naturals]]
        set tap_count [settled_count [expr {($target - $latest) / $step}] \
            [llength [lindex [dict get $branches tap] 2]]]
        set wants [list tap $tap_count]
        dict for {kind natural} $naturals {
            lappend wants $kind [settled_count [expr {($target - $natural) / $step - $tap_count}] \
                [llength [lindex [dict get $branches $kind] 2]]]
        }
        set sides {}
        dict for {kind arrival} $arrivals {
            set worst [expr {max($worst, abs($arrival - $target))}]
            lappend sides [format "%s %+.1f" $kind [expr {$arrival - $target}]]
        }
        puts [format "Clock: %s from the target: %s; pads %s" $name [join $sides ", "] \
            [join [lmap {kind count} $wants {format "%s %d of %d" $kind [llength [lindex [dict get $branches $kind] 2]] [expr {max(0, $count)}]}] ", "]]
        foreach {kind count} $wants {
            lassign [dict get $branches $kind] load prefix pads
            set count [expr {max(0, $count)}]
            if {$removal && $count < [llength $pads]} {
                foreach inst [lrange $pads 0 end-$count] {
                    remove_pad $inst
                    incr changed
                }
                lappend nets [$load getNet]
            }
            for {set index [llength $pads]} {$index < $count} {incr index} {
                pad_pin $load $prefix
                incr changed
            }
        }
    }
    puts [format "Clock: tap balance target %.1f ps, worst side %.1f ps away, pad step %.1f ps, %d pads changed" \
        $target $worst $step $changed]
    return [list $nets $changed]
}

# In shift mode the scan clock runs through both multiplexers, and the
# paths between the APB and core registers are timed on it. The APB tree
# therefore gets buffers at its root until it is as late as the core tree,
# which costs nothing in the other modes, where the two clocks are
# asynchronous.
proc balance_apb {estimate} {
    global apb_mux clock_buffer balance_tolerance pad_step_estimate pad_rounds_most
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

# The APB tree's pads on the routed layout: added or taken off, nearest
# the multiplexer first, until its mean arrival is within half a pad of
# the core tree's. Returns the nets whose pads were taken off and the
# number of pads changed.
proc trim_apb {} {
    global apb_mux clock_buffer pad_step_estimate
    set pads {}
    set net [[output_iterm $apb_mux] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1 || ![string match apb_clock_pad* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        set pad [[lindex $loads 0] getInst]
        lappend pads $pad
        set net [[output_iterm $pad] getNet]
    }
    set delays [lmap inst $pads {pad_delay $inst}]
    set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : $pad_step_estimate}]
    set gap [apb_gap]
    set count [settled_count [expr {[llength $pads] + $gap / $step}] [llength $pads]]
    puts [format "Clock: APB registers %.1f ps ahead of the core's, %d pads of %d" $gap [llength $pads] $count]
    set nets {}
    set changed 0
    foreach inst [lrange $pads 0 end-$count] {
        set input_net [[input_iterm $inst] getNet]
        remove_pad $inst
        lappend nets $input_net
        incr changed
    }
    for {set index [llength $pads]} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $clock_buffer -net [[output_iterm $apb_mux] getNet] \
            -buffer_name apb_clock_pad -net_name apb_clock_pad
        incr changed
    }
    return [list [lsort -unique $nets] $changed]
}

# Balance at every corner, as a figures file and in the log
proc write_balance {path} {
    global repair_corners partition_insertions partition_pins root_sinks
    set channel [open $path w]
    foreach corner $repair_corners {
        set top_mean [mean_clock_arrival core_clk $corner]
        puts $channel [format "%s top_mean_ps %.1f partition_insertion_ps %.1f apb_mean_ps %.1f" $corner $top_mean \
            [dict get $partition_insertions $corner] [mean_clock_arrival apb_clk $corner]]
        foreach iterm $partition_pins {
            set name [pin_name $iterm]
            set pin [pin_arrival $name $corner]
            set line [format "%s %s offset_ps %+.1f pin_ps %.1f" $corner $name \
                [expr {$pin + [dict get $partition_insertions $corner] - $top_mean}] $pin]
            dict for {kind sinks} [dict get $root_sinks $name] {
                set mean [dict get [group_means $sinks] $corner]
                append line [format " %s_offset_ps %+.1f %s_registers %d" $kind [expr {$mean - $top_mean}] $kind [llength $sinks]]
            }
            puts $channel $line
        }
    }
    close $channel
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        puts "Clock: $line"
    }
    close $channel
}

# Partition pins, taps, group roots and their registers, found again in a
# later stage: each pin's pads lead back to its tap, and the tap's other
# loads lead through their pads to the roots of its groups
proc find_balance_objects {} {
    global partition_pins tap_roots root_sinks group_taps apb_mux partition_master partition_clock_pin apb_clock_port
    set block [ord::get_db_block]
    set partition_pins {}
    set tap_roots {}
    set root_sinks {}
    set group_taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partition_pins [$inst findITerm $partition_clock_pin]
        }
    }
    foreach iterm $partition_pins {
        set name [pin_name $iterm]
        set pads [branch_pads $iterm partition_clock_pin_pad]
        set first [expr {[llength $pads] ? [input_iterm [lindex $pads end]] : $iterm}]
        set tap [net_driver [$first getNet]]
        if {$tap eq "" || ![string match clock_tap* [$tap getName]]} {
            error "no clock tap in front of $name"
        }
        dict set group_taps $name $tap
        set queue [list $tap]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach load [[[output_iterm $current] getNet] getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal]} {
                    continue
                }
                foreach {kind prefix} {group group_clock ports port_clock bridge bridge_clock} {
                    if {[string match ${prefix}_root* [$inst getName]]} {
                        dict set tap_roots $name $kind $inst
                        dict set root_sinks $name $kind [tree_sinks $inst]
                    } elseif {[string match ${prefix}_pad* [$inst getName]]} {
                        lappend queue $inst
                    }
                }
            }
        }
        if {![dict exists $tap_roots $name group]} {
            error "no group clock root behind the tap of $name"
        }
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
