# ============================================================================
# finish_top.tcl
# Top fill, final views and GDS with the partitions
# ============================================================================

set stage_input                 eco
set stage_repairs               0
set stage_extracted_constraints 1
source [file dirname [info script]]/top_stage.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# Fill lands on routed rows, so the router's checker runs once more over
# the filled layout.
detailed_route -check_only -output_drc $out_dir/final_drc.rpt
set channel [open $out_dir/final_drc.rpt]
set violations [llength [lsearch -all -regexp [split [read $channel] "\n"] {^\s*violation type}]]
close $channel
puts "Finish: $violations router violations after fill"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $filler_cells $out_dir/final.v

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/parasitics.tcl
extract_then_constrain $out_dir final [list $view_dir/ctr_part.lef] read_stage_constraints
report_checks -path_delay max -group_path_count 10 -format end  > $out_dir/final_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format end  > $out_dir/final_hold_ends.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $out_dir/final_hold.txt
with_free_ports {report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.txt}
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/final_check_setup.txt
set channel [open $out_dir/final_check_setup.txt]
set warnings [llength [lsearch -all -regexp [split [read $channel] "\n"] {\S}]]
close $channel
puts "Finish: extracted timing"
report_worst_slack -max
report_worst_slack -min
write_stage_figures $out_dir/final_figures.txt [list \
    check_setup_lines $warnings \
    router_violations $violations]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Standard cells come from the platform's GDS of each flavour and the
# partitions from their own GDS, which replaces the abstract that the DEF
# reader makes of them.
set lef_dir $platform_dir/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
set cell_gds {}
foreach vt {R L SL} {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
lappend lef_files $view_dir/$partition_master.lef
exec klayout -zz -r [file dirname [info script]]/stream_gds.py \
    -rd def_file=$out_dir/final.def \
    -rd gds_file=$out_dir/final.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files] \
    -rd cell_gds=[join $cell_gds] \
    -rd block_gds=$::env(FLOW_PART_GDS) \
    -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stderr

if {$violations} {
    exit 1
}
