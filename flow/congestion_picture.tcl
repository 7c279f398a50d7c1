# ============================================================================
# congestion_picture.tcl
# Routing congestion map of a globally routed level
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [regexp -all -inline {\S+} $::env(FLOW_EXTRA_LEFS)] {
    read_lef $view
}
read_def $::env(FLOW_DEF)

# Route guides read back leave the heat map empty, so the placed and
# repaired design is routed globally again here, on the routing layers and
# with the layer adjustments of the run.
source [file dirname [info script]]/settings/$::env(FLOW_DESIGN).tcl
source [file dirname [info script]]/settings/$::env(FLOW_DESIGN)_backend.tcl
if {[info exists clock_route_layers]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_route_layers -]
} else {
    set_routing_layers -signal [join $signal_layers -]
}
foreach {layer adjustment} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Partitions, cells and the congestion heat map, without wires
set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 1.0}]
set view_commands [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Misc/Instances/names" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
    gui::fit \
    [list save_image -resolution $resolution $::env(FLOW_IMAGE)]]
gui::show [join $view_commands "; "] false
