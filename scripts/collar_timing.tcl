# ============================================================================
# collar_timing.tcl
# Collar select paths over their guard interval
# ============================================================================

# Env: FLOW_CORNER (SS or FF), COLLAR_LAYOUT, COLLAR_SDC, COLLAR_OUT,
# COLLAR_CYCLES

# The functional and BIST constraints hold the collar select by case
# analysis, so no mode times it. Every macro stays disabled for four cycles
# before and after the select changes (the wrappers assert it), so its paths
# are timed here in the functional mode without that case analysis, over a
# multicycle of four cycles for setup and three for hold.

source [file dirname [info script]]/../flow/platform.tcl

set layout [expr {[info exists ::env(COLLAR_LAYOUT)] ? $::env(COLLAR_LAYOUT) : "build/ctr_part/final.odb"}]
set sdc    [expr {[info exists ::env(COLLAR_SDC)]    ? $::env(COLLAR_SDC)    : "constraints/ctr_part_func.sdc"}]
set out    [expr {[info exists ::env(COLLAR_OUT)]    ? $::env(COLLAR_OUT)    : "build/ctr_part/collar"}]
set guard_cycles [expr {[info exists ::env(COLLAR_CYCLES)] ? $::env(COLLAR_CYCLES) : 4}]
file mkdir $out

read_db $layout

# ----------------------------------------------------------------------------
# Routed parasitics, then the constraints
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/parasitics.tcl
set spef $out/collar_${corner}_rcx.spef
rcx_spef [file rootname $layout].def $spef {} $spef.log
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Select register without its case analysis
# ----------------------------------------------------------------------------

set select_pins [get_pins -quiet {*test_select*/Q *test_select*/QN}]
if {![llength $select_pins]} {
    puts "collar: FAIL at $corner, no collar select register found"
    exit 1
}
foreach pin $select_pins {
    unset_case_analysis $pin
}
set select_cells [get_cells -of_objects $select_pins]

set_multicycle_path -setup $guard_cycles -from $select_cells
set_multicycle_path -hold [expr {$guard_cycles - 1}] -from $select_cells

# ----------------------------------------------------------------------------
# Paths from the select
# ----------------------------------------------------------------------------

# Worst slack, endpoint count and macro endpoint count of one check
proc select_paths {cells delay} {
    set paths [find_timing_paths -from $cells -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set macro_ends 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        set cell [get_cells -of_objects [get_property $path endpoint]]
        if {[string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
            incr macro_ends
        }
    }
    list [llength $paths] $macro_ends $worst
}

set verdict PASS
set lines {}
foreach {check delay cycles} [list setup max $guard_cycles hold min [expr {$guard_cycles - 1}]] {
    lassign [select_paths $select_cells $delay] count macro_ends worst
    if {$count == 0 || $macro_ends == 0 || $worst eq "" || $worst < 0.0} {
        set verdict FAIL
    }
    set shown [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    lappend lines [format "collar: %s at %s, %d endpoints (%d on macro pins), worst slack %s ps over %d cycles" \
        $check $corner $count $macro_ends $shown $cycles]
    set report $out/collar_${corner}_$check.txt
    report_checks -from $select_cells -path_delay $delay -format end -group_path_count 20 > $report
    report_checks -from $select_cells -path_delay $delay -fields {slew cap fanout} >> $report
}

foreach line $lines {
    puts $line
}
puts "collar: $verdict at $corner"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
