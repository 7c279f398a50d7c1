# ============================================================================
# collar_timing.tcl
# Collar select settling against its guard interval
# ============================================================================

# The functional and BIST constraints hold the collar select by case
# analysis, so no mode times it. Every macro stays disabled for four cycles
# before and after the select changes (the wrappers assert it), so the select
# must reach every collar multiplexer and macro pin within four cycles. This
# run lifts the case analysis and times the select's paths against that.

set layout   [expr {[info exists ::env(COLLAR_LAYOUT)] ? $::env(COLLAR_LAYOUT) : "build/ctr_part/place.odb"}]
set sdc_file [expr {[info exists ::env(COLLAR_SDC)]    ? $::env(COLLAR_SDC)    : "constraints/ctr_part_func.sdc"}]
set report   [expr {[info exists ::env(COLLAR_REPORT)] ? $::env(COLLAR_REPORT) : "build/ctr_part/collar_timing.txt"}]
set guard_cycles [expr {[info exists ::env(COLLAR_CYCLES)] ? $::env(COLLAR_CYCLES) : 4}]

source [file dirname [info script]]/../flow/platform.tcl
read_db $layout
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Select register without its case analysis
# ----------------------------------------------------------------------------

set select_pins [get_pins -quiet {*test_select*/Q *test_select*/QN}]
if {![llength $select_pins]} {
    puts "collar: FAIL, no collar select register found"
    exit 1
}
foreach pin $select_pins {
    unset_case_analysis $pin
}
set select_cells [get_cells -of_objects $select_pins]

# Settling over the guard interval: setup at its end, hold one cycle before
set_multicycle_path -setup $guard_cycles -from $select_cells
set_multicycle_path -hold [expr {$guard_cycles - 1}] -from $select_cells

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set paths [find_timing_paths -from $select_cells -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set count [llength $paths]
if {$count == 0} {
    puts "collar: FAIL, the select register reaches no timed endpoint"
    exit 1
}
set worst 1e9
set macro_ends 0
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
        set worst $slack
    }
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
        incr macro_ends
    }
}

report_checks -from $select_cells -path_delay max -format end -group_path_count 20 > $report
report_checks -from $select_cells -path_delay max -fields {slew cap fanout} >> $report

set verdict [expr {$worst >= 0.0 && $macro_ends > 0}]
puts [format "collar: %s, %d endpoints from the select (%d on macro pins), worst slack %.1f ps over %d cycles" \
    [expr {$verdict ? "PASS" : "FAIL"}] $count $macro_ends $worst $guard_cycles]
exit [expr {$verdict ? 0 : 1}]
