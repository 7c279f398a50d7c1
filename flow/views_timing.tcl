# ============================================================================
# views_timing.tcl
# Hand-off timing view of one level at one corner
# ============================================================================

source [file dirname [info script]]/platform.tcl

set design   $::env(FLOW_DESIGN)
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir

source [file dirname [info script]]/settings/${design}_backend.tcl

read_db $::env(FLOW_DB)

# Functional constraints without port drivers, since the clock port's
# driver would count into every arc of the view and hide hold at the next
# level
set skip_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
source $platform_dir/setRC.tcl
if {[info exists mesh_layer_rc]} {
    dict for {layer rc} $mesh_layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Timing model
set liberty $view_dir/${design}_$corner.lib
file delete $liberty
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
if {![file exists $liberty]} {
    puts "views: no timing model written for $design at $corner"
    exit 1
}
puts "views: $liberty"
