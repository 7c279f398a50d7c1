# ============================================================================
# views_part.tcl
# Partition abstract and timing view for one corner
# ============================================================================

source [file dirname [info script]]/platform.tcl

set out_dir $::env(FLOW_OUT)
set view_dir $out_dir/views
file mkdir $view_dir

read_db $out_dir/place.odb

# The clock port's driver would count into every arc of the view and hide
# hold at the top, so the constraints are read without port drivers.
set skip_port_drivers 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ctr_part_$corner $view_dir/ctr_part_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ctr_part.lef
}
