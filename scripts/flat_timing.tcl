# ============================================================================
# flat_timing.tcl
# Flat timing of the top with every partition
# ============================================================================

# The run starts one session for each level's parasitics and one for each
# corner and mode, all from this file, told apart by FLAT_STEP. A corner
# has a session of its own because several corners in one session mix
# their clock latencies.

set flat_dir     [expr {[info exists ::env(FLAT_OUT)]          ? $::env(FLAT_OUT)          : "build/flat"}]
set part_dir     [expr {[info exists ::env(FLAT_PART_DIR)]     ? $::env(FLAT_PART_DIR)     : "build/ctr_part"}]
set top_dir      [expr {[info exists ::env(FLAT_TOP_DIR)]      ? $::env(FLAT_TOP_DIR)      : "build/ctr_top"}]
set top_stage    [expr {[info exists ::env(FLAT_TOP_STAGE)]    ? $::env(FLAT_TOP_STAGE)    : "final"}]
set part_netlist [expr {[info exists ::env(FLAT_PART_NETLIST)] ? $::env(FLAT_PART_NETLIST) : "$part_dir/final.v"}]
set top_netlist  [expr {[info exists ::env(FLAT_TOP_NETLIST)]  ? $::env(FLAT_TOP_NETLIST)  : "$top_dir/$top_stage.v"}]

set corners {SS FF}
set modes   {func bist shift}
set classes {inside part_to_top top_to_part part_to_part top ports}

set part_db    $part_dir/final.odb
set top_db     $top_dir/$top_stage.odb
set part_spef  $flat_dir/ctr_part_final.spef
set top_spef   $flat_dir/ctr_top_$top_stage.spef
set routed_top [expr {$top_stage eq "final"}]

set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "run"}]

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

proc read_corner {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {R L SL} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21} {
        read_liberty $lib_dir/$macro.lib
    }
}

# ============================================================================
# Parasitics of one level
# ============================================================================

if {$step eq "parasitics"} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_corner SS
    read_db $::env(FLAT_DB)

    # A routed level is extracted. A placed one is estimated as the layout
    # stages do, with clock wires on M5.
    if {$::env(FLAT_ESTIMATE)} {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    } else {
        # A routed level is extracted by OpenROAD's extractor from the DEF
        # beside its database, as the top's routed stages are
        source [file join [file dirname [info script]] .. flow parasitics.tcl]
        rcx_spef [file rootname $::env(FLAT_DB)].def $::env(FLAT_SPEF) $::env(FLAT_LEFS) $::env(FLAT_SPEF).rcx.log
    }
    if {![file exists $::env(FLAT_SPEF)]} {
        puts "flat: no parasitics written for $::env(FLAT_DB)"
        exit 1
    }
    exit 0
}

# ============================================================================
# One corner and mode
# ============================================================================

