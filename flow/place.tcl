# ============================================================================
# place.tcl
# Global and detailed placement with timing repair
# ============================================================================

source [file dirname [info script]]/platform.tcl

set design $::env(FLOW_DESIGN)
source [file dirname [info script]]/settings/$design.tcl
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}

set out_dir $::env(FLOW_OUT)
read_db $out_dir/floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer of its own, which sets the load
# and drive that the level's timing view promises
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end  > $out_dir/place_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/place_setup.txt
report_checks -path_delay min -group_path_count 10 -format end  > $out_dir/place_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.txt
report_design_area > $out_dir/place_area.txt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr cells
    }
}
puts "Placement: $cells standard cells without taps"

# Figures for the stage check, in ns
set figures [open $out_dir/place_figures.txt w]
puts $figures [format "setup_slack_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $figures [format "hold_slack_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/place_check_setup.txt
set channel [open $out_dir/place_check_setup.txt]
set warnings [llength [lsearch -all -regexp [split [read $channel] "\n"] {\S}]]
close $channel
puts $figures "check_setup_lines $warnings"
puts $figures "standard_cells $cells"
close $figures

write_db  $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
