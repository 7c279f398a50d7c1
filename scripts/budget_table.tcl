# ============================================================================
# budget_table.tcl
# Partition and port budgets against flat timing
# ============================================================================

# One session for each mode and check, setup at the slow corner and hold at
# the fast one, all from this file, told apart by BUDGET_STEP, on the
# parasitics that the flat timing run wrote.

set out_dir      [expr {[info exists ::env(BUDGET_OUT)]          ? $::env(BUDGET_OUT)          : "build/budget"}]
set doc_file     [expr {[info exists ::env(BUDGET_DOC)]          ? $::env(BUDGET_DOC)          : ""}]
set run_name     [expr {[info exists ::env(BUDGET_RUN)]          ? $::env(BUDGET_RUN)          : ""}]
set check        [expr {[info exists ::env(BUDGET_CHECK)]        ? $::env(BUDGET_CHECK) eq "1" : 0}]
set setup_corner [expr {[info exists ::env(BUDGET_CORNER)]       ? $::env(BUDGET_CORNER)       : "SS"}]
set hold_corner  [expr {[info exists ::env(BUDGET_HOLD_CORNER)]  ? $::env(BUDGET_HOLD_CORNER)  : "FF"}]
set part_sdc_dir [expr {[info exists ::env(BUDGET_PART_SDC_DIR)] ? $::env(BUDGET_PART_SDC_DIR) : "constraints"}]
set flat_dir     [expr {[info exists ::env(FLAT_OUT)]            ? $::env(FLAT_OUT)            : "build/flat"}]
set part_dir     [expr {[info exists ::env(FLAT_PART_DIR)]       ? $::env(FLAT_PART_DIR)       : "build/ctr_part"}]
set top_dir      [expr {[info exists ::env(FLAT_TOP_DIR)]        ? $::env(FLAT_TOP_DIR)        : "build/ctr_top_be"}]
set part_netlist [expr {[info exists ::env(FLAT_PART_NETLIST)]   ? $::env(FLAT_PART_NETLIST)   : "$part_dir/final.v"}]
set top_netlist  [expr {[info exists ::env(FLAT_TOP_NETLIST)]    ? $::env(FLAT_TOP_NETLIST)    : "$top_dir/final.v"}]

set modes       {func bist shift}
set sides       {setup hold}
set macro_names {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21}
set part_spef   $flat_dir/ctr_part_final.spef
set top_spef    $flat_dir/ctr_top_final.spef

set step [expr {[info exists ::env(BUDGET_STEP)] ? $::env(BUDGET_STEP) : "run"}]

proc fail {text} {
    puts "budget: FAIL, $text"
    exit 1
}

# Class names by the port patterns of the constraints
set part_labels {
    {upd_valid upd_data[*]}                                     Updates
    {color_valid color_value[*]}                                Colors
    {spill_credit[*]}                                           "Spill credits"
    {spill_valid[*] spill_data[*]}                              "Spill heads"
    {ring_in_*}                                                 "Ring in"
    {ring_out_*}                                                "Ring out"
    {rst_n bist_mode bist_start}                                "Reset and BIST controls"
    {bist_done}                                                 "BIST done"
    {scan_in[*]}                                                "Scan in"
    {scan_out[*]}                                               "Scan out"
}
set top_labels {
    {upd*}                                                      Updates
    {color*}                                                    Colors
    {spill_tready}                                              "Spill ready"
    {spill_tvalid spill_tdata[*]}                               "Spill beats"
    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} "APB inputs"
    {apb_prdata[*] apb_pready apb_pslverr}                      "APB outputs"
    {scan_in[*]}                                                "Scan in"
    {scan_in[*] scan_en}                                        "Scan in, scan enable"
    {scan_out[*]}                                               "Scan out"
    {core_rst_n presetn bist_req}                               "Resets, BIST request"
    {bist_ack}                                                  "BIST acknowledge"
}

# A port name without its bus index
proc base_name {pattern} {
    regsub {\[[^]]*\]$} $pattern "" base
    return $base
}

proc group_name {labels pattern} {
    foreach {group name} $labels {
        foreach known $group {
            if {[string match [base_name $known] [base_name $pattern]]} {
                return $name
            }
        }
    }
    return ""
}

