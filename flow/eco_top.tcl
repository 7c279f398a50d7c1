# ============================================================================
# eco_top.tcl
# Top clock trim and timing repair on the routed layout
# ============================================================================

set stage_input                 route
set stage_repairs               1
set stage_port_allowances       1
set stage_extracted_constraints 1
set stage_hold_budgets          1
source [file dirname [info script]]/top_stage.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}

source [file dirname [info script]]/clock_balance_top.tcl
set partition_insertions {}
foreach corner $repair_corners {
    dict set partition_insertions $corner \
        [read_figure $view_dir/[format $partition_insertion_report $corner] insertion_mean_ps]
}
find_balance_objects

source [file dirname [info script]]/reroute.tcl
source [file dirname [info script]]/parasitics.tcl

proc extract {} {
    global out_dir view_dir
    extract_rcx $out_dir eco [list $view_dir/ctr_part.lef]
}

proc worst_slacks {} {
    list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]
}

# ----------------------------------------------------------------------------
# Routed balance
# ----------------------------------------------------------------------------

extract_then_constrain $out_dir eco [list $view_dir/ctr_part.lef] read_stage_constraints
lassign [worst_slacks] setup_slack hold_slack
puts [format "ECO: routed slack setup %.4f ns, hold %.4f ns" $setup_slack $hold_slack]
write_balance $out_dir/eco_balance_before.txt

# The tree was balanced on placement estimates, which put long clock wires
# later than extraction does, so each tap's branches are trimmed again here
# on the routed and extracted layout.
for {set round 0} {$round < $trim_rounds_most} {incr round} {
    set before [cell_states]
    global_route -start_incremental
    lassign [trim_taps] nets changed
    lassign [trim_apb] apb_nets apb_changed
    lappend nets {*}$apb_nets
    incr changed $apb_changed
    puts "ECO: trim round $round, $changed pads changed"
    if {$changed == 0} {
        global_route -end_incremental
        break
    }
    detailed_placement
    check_placement -verbose
    set rerouted [reroute $before $nets $out_dir/eco_drc.rpt $reroute_attempts_most]
    puts "ECO: trim round $round, $rerouted nets rerouted"
    find_balance_objects
    extract
}
write_balance $out_dir/eco_balance.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# One round: ports buffered again and limits where asked, setup, hold, legal
# placement, the touched nets routed again, and new parasitics. A repair of
# the clock tree stage had taken the buffers that placement's repair put on
# apb_paddr[2] to [4] and core_rst_n off again (R31 trial); keeping every
# port's buffer from the clock tree stage on cost the global route stage its
# setup repair, so the ports that lost theirs get new ones here.
proc repair_round {limits {ports 0}} {
    global slew_margin cap_margin eco_setup_margin eco_hold_margin out_dir reroute_attempts_most
    global rerouted_repair drc_path
    set before [cell_states]
    global_route -start_incremental
    if {$ports} {
        set bare [buffer_bare_ports]
        set_dont_touch [get_cells port_buffer*]
        puts "ECO: [llength $bare] ports buffered again ($bare)"
    }
    if {$limits} {
        with_free_ports {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
    }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin $eco_setup_margin
    detailed_placement
    check_placement -verbose
    incr rerouted_repair [reroute $before {} $out_dir/eco_drc.rpt $reroute_attempts_most]
    set drc_path $out_dir/eco_drc.rpt
    extract
}

# Limits, setup, then hold with the setup margin kept, on extracted
# parasitics. Hold is repaired here and not at global route, whose clock
# estimate put the partitions up to 90 ps early and drew thousands of
# buffers on their outputs. The first round always runs, since the margins
# on slew and hold are not in the slack; the sign-off timing read hold
# 2.7 ps below this stage's.
set rerouted_repair 0
set drc_path $out_dir/route_drc.rpt
for {set round 0} {$round < $repair_rounds_most} {incr round} {
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "ECO: repair round %d from setup %.4f ns, hold %.4f ns" $round $setup_slack $hold_slack]
    if {$round > 0 && $setup_slack >= 0.0 && $hold_slack >= $eco_hold_margin / 1000.0} {
        break
    }
    repair_round 1 [expr {$round == 0}]
}

# ----------------------------------------------------------------------------
# Hold buffer trim
# ----------------------------------------------------------------------------

# The clock tree and global route stages repair hold on estimated clocks and
# wires, and their buffers stay. On a path within trim_setup_below of its
# setup limit, the hold buffers that the extracted layout does not need come
# out again, nearest the endpoint first, while the endpoint keeps the hold
# margin and trim_hold_reserve in every scene. A chain runs through buffers
# and the HB delay cells that hold repair also uses; with the delay cells
# left out, each chain of them ended at its next cell, and the trim took
# nothing off the update port registers' inputs, which kept 46.6 ps of hold
# slack at FF and 5.0 ps of setup at SS (R41).
proc hold_chain_end {inst} {
    while {1} {
        set loads {}
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            return ""
        }
        set load [lindex $loads 0]
        set next [$load getInst]
        if {![regexp {^(BUF|HB[0-9])} [[$next getMaster] getName]]} {
            return "[$next getName]/[[$load getMTerm] getName]"
        }
        set inst $next
    }
}

