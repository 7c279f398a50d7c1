# ============================================================================
# budget_table.tcl
# Partition and port budgets against flat timing
# ============================================================================

# One session for each mode at one corner, all from this file, told apart
# by BUDGET_STEP, on the parasitics that the flat timing run wrote.

set out_dir      [expr {[info exists ::env(BUDGET_OUT)]        ? $::env(BUDGET_OUT)        : "build/budget"}]
set doc_file     [expr {[info exists ::env(BUDGET_DOC)]        ? $::env(BUDGET_DOC)        : ""}]
set run_name     [expr {[info exists ::env(BUDGET_RUN)]        ? $::env(BUDGET_RUN)        : ""}]
set corner       [expr {[info exists ::env(BUDGET_CORNER)]     ? $::env(BUDGET_CORNER)     : "SS"}]
set flat_dir     [expr {[info exists ::env(FLAT_OUT)]          ? $::env(FLAT_OUT)          : "build/flat"}]
set part_dir     [expr {[info exists ::env(FLAT_PART_DIR)]     ? $::env(FLAT_PART_DIR)     : "build/ctr_part"}]
set top_dir      [expr {[info exists ::env(FLAT_TOP_DIR)]      ? $::env(FLAT_TOP_DIR)      : "build/ctr_top_be"}]
set part_netlist [expr {[info exists ::env(FLAT_PART_NETLIST)] ? $::env(FLAT_PART_NETLIST) : "$part_dir/final.v"}]
set top_netlist  [expr {[info exists ::env(FLAT_TOP_NETLIST)]  ? $::env(FLAT_TOP_NETLIST)  : "$top_dir/final.v"}]

set modes       {func bist shift}
set macro_names {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21}
set part_spef   $flat_dir/ctr_part_final.spef
set top_spef    $flat_dir/ctr_top_final.spef

set step [expr {[info exists ::env(BUDGET_STEP)] ? $::env(BUDGET_STEP) : "run"}]

# Class names by the port patterns of the constraints
set labels {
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
    {upd*}                                                      Updates
    {color*}                                                    Colors
    {spill_tready}                                              "Spill ready"
    {spill_tvalid spill_tdata[*]}                               "Spill beats"
    {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} "APB inputs"
    {apb_prdata[*] apb_pready apb_pslverr}                      "APB outputs"
    {scan_in[*] scan_en}                                        "Scan in, scan enable"
    {core_rst_n presetn bist_req}                               "Resets, BIST request"
    {bist_ack}                                                  "BIST acknowledge"
}

proc label {patterns} {
    if {[dict exists $::labels $patterns]} {
        return [dict get $::labels $patterns]
    }
    return $patterns
}

# ============================================================================
# Budgets as the constraints state them
# ============================================================================

# The SDC is run in an interpreter of its own in which the timing commands
# only record their words, so that its variables and expressions give the
# figures without reading a design.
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
        proc get_ports {args} {list ports [lindex $args end]}
        proc get_clocks {args} {list clocks [lindex $args end]}
        proc at_mean_arrival {clock} {list -clock $clock}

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

        proc create_clock {args} {
            lassign [words $args {-name -period -waveform}] options plain
            lappend ::records [list clock [dict get $options -name] [dict get $options -period]]
        }
        proc set_clock_uncertainty {args} {
            lassign [words $args {}] options plain
            lassign $plain value objects
            if {[dict exists $options -setup]} {
                foreach clock [lindex $objects 1] {
                    lappend ::records [list uncertainty $clock $value]
                }
            }
        }
        proc port_delay {direction arguments} {
            lassign [words $arguments {-clock -reference_pin}] options plain
            lassign $plain value objects
            if {[dict exists $options -max] && [lindex $objects 0] eq "ports"} {
                lappend ::records [list delay $direction [dict get $options -clock] $value [lindex $objects 1]]
            }
        }
        proc set_input_delay {args} {port_delay input $args}
        proc set_output_delay {args} {port_delay output $args}
        proc set_max_delay {args} {
            lassign [words $args {-from -to -through}] options plain
            foreach {option direction} {-from input -to output} {
                if {[dict exists $options $option] && [lindex [dict get $options $option] 0] eq "ports"} {
                    lappend ::records [list bound $direction [lindex $plain 0] [lindex [dict get $options $option] 1]]
                }
            }
        }
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    $sdc eval $text
    set records [$sdc eval {set records}]
    interp delete $sdc
    if {![llength $records]} {
        error "nothing read from $path"
    }
    return $records
}

# ============================================================================
# One mode
# ============================================================================