# A class that splits a known group keeps the group's name and adds its own
# ports, so that every row stays apart. Other classes are named by their
# ports.
proc label {labels patterns} {
    if {[dict exists $labels $patterns]} {
        return [dict get $labels $patterns]
    }
    set names [lsort -unique [lmap pattern $patterns {group_name $labels $pattern}]]
    set ports [join [lmap pattern $patterns {string map {{[*]} {}} $pattern}] ", "]
    if {[llength $names] == 1 && [lindex $names 0] ne ""} {
        return "[lindex $names 0], $ports"
    }
    return $ports
}

# ============================================================================
# Budgets as the constraints state them
# ============================================================================

# The SDC is run in an interpreter of its own in which the timing commands
# only record their words, so that its variables and expressions give the
# figures without reading a design. A port delay without -max or -min sets
# both, as in the timer. Options that would make one line's value differ
# by edge or add a second delay are refused rather than misread.
proc sdc_budgets {path} {
    if {![file exists $path]} {
        error "no constraints file $path"
    }
    set sdc [interp create]
    $sdc eval {
        set records {}
        proc unknown {args} {return ""}
        proc source {args} {}
        proc puts {args} {}
        proc get_clocks {args} {list clocks [lindex $args end]}
        proc at_mean_arrival {clock} {list -clock $clock}
        proc get_ports {args} {
            foreach word [lrange $args 0 end-1] {
                if {$word ni {-quiet -nocase}} {
                    error "get_ports $word is not read here"
                }
            }
            list ports [lindex $args end]
        }

        # Options with a value, flags and then the plain words
        proc words {arguments valued} {
            set options {}
            set plain {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    if {$word in $valued} {
                        incr i
                        dict set options $word [lindex $arguments $i]
                    } else {
                        dict set options $word 1
                    }
                } else {
                    lappend plain $word
                }
            }
            list $options $plain
        }

        proc number {value context} {
            if {![string is double -strict $value]} {
                error "$context gives \"$value\", not a number"
            }
            return $value
        }

        proc create_clock {args} {
            lassign [words $args {-name -period -waveform -comment}] options plain
            set name [dict get $options -name]
            set period [number [dict get $options -period] "the period of $name"]
            lappend ::records [list clock $name $period [lindex $plain 0 1]]
        }
        proc set_clock_uncertainty {args} {
            lassign [words $args {-from -to -rise_from -fall_from -rise_to -fall_to}] options plain
            if {[llength [dict filter $options key -*from -*to]]} {
                return
            }
            lassign $plain value objects
            set checks [lmap check {setup hold} {
                if {![dict exists $options -$check]} continue
                set check
            }]
            if {![llength $checks]} {
                set checks {setup hold}
            }
            foreach clock [lindex $objects 1] {
                foreach check $checks {
                    lappend ::records [list uncertainty $check $clock [number $value "the $check uncertainty of $clock"]]
                }
            }
        }
        proc port_delay {direction arguments} {
            lassign [words $arguments {-clock -reference_pin}] options plain
            foreach option {-rise -fall -clock_fall -add_delay -network_latency_included -source_latency_included} {
                if {[dict exists $options $option]} {
                    error "set_${direction}_delay $option is not read here"
                }
            }
            if {[llength $plain] != 2 || [lindex $plain 1 0] ne "ports"} {
                error "set_${direction}_delay $arguments names no ports"
            }
            if {![dict exists $options -clock]} {
                error "set_${direction}_delay $arguments names no clock"
            }
            lassign $plain value objects
            set value [number $value "set_${direction}_delay on [lindex $objects 1]"]
            set senses [lmap sense {max min} {
                if {![dict exists $options -$sense]} continue
                set sense
            }]
            if {![llength $senses]} {
                set senses {max min}
            }
            foreach sense $senses {
                lappend ::records [list delay $direction [dict get $options -clock] $sense $value [lindex $objects 1]]
            }
        }
        proc set_input_delay {args} {port_delay input $args}
        proc set_output_delay {args} {port_delay output $args}
        proc set_max_delay {args} {
            lassign [words $args {-from -to -through}] options plain
            foreach option {-from -to} direction {input output} {
                if {[dict exists $options $option] && [lindex [dict get $options $option] 0] eq "ports"} {
                    set ports [lindex [dict get $options $option] 1]
                    lappend ::records [list bound $direction [number [lindex $plain 0] "set_max_delay on $ports"] $ports]
                }
            }
        }
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {$sdc eval $text} message]} {
        interp delete $sdc
        error "$path: $message"
    }
    set records [$sdc eval {set records}]
    interp delete $sdc
    if {![llength $records]} {
        error "nothing read from $path"
    }
    return $records
}

