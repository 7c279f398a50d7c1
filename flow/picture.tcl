# ============================================================================
# picture.tcl
# Layout picture of a level from its DEF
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

# Partitions, cells, pins and signal wires without the supply grid. The
# picture is drawn by a window that never opens, from a batch session.
set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 1.0}]
set view_commands [list \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Nets/*" visible true} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Misc/Instances/names" visible true} \
    {gui::set_display_controls "Misc/Detailed view" visible true} \
    {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    gui::fit \
    [list save_image -resolution $resolution $::env(FLOW_IMAGE)]]
gui::show [join $view_commands "; "] false
