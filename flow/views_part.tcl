# ============================================================================
# views_part.tcl
# Partition abstract and timing view for one corner
# ============================================================================

source [file dirname [info script]]/platform.tcl

set out_dir $::env(FLOW_OUT)
set view_dir $out_dir/views
file mkdir $view_dir

# Views come from the last stage built: the routed partition with extracted
# parasitics and its clock tree, or the placed one with estimates before that
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "final"}]
read_db $out_dir/$stage.odb

# The clock port's driver would count into every arc of the view and hide
# hold at the top, so the constraints are read without port drivers.
set skip_port_drivers 1
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
if {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

write_timing_model -library_name ctr_part_$corner $view_dir/ctr_part_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ctr_part.lef
}