proc min_delay {inst} {
    set delay 0.0
    foreach edge {rise fall} {
        set in  [get_property [get_pins [$inst getName]/A] arrival_min_$edge]
        set out [get_property [get_pins [$inst getName]/Y] arrival_min_$edge]
        set delay [expr {max($delay, $out - $in)}]
    }
    return $delay
}

set chains [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        set end [hold_chain_end $inst]
        if {$end ne ""} {
            dict lappend chains $end $inst
        }
    }
}
# Where a buffer's removal would take the end below the margin and it is a
# delay cell, the next smaller delay cell replaces it if the end keeps the
# margin: three HB3 cells on upd6_data[36], of which the trim could take
# none, held 39.9 ps of hold in flat timing at FF and -0.6 ps of setup at SS
# (R43), and an HB2 in place of the last gives back about 7 ps at FF and
# 24 ps at SS. The trim then goes on along the chain: stopping at the first
# buffer that stays left two HB3 cells behind an HB2 on upd1_data[23], with
# 28.9 ps of hold against the margin's 11 and -8.3 ps of setup in flat
# timing (R45).
proc smaller_delay_cell {master} {
    global hold_cells
    set index [lsearch -exact $hold_cells $master]
    if {$index < 1} {
        return ""
    }
    return [lindex $hold_cells [expr {$index - 1}]]
}

set trim_states [cell_states]
set removals {}
set downstream {}
set trimmed_ends 0
set resized 0
dict for {end buffers} $chains {
    set pin [get_pins $end]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack >= $trim_setup_below} {
        continue
    }
    set hold [get_property $pin slack_min]
    # An end that misses setup keeps the hold margin alone, without the
    # reserve: upd3_data[1] kept two HB4 cells at -5.1 ps of setup with the
    # port allowance, its hold 0.2 ps short of margin and reserve after an
    # HB3 in place of one (R46; -3.3 ps in flat timing)
    set hold_floor [expr {$eco_hold_margin + ($setup_slack < 0.0 ? 0.0 : $trim_hold_reserve)}]
    set taken 0
    foreach inst [lreverse [lsort -command {apply {{a b} {
        set ta [get_property [get_pins [$a getName]/Y] arrival_min_rise]
        set tb [get_property [get_pins [$b getName]/Y] arrival_min_rise]
        expr {$ta < $tb ? -1 : ($ta > $tb ? 1 : 0)}
    }}} $buffers]] {
        set delay [min_delay $inst]
        if {$hold - $delay < $hold_floor} {
            set master  [[$inst getMaster] getName]
            set smaller [smaller_delay_cell $master]
            if {$smaller ne ""} {
                set cell [get_cells [$inst getName]]
                replace_cell $cell [lindex [get_lib_cells */$smaller] 0]
                set saved [expr {$delay - [min_delay $inst]}]
                if {$saved > 0.0 && $hold - $saved >= $hold_floor} {
                    set hold [expr {$hold - $saved}]
                    incr resized
                    incr taken
                } else {
                    replace_cell $cell [lindex [get_lib_cells */$master] 0]
                }
            }
            continue
        }
        set hold [expr {$hold - $delay}]
        lappend removals [$inst getName]
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend downstream [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
        }
        incr taken
    }
    if {$taken} {
        incr trimmed_ends
    }
}
puts "ECO: hold trim takes [llength $removals] buffers off $trimmed_ends endpoints and gives $resized delay cells a smaller one"
if {[llength $removals] || $resized} {
    set before $trim_states
    global_route -start_incremental
    if {[llength $removals]} {
        remove_buffers {*}$removals
    }
    set nets {}
    foreach entry $downstream {
        lassign $entry inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
            lappend nets [[$inst findITerm $pin_name] getNet]
        }
    }
    incr rerouted_repair [reroute $before $nets $out_dir/eco_drc.rpt $reroute_attempts_most]
    set drc_path $out_dir/eco_drc.rpt
    extract
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "ECO: after the hold trim, setup %.4f ns, hold %.4f ns" $setup_slack $hold_slack]
}

# ----------------------------------------------------------------------------
# Closing round
# ----------------------------------------------------------------------------

# The reroutes of the trim and of the last repair round can leave a few
# paths short of their limit (setup -1.1 ps in an R30 trial, where a trimmed
# net could also come out shorter than its estimate): one more repair of
# setup and hold then runs.
lassign [worst_slacks] setup_slack hold_slack
if {$setup_slack < 0.0 || $hold_slack < $eco_hold_margin / 1000.0} {
    repair_round 0
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "ECO: after the closing round, setup %.4f ns, hold %.4f ns" $setup_slack $hold_slack]
}

if {[info exists trimmed]} {
    set drc_path $out_dir/eco_drc.rpt
}
set violations [count_markers $drc_path {^\s*violation type}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $out_dir/eco.odb
write_def $out_dir/eco.def

extract
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/eco_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/eco_hold_ends.txt
with_free_ports {report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_electrical.txt}
puts "ECO: after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min

check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/eco_check_setup.txt
write_stage_figures $out_dir/eco_figures.txt [list \
    check_setup_lines [count_markers $out_dir/eco_check_setup.txt {\S}] \
    router_violations $violations \
    rerouted_nets     $rerouted_repair]