if {$step eq "mode"} {
    set mode $::env(BUDGET_MODE)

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
        puts "budget: FAIL, the top netlist holds no ctr_part instance"
        exit 1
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

    proc latest_arrival {object} {
        set latest ""
        foreach edge {rise fall} {
            set arrival [get_property $object arrival_max_$edge]
            set slack   [get_property $object slack_max_$edge]
            if {[finite $arrival] && [finite $slack] && ($latest eq "" || $arrival > $latest)} {
                set latest $arrival
            }
        }
        return $latest
    }

    proc earliest_required {object} {
        set earliest ""
        foreach edge {rise fall} {
            set arrival [get_property $object arrival_max_$edge]
            set slack   [get_property $object slack_max_$edge]
            if {[finite $arrival] && [finite $slack]} {
                set required [expr {$arrival + $slack}]
                if {$earliest eq "" || $required < $earliest} {
                    set earliest $required
                }
            }
        }
        return $earliest
    }

    proc worst_slack {object} {
        set slack [get_property $object slack_max]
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
            puts "budget: FAIL, no clock at $name/clk or its registers in $mode"
            exit 1
        }
        set times [dict get $register_times $name]
        dict set clock_pin_time $name $pin_time
        dict set insertion $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $pin_time}]
    }

    # ------------------------------------------------------------------------
    # Partition pins
    # ------------------------------------------------------------------------

    # Used time is the partition constraint's own figure: an input's arrival
    # after the partition's mean register edge, or the output delay that
    # the top's side amounts to.
    set part_records [sdc_budgets constraints/ctr_part_$mode.sdc]
    set periods {}
    set uncertainty {}
    foreach record $part_records {
        switch [lindex $record 0] {
            clock       {dict set periods [lindex $record 1] [lindex $record 2]}
            uncertainty {dict set uncertainty [lindex $record 1] [lindex $record 2]}
        }
    }

    set rows {}
    foreach record $part_records {
        lassign $record kind direction clock budget patterns
        if {$kind ne "delay"} {
            continue
        }
        set period [dict get $periods $clock]
        set margin_clock [dict get $uncertainty $clock]
        set worst ""
        set count 0
        set found 0
        set slack_worst ""
        foreach name $part_names {
            set pins [get_pins -quiet [lmap pattern $patterns {string cat $name / $pattern}]]
            incr found [llength $pins]
            foreach pin $pins {
                if {$direction eq "input"} {
                    set time [latest_arrival $pin]
                } else {
                    set time [earliest_required $pin]
                }
                if {$time eq ""} {
                    continue
                }
                incr count
                set at_pin [expr {$time - [dict get $clock_pin_time $name]}]
                set after_edge [expr {$at_pin - [dict get $insertion $name]}]
                if {$direction eq "input"} {
                    set used $after_edge
                } else {
                    set used [expr {$period - $margin_clock - $after_edge}]
                }
                if {$worst eq "" || $used > [lindex $worst 0]} {
                    set worst [list $used $at_pin [dict get $insertion $name] [get_full_name $pin]]
                }
                set slack [worst_slack $pin]
                if {$slack ne "" && ($slack_worst eq "" || $slack < $slack_worst)} {
                    set slack_worst $slack
                }
            }
        }
        if {!$found} {
            puts "budget: FAIL, no partition pin matches $patterns"
            exit 1
        }
        if {$worst eq ""} {
            lappend rows [list part $mode [label $patterns] $direction $clock $budget 0 - - - - - -]
            continue
        }
        lassign $worst used at_pin part_insertion worst_pin
        lappend rows [list part $mode [label $patterns] $direction $clock $budget $count \
            $at_pin $part_insertion $used [expr {$budget - $used}] $slack_worst $worst_pin]
    }

    # ------------------------------------------------------------------------
    # Top ports
    # ------------------------------------------------------------------------

    # The time left in the block is the cycle less the budget and the setup
    # uncertainty, or the whole bound of a port without a clock.
    set top_records [sdc_budgets constraints/ctr_top_$mode.sdc]
    set periods {}
    set uncertainty {}
    foreach record $top_records {
        switch [lindex $record 0] {
            clock       {dict set periods [lindex $record 1] [lindex $record 2]}
            uncertainty {dict set uncertainty [lindex $record 1] [lindex $record 2]}
        }
    }
    foreach record $top_records {
        lassign $record kind direction
        switch $kind {
            delay {
                lassign $record kind direction clock budget patterns
                set left [expr {[dict get $periods $clock] - $budget - [dict get $uncertainty $clock]}]
            }
            bound {
                lassign $record kind direction budget patterns
                set clock none
                set left $budget
            }
            default continue
        }
        set ports [get_ports -quiet $patterns]
        if {![llength $ports]} {
            puts "budget: FAIL, no port matches $patterns"
            exit 1
        }
        set worst ""
        set count 0
        foreach port $ports {
            set slack [worst_slack $port]
            if {$slack eq ""} {
                continue
            }
            incr count
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $port]]
            }
        }
        if {$worst eq ""} {
            lappend rows [list port $mode [label $patterns] $direction $clock $budget 0 $left - - -]
            continue
        }
        lassign $worst slack worst_port
        lappend rows [list port $mode [label $patterns] $direction $clock $budget $count \
            $left [expr {$left - $slack}] $slack $worst_port]
    }

    set channel [open $out_dir/budget_$mode.txt w]
    puts $channel [join $rows "\n"]
    close $channel
    exit 0
}