# Classes by direction and ports, each with its clock and its -max and -min
# values, in the order of the constraints
proc delay_classes {records} {
    set classes {}
    foreach record $records {
        switch [lindex $record 0] {
            delay {
                lassign $record kind direction clock sense value patterns
            }
            bound {
                lassign $record kind direction value patterns
                set clock none
                set sense bound
            }
            default continue
        }
        set key [list $direction $patterns]
        if {[dict exists $classes $key clock] && [dict get $classes $key clock] ne $clock} {
            error "$patterns are timed against [dict get $classes $key clock] and $clock"
        }
        dict set classes $key clock $clock
        dict set classes $key $sense $value
    }
    return $classes
}

proc clock_figures {records} {
    set figures {}
    foreach record $records {
        switch [lindex $record 0] {
            clock       {dict set figures period [lindex $record 1] [lindex $record 2]}
            uncertainty {dict set figures [lindex $record 1] [lindex $record 2] [lindex $record 3]}
        }
    }
    return $figures
}

proc clock_figure {figures kind clock} {
    if {![dict exists $figures $kind $clock]} {
        error "the constraints give no $kind for $clock"
    }
    dict get $figures $kind $clock
}

# ============================================================================
# One mode and check
# ============================================================================

if {$step eq "mode"} {
    set mode   $::env(BUDGET_MODE)
    set side   $::env(BUDGET_SIDE)
    set corner [expr {$side eq "setup" ? $setup_corner : $hold_corner}]
    set sense  [expr {$side eq "setup" ? "max" : "min"}]

    # Timing views
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {R L SL} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro $macro_names {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $part_netlist
    read_verilog $top_netlist
    link_design ctr_top

    set part_names [lmap cell [get_cells -filter "ref_name == ctr_part" *] {get_full_name $cell}]
    if {![llength $part_names]} {
        fail "the top netlist holds no ctr_part instance"
    }

    # Parasitics, the top's first as in flat timing
    read_spef $top_spef
    foreach name $part_names {
        read_spef -path $name $part_spef
    }

    set ::clock_tree_built 1
    read_sdc constraints/ctr_top_$mode.sdc
    set_propagated_clock [all_clocks]

    # ------------------------------------------------------------------------
    # Pin times
    # ------------------------------------------------------------------------

    # A hierarchical pin takes the times of its net's driver, so an input's
    # wire into the partition counts on the partition's side and an output's
    # wire on the top's side.
    proc finite {value} {
        expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}
    }

    # An input's arrival or an output's required time, the worst edge of
    # those with a timed path: the latest arrival and earliest required
    # time for setup, the earliest arrival and latest required time for
    # hold.
    proc pin_time {object sense direction} {
        set worst ""
        foreach edge {rise fall} {
            set arrival [get_property $object arrival_${sense}_$edge]
            set slack   [get_property $object slack_${sense}_$edge]
            if {![finite $arrival] || ![finite $slack]} {
                continue
            }
            if {$direction eq "input"} {
                set time $arrival
            } elseif {$sense eq "max"} {
                set time [expr {$arrival + $slack}]
            } else {
                set time [expr {$arrival - $slack}]
            }
            set later [expr {($direction eq "input") == ($sense eq "max")}]
            if {$worst eq "" || ($later ? $time > $worst : $time < $worst)} {
                set worst $time
            }
        }
        return $worst
    }

    proc worst_slack {object sense} {
        set slack [get_property $object slack_$sense]
        expr {[finite $slack] ? $slack : ""}
    }

    # Clock edges are taken midway between early and late, as the
    # constraints take the mean register arrival.
    proc clock_time {pin} {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![finite $late] || ![finite $early]} {
            return ""
        }
        expr {($late + $early) / 2.0}
    }

    # ------------------------------------------------------------------------
    # Partition clock pins and insertion
    # ------------------------------------------------------------------------

    set register_times {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set owner [lindex [split $name /] 0]
        if {$owner ni $part_names} {
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
            continue
        }
        set time [clock_time $pin]
        if {$time ne ""} {
            dict lappend register_times $owner $time
        }
    }
    set clock_pin_time {}
    set insertion {}
    foreach name $part_names {
        set pin_time [clock_time [get_pins $name/clk]]
        if {$pin_time eq "" || ![dict exists $register_times $name]} {
            fail "no clock at $name/clk or its registers in $mode at $corner"
        }
        set times [dict get $register_times $name]
        dict set clock_pin_time $name $pin_time
        dict set insertion $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $pin_time}]
    }

    # ------------------------------------------------------------------------
    # Partition pins
    # ------------------------------------------------------------------------

    # Each figure is taken after the partition's mean register edge, in the
    # terms of the partition's constraint. For an input that is its arrival.
    # For an output it is the output delay that the top's side amounts to,
    # for setup the cycle less the setup uncertainty less the required time,
    # and for hold the earliest arrival that the top needs, the required time
    # less the hold uncertainty. The uncertainty comes off because the
    # partition's own checks already hold it.
    if {[catch {
        set part_records [sdc_budgets $part_sdc_dir/ctr_part_$mode.sdc]
        set part_classes [delay_classes $part_records]
        set part_clocks  [clock_figures $part_records]
    } message]} {
        fail $message
    }

    # A port set again by a later line takes that line's value, as in the
    # timer, so each pin belongs to the last class of this check that
    # names it. A class without a value for this check keeps only the
    # pins that no other line sets, and shows them without a budget.
    proc class_pins {name patterns} {
        get_pins -quiet [lmap pattern $patterns {string cat $name / $pattern}]
    }
    set first_part [lindex $part_names 0]
    dict for {key class} $part_classes {
        foreach pattern [lindex $key 1] {
            if {![llength [class_pins $first_part [list $pattern]]]} {
                fail "$pattern of the partition's constraints matches no pin of $first_part"
            }
        }
    }
    set pin_class {}
    foreach record $part_records {
        lassign $record kind direction clock record_sense value patterns
        if {$kind ne "delay" || $record_sense ne $sense} {
            continue
        }
        foreach name $part_names {
            foreach pin [class_pins $name $patterns] {
                dict set pin_class [get_full_name $pin] [list $direction $patterns]
            }
        }
    }

    set rows {}
    dict for {key class} $part_classes {
        lassign $key direction patterns
        if {![dict exists $class max] && ![dict exists $class min]} {
            continue
        }
        set clock [dict get $class clock]
        set budget [expr {[dict exists $class $sense] ? [dict get $class $sense] : "-"}]
        set owner  [expr {$budget eq "-" ? "" : $key}]
        if {[catch {
            set period [clock_figure $part_clocks period $clock]
            set margin_clock [clock_figure $part_clocks $side $clock]
        } message]} {
            fail $message
        }
        set worst ""
        set count 0
        set found 0
        set slack_worst ""
        foreach name $part_names {
            foreach pin [class_pins $name $patterns] {
                set pin_name [get_full_name $pin]
                set pin_owner [expr {[dict exists $pin_class $pin_name] ? [dict get $pin_class $pin_name] : ""}]
                if {$pin_owner ne $owner} {
                    continue
                }
                incr found
                set time [pin_time $pin $sense $direction]
                if {$time eq ""} {
                    continue
                }
                incr count
                set at_pin [expr {$time - [dict get $clock_pin_time $name]}]
                set after_edge [expr {$at_pin - [dict get $insertion $name]}]
                switch $side,$direction {
                    setup,input  {set figure $after_edge}
                    setup,output {set figure [expr {$period - $margin_clock - $after_edge}]}
                    hold,input   {set figure $after_edge}
                    hold,output  {set figure [expr {$after_edge - $margin_clock}]}
                }
                # The earliest hold arrival of an input is its worst, the
                # largest figure of every other kind
                set severity [expr {$side eq "hold" && $direction eq "input" ? -$figure : $figure}]
                if {$worst eq "" || $severity > [lindex $worst 0]} {
                    set worst [list $severity $figure $at_pin [dict get $insertion $name] $pin_name]
                }
                set slack [worst_slack $pin $sense]
                if {$slack ne "" && ($slack_worst eq "" || $slack < $slack_worst)} {
                    set slack_worst $slack
                }
            }
        }
        if {!$found && $budget eq "-"} {
            continue
        }
        if {!$found} {
            fail "every pin of $patterns is set again by a later line for $side in $mode"
        }
        set row [dict create level part mode $mode side $side corner $corner direction $direction \
            patterns $patterns label [label $::part_labels $patterns] clock $clock budget $budget \
            pins $count at_pin - insertion - figure - margin - slack - pin -]
        if {$worst ne ""} {
            lassign $worst severity figure at_pin part_insertion worst_pin
            if {$budget eq "-"} {
                set margin -
            } elseif {$side eq "setup"} {
                set margin [expr {$budget - $figure}]
            } elseif {$direction eq "input"} {
                set margin [expr {$figure - $budget}]
            } else {
                set margin [expr {-$budget - $figure}]
            }
            dict set row at_pin $at_pin
            dict set row insertion $part_insertion
            dict set row figure $figure
            dict set row margin $margin
            dict set row slack [expr {$slack_worst eq "" ? "-" : $slack_worst}]
            dict set row pin $worst_pin
        }
        lappend rows $row
    }

    # Pins that no line names, other than the clock, stand in rows of their
    # own whenever a path runs through them
    set named {}
    foreach record $part_records {
        switch [lindex $record 0] {
            clock   {set patterns [lindex $record 3]}
            delay   {set patterns [lindex $record 5]}
            default continue
        }
        foreach name $part_names {
            foreach pin [class_pins $name $patterns] {
                dict set named [get_full_name $pin] 1
            }
        }
    }
    set unnamed {}
    foreach name $part_names {
        foreach pin [get_pins $name/*] {
            set pin_name [get_full_name $pin]
            set direction [get_property $pin direction]
            if {[dict exists $named $pin_name] || [pin_time $pin $sense $direction] eq ""} {
                continue
            }
            dict lappend unnamed $direction $pin_name
        }
    }
    dict for {direction pins} $unnamed {
        lappend rows [dict create level part mode $mode side $side corner $corner direction $direction \
            patterns {} label "Pins of no class" clock - budget - pins [llength $pins] at_pin - \
            insertion - figure - margin - slack - pin [lindex $pins 0]]
    }

    # ------------------------------------------------------------------------
    # Top ports
    # ------------------------------------------------------------------------

    # For setup the time left in the block is the cycle less the budget and
    # the setup uncertainty, or the whole bound of a port without a clock.
    # For hold the margin is the worst hold slack of the group's ports.
    if {[catch {
        set top_records [sdc_budgets constraints/ctr_top_$mode.sdc]
        set top_classes [delay_classes $top_records]
        set top_clocks  [clock_figures $top_records]
    } message]} {
        fail $message
    }
    dict for {key class} $top_classes {
        lassign $key direction patterns
        set clock [dict get $class clock]
        if {![dict exists $class max] && ![dict exists $class bound]} {
            continue
        }
        set left -
        if {$side eq "hold"} {
            set budget [expr {[dict exists $class min] ? [dict get $class min] : "-"}]
        } elseif {[dict exists $class bound]} {
            set budget [dict get $class bound]
            set left $budget
        } else {
            set budget [dict get $class max]
            if {[catch {
                set left [expr {[clock_figure $top_clocks period $clock] - $budget - [clock_figure $top_clocks setup $clock]}]
            } message]} {
                fail $message
            }
        }
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            fail "no port matches $patterns"
        }
        set worst ""
        set count 0
        foreach port $ports {
            set slack [worst_slack $port $sense]
            if {$slack eq ""} {
                continue
            }
            incr count
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $port]]
            }
        }
        set row [dict create level port mode $mode side $side corner $corner direction $direction \
            patterns $patterns label [label $::top_labels $patterns] clock $clock budget $budget \
            ports $count left $left used - margin - port -]
        if {$worst ne ""} {
            lassign $worst slack worst_port
            if {$left ne "-"} {
                dict set row used [expr {$left - $slack}]
            }
            dict set row margin $slack
            dict set row port $worst_port
        }
        lappend rows $row
    }

    set channel [open $out_dir/budget_${mode}_$side.txt w]
    puts $channel [join $rows "\n"]
    close $channel
    exit 0
}

# ============================================================================
# Whole run
# ============================================================================

if {$doc_file ne "" && $run_name eq ""} {
    fail "BUDGET_RUN must name the run whose layout is measured, as R24"
}
foreach file [list $part_netlist $top_netlist $part_spef $top_spef $part_dir/final.odb $top_dir/final.odb] {
    if {![file exists $file]} {
        fail "$file is missing; the flat timing run writes the parasitics"
    }
}
foreach {spef db} [list $part_spef $part_dir/final.odb $top_spef $top_dir/final.odb] {
    if {[file mtime $spef] < [file mtime $db]} {
        fail "$spef is older than $db; run the flat timing again"
    }
}
foreach mode $modes {
    foreach file [list $part_sdc_dir/ctr_part_$mode.sdc constraints/ctr_top_$mode.sdc] {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }
}
file mkdir $out_dir

set threads [ord::thread_count]
set script  [file normalize [info script]]
set rows {}
foreach side $sides {
    foreach mode $modes {
        set results $out_dir/budget_${mode}_$side.txt
        file delete $results
        set ::env(BUDGET_STEP) mode
        set ::env(BUDGET_MODE) $mode
        set ::env(BUDGET_SIDE) $side
        set log $out_dir/budget_${mode}_$side.log
        set start [clock seconds]
        if {[catch {exec [info nameofexecutable] -threads $threads -exit $script >& $log}] || ![file exists $results]} {
            fail "the $side session of $mode stopped, see $log"
        }
        puts [format "budget: %s %s in %d s" $mode $side [expr {[clock seconds] - $start}]]
        set channel [open $results]
        foreach line [split [string trim [read $channel]] "\n"] {
            lappend rows $line
        }
        close $channel
    }
}

proc rows_of {rows level side} {
    lmap row $rows {
        if {[dict get $row level] ne $level || [dict get $row side] ne $side} continue
        set row
    }
}

# ----------------------------------------------------------------------------
# Text table
# ----------------------------------------------------------------------------

proc ps {value} {
    expr {$value eq "-" || $value eq "" ? "-" : [format %.1f $value]}
}

set run_words [expr {$run_name eq "" ? "" : "of $run_name "}]
set part_format "%-5s %-28s %-6s %5s %8s %8s %8s %10s %8s %8s  %s"
set text [open $out_dir/budget_table.txt w]
foreach channel [list stdout $text] {
    foreach table_side $sides table_corner [list $setup_corner $hold_corner] heading {used early/need} {
        puts $channel "Partition pins ${run_words}for $table_side at $table_corner, worst of the eight partitions"
        puts $channel [format $part_format mode class dir pins budget at_pin insert $heading margin slack "worst pin"]
        foreach row [rows_of $rows part $table_side] {
            dict with row {
                puts $channel [format $part_format $mode $label $direction $pins [ps $budget] [ps $at_pin] \
                    [ps $insertion] [ps $figure] [ps $margin] [ps $slack] $pin]
            }
        }
        puts $channel ""
    }
    puts $channel "Top ports ${run_words}for setup at $setup_corner"
    set port_format "%-5s %-24s %-6s %-8s %5s %8s %8s %8s %8s  %s"
    puts $channel [format $port_format mode group dir clock ports budget left used margin "worst port"]
    foreach row [rows_of $rows port setup] {
        dict with row {
            puts $channel [format $port_format $mode $label $direction $clock $ports [ps $budget] [ps $left] \
                [ps $used] [ps $margin] $port]
        }
    }
    puts $channel ""
    puts $channel "Top ports ${run_words}for hold at $hold_corner"
    set port_format "%-5s %-24s %-6s %-8s %5s %8s %8s  %s"
    puts $channel [format $port_format mode group dir clock ports budget margin "worst port"]
    foreach row [rows_of $rows port hold] {
        dict with row {
            puts $channel [format $port_format $mode $label $direction $clock $ports [ps $budget] [ps $margin] $port]
        }
    }
}
close $text

# ----------------------------------------------------------------------------
# Document include
# ----------------------------------------------------------------------------

proc rst_table {header lines} {
    set widths [lmap cell $header {string length $cell}]
    foreach line $lines {
        set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set out [list $rule]
    foreach group [list [list $header] $lines] separator {1 0} {
        foreach line $group {
            set cells {}
            foreach cell $line width $widths {
                lappend cells [format "%-*s" $width $cell]
            }
            lappend out [string trimright [join $cells "  "]]
        }
        if {$separator} {
            lappend out $rule
        }
    }
    lappend out $rule
    join $out "\n"
}

proc short_direction {direction} {
    expr {$direction eq "input" ? "in" : "out"}
}

if {$doc_file ne ""} {
    set doc [open $doc_file w]
    puts $doc [join [list \
        ".. ===========================================================================" \
        ".. [file tail $doc_file]" \
        ".. Measured budgets, generated" \
        ".. ===========================================================================" \
        "" \
        ".. Generated by scripts/budget_table.tcl (make budget-table BUDGET_RUN=$run_name)" \
        ".. from the flat timing of run $run_name; rerun it instead of editing." \
        ""] "\n"]

    proc part_lines {rows side} {
        lmap row [rows_of $rows part $side] {
            dict with row {
                list $mode $label [short_direction $direction] $pins [ps $budget] [ps $at_pin] \
                    [ps $insertion] [ps $figure] [ps $margin] [ps $slack]
            }
        }
    }

    puts $doc "The partition pins of run $run_name measure as follows for setup at $setup_corner,"
    puts $doc "each row the worst pin of its class over the eight partitions. Times are in ps."
    puts $doc ""
    puts $doc [rst_table {Mode Class Dir Pins Budget "At pin" Insertion Used Margin Slack} [part_lines $rows setup]]
    puts $doc ""

    puts $doc "For hold at $hold_corner the same pins measure as follows. Times are in ps."
    puts $doc ""
    puts $doc [rst_table {Mode Class Dir Pins Budget "At pin" Insertion "Earliest/needed" Margin Slack} \
        [part_lines $rows hold]]
    puts $doc ""

    puts $doc "The ports of the top measure as follows for setup at $setup_corner in the same"
    puts $doc "run, each row the worst port of its group. Times are in ps."
    puts $doc ""
    set lines [lmap row [rows_of $rows port setup] {
        dict with row {
            list $mode $label [short_direction $direction] [expr {$clock eq "none" ? "bound" : $clock}] \
                $ports [ps $budget] [ps $left] [ps $used] [ps $margin]
        }
    }]
    puts $doc [rst_table {Mode Group Dir Clock Ports Budget Left Used Margin} $lines]
    puts $doc ""

    puts $doc "For hold at $hold_corner the ports measure as follows. Times are in ps."
    puts $doc ""
    set lines [lmap row [rows_of $rows port hold] {
        dict with row {
            list $mode $label [short_direction $direction] [expr {$clock eq "none" ? "bound" : $clock}] \
                $ports [ps $budget] [ps $margin]
        }
    }]
    puts $doc [rst_table {Mode Group Dir Clock Ports Budget Margin} $lines]
    close $doc
    puts "budget: table in $out_dir/budget_table.txt and $doc_file"
} else {
    puts "budget: table in $out_dir/budget_table.txt"
}

# ============================================================================
# Check against the partition budgets
# ============================================================================

if {!$check} {
    exit 0
}

# Outside shift the top removes the scan flops' SI checks (port budgets in
# the specification), so no path runs through the partitions' scan ports.
set untimed_ports {func {scan_in scan_out} bist {scan_in scan_out}}

set failures {}
foreach row $rows {
    if {[dict get $row level] ne "part"} {
        continue
    }
    dict with row {
        set name "$mode $label ($direction) $side at $corner"
        if {$pins == 0} {
            set expected [expr {[dict exists $untimed_ports $mode] ? [dict get $untimed_ports $mode] : {}}]
            set known [lmap pattern $patterns {
                if {[base_name $pattern] ni $expected} continue
                set pattern
            }]
            if {[llength $known] != [llength $patterns]} {
                lappend failures "$name: no pin of the class has a timed path"
            }
        } elseif {![llength $patterns]} {
            lappend failures "$name: $pins pins with timed paths, as $pin, are named by no line of the partition's constraints"
        } elseif {$budget eq "-"} {
            lappend failures "$name: the partition's constraints give no -[expr {$side eq "setup" ? "max" : "min"}] value"
        } elseif {$margin < 0} {
            set term [expr {$side eq "setup" ? "used" : ($direction eq "input" ? "earliest" : "needed")}]
            lappend failures [format "%s: margin %.1f ps, budget %.1f, %s %.1f at %s" \
                $name $margin $budget $term $figure $pin]
        }
    }
}
foreach mode $modes {
    foreach side $sides {
        set timed [lmap row [rows_of $rows part $side] {
            if {[dict get $row mode] ne $mode || [dict get $row pins] == 0} continue
            set row
        }]
        if {![llength $timed]} {
            lappend failures "$mode $side: no class of partition pins has a timed path"
        }
    }
}
foreach failure $failures {
    puts "budget: FAIL $failure"
}
if {[llength $failures]} {
    fail "[llength $failures] rows of partition pins outside their budgets or not measured"
}
puts "budget: PASS, every timed class of partition pins within its setup budget at $setup_corner and hold budget at $hold_corner"
exit 0
