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

# Parasitics by OpenROAD's extractor, from the DEF beside the database
source [file dirname [info script]]/parasitics.tcl
set spef $view_dir/${design}_${corner}_timing.spef
rcx_spef [file rootname $::env(FLOW_DB)].def $spef \
    [split [expr {[info exists ::env(FLOW_EXTRA_LEFS)] ? $::env(FLOW_EXTRA_LEFS) : ""}]] $spef.log
read_spef $spef

# Timing model
set liberty $view_dir/${design}_$corner.lib
file delete $liberty
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
if {![file exists $liberty]} {
    puts "views: no timing model written for $design at $corner"
    exit 1
}
puts "views: $liberty"