# ============================================================================
# Whole run
# ============================================================================

proc fail {text} {
    puts "budget: FAIL, $text"
    exit 1
}

if {$run_name eq ""} {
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
file mkdir $out_dir

set threads [ord::thread_count]
set script  [file normalize [info script]]
set rows {}
foreach mode $modes {
    set results $out_dir/budget_$mode.txt
    file delete $results
    set ::env(BUDGET_STEP) mode
    set ::env(BUDGET_MODE) $mode
    set log $out_dir/budget_$mode.log
    if {[catch {exec [info nameofexecutable] -threads $threads -exit $script >& $log}] || ![file exists $results]} {
        fail "the $mode session stopped, see $log"
    }
    set channel [open $results]
    foreach line [split [string trim [read $channel]] "\n"] {
        lappend rows $line
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Text table
# ----------------------------------------------------------------------------

proc ps {value} {
    expr {$value eq "-" || $value eq "" ? "-" : [format %.1f $value]}
}

set text [open $out_dir/budget_table.txt w]
foreach channel [list stdout $text] {
    puts $channel "Partition pins of $run_name at $corner, worst of the eight partitions"
    puts $channel [format "%-5s %-24s %-6s %5s %8s %8s %8s %8s %8s %8s  %s" \
        mode class dir pins budget at_pin insert used margin slack "worst pin"]
    foreach row $rows {
        lassign $row level mode class direction clock budget count at_pin part_insertion used margin slack pin
        if {$level eq "part"} {
            puts $channel [format "%-5s %-24s %-6s %5d %8s %8s %8s %8s %8s %8s  %s" \
                $mode $class $direction $count [ps $budget] [ps $at_pin] [ps $part_insertion] \
                [ps $used] [ps $margin] [ps $slack] $pin]
        }
    }
    puts $channel ""
    puts $channel "Top ports of $run_name at $corner"
    puts $channel [format "%-5s %-24s %-6s %-8s %5s %8s %8s %8s %8s  %s" \
        mode group dir clock ports budget left used margin "worst port"]
    foreach row $rows {
        lassign $row level mode class direction clock budget count left used slack port
        if {$level eq "port"} {
            puts $channel [format "%-5s %-24s %-6s %-8s %5d %8s %8s %8s %8s  %s" \
                $mode $class $direction $clock $count [ps $budget] [ps $left] [ps $used] [ps $slack] $port]
        }
    }
}
close $text

# ----------------------------------------------------------------------------
# Document include
# ----------------------------------------------------------------------------

if {$doc_file eq ""} {
    puts "budget: table in $out_dir/budget_table.txt"
    exit 0
}

proc rst_table {widths header lines} {
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set out [list $rule]
    foreach group [list [list $header] $lines] separator [list 1 0] {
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

set part_lines {}
set port_lines {}
foreach row $rows {
    if {[lindex $row 0] eq "part"} {
        lassign $row level mode class direction clock budget count at_pin part_insertion used margin slack pin
        lappend part_lines [list $mode $class [expr {$direction eq "input" ? "in" : "out"}] $count \
            [ps $budget] [ps $at_pin] [ps $part_insertion] [ps $used] [ps $margin] [ps $slack]]
    } else {
        lassign $row level mode class direction clock budget count left used slack port
        set clock_name [expr {$clock eq "none" ? "bound" : $clock}]
        lappend port_lines [list $mode $class [expr {$direction eq "input" ? "in" : "out"}] $clock_name $count \
            [ps $budget] [ps $left] [ps $used] [ps $slack]]
    }
}

set doc [open $doc_file w]
puts $doc [join [list \
    ".. ===========================================================================" \
    ".. [file tail $doc_file]" \
    ".. Measured budgets, generated" \
    ".. ===========================================================================" \
    "" \
    ".. Generated by scripts/budget_table.tcl (make budget-table BUDGET_RUN=$run_name)" \
    ".. from the flat timing of run $run_name; rerun it instead of editing." \
    "" \
    "The partition pins of run $run_name measure as follows at $corner, each row" \
    "the worst pin of its class over the eight partitions. Times are in ps." \
    ""] "\n"]
puts $doc [rst_table {5 23 4 5 7 7 9 7 7 7} \
    {Mode Class Dir Pins Budget "At pin" Insertion Used Margin Slack} $part_lines]
puts $doc ""
puts $doc "The ports of the top measure as follows in the same run, each row the"
puts $doc "worst port of its group. Times are in ps."
puts $doc ""
puts $doc [rst_table {5 22 4 8 5 7 7 7 7} \
    {Mode Group Dir Clock Ports Budget Left Used Margin} $port_lines]
close $doc
puts "budget: table in $out_dir/budget_table.txt and $doc_file"
exit 0