if {$step eq "timing"} {
    set corner $::env(FLAT_CORNER)
    set mode   $::env(FLAT_MODE)

    read_corner $corner
    read_verilog $part_netlist
    read_verilog $top_netlist
    link_design ctr_top

    set partitions [get_cells -filter "ref_name == ctr_part" *]
    set part_names [lmap cell $partitions {get_full_name $cell}]
    if {![llength $part_names]} {
        puts "flat: FAIL, the top netlist holds no ctr_part instance"
        exit 1
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    # The top's file goes first: a net of a later file that is already
    # annotated is joined at the partition pin, where an earlier file's
    # part of it would be dropped.
    read_spef $top_spef
    foreach name $part_names {
        read_spef -path $name $part_spef
    }

    # Only tie cells and drivers without loads may lack wires; any other
    # gap means a netlist and a parasitics file from different layouts.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $annotation "\n"] {
        set pin [get_pins -quiet [string trim $line]]
        if {![llength $pin] || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set loads 0
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $other direction] eq "input"} {
                incr loads
            }
        }
        if {$loads} {
            lappend missing [get_full_name $pin]
        }
    }
    if {[llength $missing]} {
        puts "flat: FAIL, [llength $missing] driven nets have no parasitics, as [lrange $missing 0 4]"
        exit 1
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------

    # Port budgets follow the tree where the top has one; a placed top is
    # timed against the ideal clock edge, as its layout stage is.
    set ::clock_tree_built $routed_top
    read_sdc constraints/ctr_top_$mode.sdc
    set_propagated_clock [all_clocks]

    # The partition's own constraints hold each collar select at its mode's
    # path (scan flops give only QN); shift leaves both paths timed.
    set collar_values {func 0 bist 1}
    if {[dict exists $collar_values $mode]} {
        set collar_value [dict get $collar_values $mode]
        foreach name $part_names {
            set collar_pins [get_pins -quiet "$name/*test_select*/Q $name/*test_select*/QN"]
            if {![llength $collar_pins]} {
                puts "flat: FAIL, no collar select register in $name"
                exit 1
            }
            foreach pin $collar_pins {
                if {[string match */QN [get_full_name $pin]]} {
                    set_case_analysis [expr {1 - $collar_value}] $pin
                } else {
                    set_case_analysis $collar_value $pin
                }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Cell groups
    # ------------------------------------------------------------------------

    # Channel registers stand in the ring between two partitions: the ring
    # input registers of pipes 1 to 7, fed by the partition before them.
    set part_cells {}
    foreach name $part_names {
        dict set part_cells $name [get_cells $name/*]
    }
    set all_part_cells [get_cells [lmap name $part_names {string cat $name /*}]]
    set top_cells     {}
    set channel_cells {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {$name in $part_names} {
            continue
        }
        if {[regexp {^ring_part_in(_valid)?\[[1-7]\]} $name]} {
            lappend channel_cells $cell
        } else {
            lappend top_cells $cell
        }
    }
    if {![llength $channel_cells]} {
        puts "flat: FAIL, no channel register of the ring found"
        exit 1
    }

    # ------------------------------------------------------------------------
    # Placed top: ideal clock network
    # ------------------------------------------------------------------------

    # A placed top has no tree yet, and one gate drives every clock pin of
    # its clock. Its network, from the clock ports to the top registers and
    # to each partition's tree root, is then given the slew that the tree
    # is built to and no delay, while each partition keeps its own
    # extracted tree. The top registers then get the partitions' mean
    # insertion delay, which is what the top's tree is balanced to.
    set placed_clock_slew 60.0
    if {!$routed_top} {
        set sinks {}
        foreach pin [all_registers -clock_pins] {
            if {[lindex [split [get_full_name $pin] /] 0] ni $part_names} {
                lappend sinks $pin
            }
        }
        set top_sink_count [llength $sinks]
        foreach name $part_names {
            foreach pin [get_pins -of_objects [get_nets $name/clk]] {
                if {[get_property $pin direction] eq "input"} {
                    lappend sinks $pin
                }
            }
        }
        # Sinks and network pins are found before any delay is assigned,
        # since each assignment sends the timer back to its clock search.
        set visited   {}
        set drivers   {}
        set net_loads {}
        set cell_arcs {}
        set pending $sinks
        while {[llength $pending]} {
            set pin [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            set name [get_full_name $pin]
            if {[dict exists $visited $name]} {
                continue
            }
            dict set visited $name 1
            set edges [[lindex [$pin vertices] 0] in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                set from [$edge from_pin]
                set from_name [get_full_name $from]
                if {$role eq "wire"} {
                    dict set drivers $from_name $from
                    dict lappend net_loads $from_name $pin
                    lappend pending $from
                } elseif {$role eq "combinational" && [sta::is_clock $from]} {
                    dict set cell_arcs [list $from_name $name] [list $from $pin]
                    lappend pending $from
                }
            }
            $edges finish
        }
        set_assigned_transition $placed_clock_slew $sinks
        dict for {driver loads} $net_loads {
            set_assigned_delay -net -from [dict get $drivers $driver] -to $loads 0.0
        }
        foreach arc [dict values $cell_arcs] {
            set_assigned_delay -cell -from [lindex $arc 0] -to [lindex $arc 1] 0.0
        }

        set first_part [lindex $part_names 0]
        set arrivals {}
        foreach pin [all_registers -clock_pins] {
            if {[string match $first_part/* [get_full_name $pin]]} {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
        }
        if {![llength $arrivals]} {
            puts "flat: FAIL, no clock arrival inside $first_part"
            exit 1
        }
        set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set top_sinks [lrange $sinks 0 [expr {$top_sink_count - 1}]]
        set top_sink_names {}
        foreach pin $top_sinks {
            dict set top_sink_names [get_full_name $pin] 1
        }
        dict for {driver loads} $net_loads {
            set register_loads [lmap pin $loads {
                if {![dict exists $top_sink_names [get_full_name $pin]]} continue
                set pin
            }]
            if {[llength $register_loads]} {
                set_assigned_delay -net -from [dict get $drivers $driver] -to $register_loads $insertion
            }
        }
        # Port budgets are read again against the registers' new arrivals
        set ::clock_tree_built 1
        read_sdc constraints/ctr_top_$mode.sdc

        puts [format "flat: placed top, %d clock sinks on %d ideal clock nets, top registers at %.1f ps" [llength $sinks] [dict size $net_loads] $insertion]
    }

    # ------------------------------------------------------------------------
    # Path classes
    # ------------------------------------------------------------------------

    # Each class is a list of from and to groups; its worst slack is the
    # worst over them.
    set others {}
    foreach name $part_names {
        dict set others $name [get_cells [lmap other $part_names {
            if {$other eq $name} continue
            string cat $other /*
        }]]
    }
    set top_side [concat $top_cells $channel_cells]
    set queries {}
    foreach name $part_names {
        dict lappend queries inside [list [dict get $part_cells $name] [dict get $part_cells $name]]
        dict lappend queries part_to_part [list [dict get $part_cells $name] [dict get $others $name]]
    }
    dict lappend queries part_to_top  [list $all_part_cells $top_cells]
    dict lappend queries top_to_part  [list $top_cells $all_part_cells]
    dict lappend queries part_to_part [list $all_part_cells $channel_cells]
    dict lappend queries part_to_part [list $channel_cells $all_part_cells]
    dict lappend queries top          [list $top_side $top_side]
    dict lappend queries ports        [list [all_inputs] {}]
    dict lappend queries ports        [list {} [all_outputs]]

    proc worst_path {from to side} {
        set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $from]} {
            lappend options -from $from
        }
        if {[llength $to]} {
            lappend options -to $to
        }
        set worst ""
        foreach path [find_timing_paths {*}$options] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack \
                    [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] $options]
            }
        }
        return $worst
    }

    set results [open $flat_dir/results_${mode}_$corner.txt w]
    set report  $flat_dir/paths_${mode}_$corner.txt
    file delete $report
    foreach class $classes {
        foreach side {max min} {
            set worst ""
            set found 0
            foreach query [dict get $queries $class] {
                set path [worst_path {*}$query $side]
                if {$path eq ""} {
                    continue
                }
                incr found
                if {$worst eq "" || [lindex $path 0] < [lindex $worst 0]} {
                    set worst $path
                }
            }
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            if {$worst eq ""} {
                puts $results [list $class $mode $corner $check none 0 - -]
                continue
            }
            lassign $worst slack start end options
            puts $results [list $class $mode $corner $check $slack $found $start $end]
            set channel [open $report a]
            puts $channel "==== $class $check $mode $corner"
            close $channel
            report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
        }
    }
    close $results
    exit 0
}

# ============================================================================
# Whole run
# ============================================================================

file mkdir $flat_dir
set threads [ord::thread_count]
set script  [file normalize [info script]]

proc fail {text} {
    puts "flat: FAIL, $text"
    exit 1
}

proc run_step {log settings} {
    global threads script
    foreach {name value} $settings {
        set ::env($name) $value
    }
    if {[catch {exec [info nameofexecutable] -threads $threads -exit $script >& $log}]} {
        fail "step [dict get $settings FLAT_STEP] stopped, see $log"
    }
}

foreach file [list $part_db $top_db $part_netlist $top_netlist] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
if {!$routed_top} {
    puts "flat: NOTE the top is taken at stage $top_stage with parasitics estimated from placement and an ideal clock network; this is no sign-off result"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Written once for each database, and again where the database is newer
foreach {db spef estimate lefs} [list $part_db $part_spef 0 "" $top_db $top_spef [expr {!$routed_top}] $part_dir/views/ctr_part.lef] {
    if {![file exists $spef] || [file mtime $spef] < [file mtime $db]} {
        puts "flat: parasitics of $db into $spef"
        run_step $spef.log [list FLAT_STEP parasitics FLAT_DB $db FLAT_SPEF $spef FLAT_ESTIMATE $estimate FLAT_LEFS $lefs]
    }
}

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

set rows {}
foreach corner $corners {
    foreach mode $modes {
        set results $flat_dir/results_${mode}_$corner.txt
        file delete $results
        run_step $flat_dir/timing_${mode}_$corner.log [list FLAT_STEP timing FLAT_CORNER $corner FLAT_MODE $mode]
        if {![file exists $results]} {
            fail "no results from $mode at $corner"
        }
        set channel [open $results]
        foreach line [split [string trim [read $channel]] "\n"] {
            lappend rows $line
        }
        close $channel
    }
}

# ----------------------------------------------------------------------------
# Verdict, report and figures
# ----------------------------------------------------------------------------

set expected [expr {[llength $classes] * [llength $modes] * [llength $corners] * 2}]
if {[llength $rows] != $expected} {
    fail "[llength $rows] result lines where $expected were due"
}

set summary [open $flat_dir/flat_timing.txt w]
set figures [open $flat_dir/flat_figures.txt w]
puts $summary "Flat timing of ctr_top with [file tail $part_netlist] in every partition and the top at stage $top_stage"
if {!$routed_top} {
    puts $summary "Top parasitics estimated from placement, top clock network ideal: not a sign-off result"
}
puts $summary ""
puts $summary [format "%-13s %-6s %-6s %-6s %10s %6s  %s" class mode corner check slack_ps paths "worst path"]
set failures 0
foreach row $rows {
    lassign $row class mode corner check slack found start end
    if {$slack eq "none"} {
        set verdict "FAIL (no path)"
        incr failures
    } elseif {$slack < 0.0} {
        set verdict FAIL
        incr failures
    } else {
        set verdict PASS
    }
    set shown [expr {$slack eq "none" ? "-" : [format %.1f $slack]}]
    puts [format "flat: %-13s %-6s %-6s %-5s %9s ps  %s" $class $mode $corner $check $shown $verdict]
    puts $summary [format "%-13s %-6s %-6s %-6s %10s %6s  %s -> %s  %s" \
        $class $mode $corner $check $shown $found $start $end $verdict]
    if {$slack ne "none"} {
        puts $figures [format "%s_slack_%s_%s_%s_ns %.4f" $check $class $mode $corner [expr {$slack / 1000.0}]]
    }
}
puts $figures "flat_failures $failures"
puts $figures "flat_top_stage $top_stage"
close $figures

foreach corner $corners {
    foreach mode $modes {
        set channel [open $flat_dir/paths_${mode}_$corner.txt]
        puts $summary ""
        puts $summary [read $channel]
        close $channel
    }
}
close $summary

if {$failures} {
    puts "flat: FAIL, $failures of [llength $rows] checks fail (stage $top_stage)"
    exit 1
}
puts "flat: PASS, [llength $rows] checks (stage $top_stage)"
exit 0
