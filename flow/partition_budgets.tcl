# ============================================================================
# partition_budgets.tcl
# The partitions' class budgets held at their pins in the top's repair
# ============================================================================

# The partition's timing view carries what its own logic needs at each pin,
# which is less than its budget wherever the partition has time to spare.
# The top's repair stages therefore also time every partition pin against
# the class budget that the partition's constraints give it (specification,
# Timing between the levels), counted from the partition's mean register
# edge: its clock pin's arrival plus its mean insertion delay at the corner.
#
#   partition input,  setup: arrival at most   edge + share
#   partition input,  hold:  arrival at least  edge + least arrival
#   partition output, setup: the partition's output counts as arriving at
#                            edge + cycle - setup uncertainty - share
#
# The clock uncertainty that the top's checks add is taken back, so that the
# top's side is held to the share itself. The setup checks take the slow
# corner's insertion and the hold checks the fast corner's, the corners at
# which each binds. The other corner's check at a partition input is then
# looser than the budget, and at a partition output's setup stricter by the
# difference of the insertions (89 ps, R39), which the fast corner's setup
# slack of over 300 ps absorbs. A partition output's hold time is held only
# in a twin of each mode that has the fast corner alone, since its check at
# the slow corner would be that much stricter.
# Sign-off, flat timing and the delivered views do not read this file: they
# time the real paths through both levels.

# Records of the partition's port delays in one mode's constraints, read in
# an interpreter of their own: period, clock, setup and hold uncertainty,
# then one {direction side value patterns} list a delay
proc partition_budget_records {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set sdc [interp create]
    $sdc eval {
        set records {}
        set clock_name ""
        set period ""
        set uncertainty {setup 0.0 hold 0.0}
        proc unknown {args} {return ""}
        proc source {args} {}
        proc puts {args} {}
        proc get_clocks {args} {lindex $args end}
        proc get_ports {args} {list ports [lindex $args end]}
        proc at_mean_arrival {clock} {list -clock $clock}
        proc create_clock {args} {
            global clock_name period
            set clock_name [lindex $args [expr {[lsearch $args -name] + 1}]]
            set period     [lindex $args [expr {[lsearch $args -period] + 1}]]
        }
        proc set_clock_uncertainty {args} {
            global uncertainty
            foreach side {setup hold} {
                if {"-$side" in $args} {
                    dict set uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]]
                }
            }
        }
        proc port_delay {direction arguments} {
            global records
            set side ""
            set value ""
            set patterns ""
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                switch -- $word {
                    -max - -min {
                        set side [string range $word 1 end]
                        incr i
                        set value [lindex $arguments $i]
                    }
                    -clock - -reference_pin {
                        incr i
                    }
                    default {
                        if {[lindex $word 0] eq "ports"} {
                            set patterns [lindex $word 1]
                        }
                    }
                }
            }
            if {$side eq "" || $patterns eq ""} {
                error "unparsed port delay: $arguments"
            }
            lappend records [list $direction $side $value $patterns]
        }
        proc set_input_delay  {args} {port_delay input  $args}
        proc set_output_delay {args} {port_delay output $args}
    }
    if {[catch {$sdc eval $text} message]} {
        interp delete $sdc
        error "$path: $message"
    }
    set result [list [$sdc eval {set period}] [$sdc eval {set clock_name}] \
                    [$sdc eval {set uncertainty}] [$sdc eval {set records}]]
    interp delete $sdc
    if {[lindex $result 0] eq "" || [lindex $result 1] eq "" || ![llength [lindex $result 3]]} {
        error "$path: no clock or no port delays found"
    }
    return $result
}

# The hold budgets count from the partition's clock pin, whose early
# arrival takes the early derate over the whole path from the clock root,
# while the register at the top's end takes the late one. The two share
# the path as far as the partition's tap (specification 12.5), where flat
# timing takes back the difference. A hold budget is therefore eased by
# the spread between the late and early arrival at the tap's output at FF.
# Without it the routed repair drew 3,018 hold buffers for about 20 ps of
# pessimism (R57). Returns 0 where the pin has no tap in front of it.
proc partition_hold_credit {instance} {
    set pin [get_pins $instance/clk]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return 0.0
        }
        set cell [get_cells -of_objects $driver]
        if {![string match partition_clock_pin_pad* [get_full_name $cell]]} {
            break
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {![string match clock_tap* [get_full_name $cell]]} {
        return 0.0
    }
    with_output_to_variable text {report_arrival -scene FF -digits 3 $driver}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $driver]"
    }
    expr {$late - $early}
}

# Holds every partition instance's pins to the budgets of one mode, in the
# current mode. insertions gives the partition's mean insertion (ps) by
# corner; a class whose first pattern is in skipped is left out, and only
# the {direction side} pairs in kinds are held. Returns the number of pins
# constrained.
proc hold_partition_budgets {part_sdc insertions skipped kinds} {
    lassign [partition_budget_records $part_sdc] period clock uncertainty records
    set setup_unc [dict get $uncertainty setup]
    set hold_unc  [dict get $uncertainty hold]
    set slow [dict get $insertions SS]
    set fast [dict get $insertions FF]
    set instances [get_cells -quiet -filter "ref_name == ctr_part" *]
    if {![llength $instances]} {
        error "partition budgets: no ctr_part instance in the top"
    }
    set count 0
    foreach instance $instances {
        set name [get_full_name $instance]
        set reference [get_pins $name/clk]
        set credit [partition_hold_credit $name]
        foreach record $records {
            lassign $record direction side value patterns
            if {[lindex $patterns 0] in $skipped || [list $direction $side] ni $kinds} {
                continue
            }
            set pins {}
            foreach pattern $patterns {
                set found [get_pins -quiet $name/$pattern]
                if {![llength $found]} {
                    error "partition budgets: $name/$pattern names no pin"
                }
                lappend pins {*}$found
            }
            if {$direction eq "input"} {
                # The top drives the pin: it ends the top's path
                if {$side eq "max"} {
                    set delay [expr {$period - $setup_unc - $slow - $value}]
                } else {
                    set delay [expr {$hold_unc - $fast - $value + $credit}]
                }
                set_output_delay -clock $clock -reference_pin $reference -$side $delay $pins
            } elseif {$side eq "max"} {
                # The partition drives the pin: it starts the top's path
                set delay [expr {$slow + $period - $setup_unc - $value}]
                set_input_delay -clock $clock -reference_pin $reference -max $delay $pins
            } else {
                # The partition keeps the pin for its hold time, the
                # negated minimum output delay of its constraints: held
                # only in a mode whose one corner is the fast one
                set delay [expr {$fast - $value + $hold_unc + $credit}]
                set_input_delay -clock $clock -reference_pin $reference -min $delay $pins
            }
            incr count [llength $pins]
        }
    }
    return $count
}
