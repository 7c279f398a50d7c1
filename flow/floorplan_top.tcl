# ============================================================================
# floorplan_top.tcl
# Top floorplan, partitions, pins, taps and power grid
# ============================================================================

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings/ctr_top.tcl
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}

set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

read_verilog $::env(FLOW_NETLIST)
link_design ctr_top
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc snap_down {value step} {
    expr {round(floor($value / $step + 1e-6)) * $step}
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {![dict exists $partition_slots $name]} {
            error "block $name has no slot in the floorplan"
        }
        dict set partitions $name $inst
    }
}
foreach name [dict keys $partition_slots] {
    if {![dict exists $partitions $name]} {
        error "partition $name is not in the netlist"
    }
}

set part_master [[dict get $partitions u_part0] getMaster]
set part_width  [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

set column_pitch   [snap [expr {$part_width + $channel_least}] $column_step]
set column_channel [expr {$column_pitch - $part_width}]
set row_pitch      [snap [expr {$part_height + $row_channel_least}] $row_step]
set row_channel    [expr {$row_pitch - $part_height}]
foreach width [list $column_channel $row_channel] {
    if {$width > $channel_most} {
        error [format "channel of %.3f um exceeds %.1f um" $width $channel_most]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The tallest of four needs sets the height: both partition rows with the
# south and north margins; the west arm (west margin, three columns and the
# gap for u_part5's merge stage) under the notch's west edge; the south row
# and the merge strip under the notch's south edge; and all five columns.
set height_rows  [expr {$south_least + $part_height + $row_pitch + $north_margin}]
set height_arm   [expr {($west_least + 3 * $column_pitch) / ($box_aspect * $notch_x)}]
set height_strip [expr {($south_least + $part_height + $strip_least) / $notch_y}]
set height_east  [expr {($west_least + 4 * $column_pitch + $part_width + $east_least) / $box_aspect}]
set die_height [snap [tcl::mathfunc::max $height_rows $height_arm $height_strip $height_east] $outline_step]
set die_width  [expr {$box_aspect * $die_height}]
set notch_left   [expr {$notch_x * $die_width}]
set notch_bottom [expr {$notch_y * $die_height}]

# The west arm is pushed east until the gap beside u_part5 is one channel,
# so the notch's west edge lines up with column C3.
set column_x {}
set first_x [snap_down [expr {$notch_left - 3 * $column_pitch}] $column_step]
for {set column 0} {$column < 5} {incr column} {
    lappend column_x [expr {$first_x + $column * $column_pitch}]
}
set north_y [snap_down [expr {$die_height - $north_margin - $part_height}] $row_step]
set row_y   [list [expr {$north_y - $row_pitch}] $north_y]

set west_margin  $first_x
set south_margin [lindex $row_y 0]
set east_margin  [expr {$die_width - [lindex $column_x 4] - $part_width}]
set strip_height [expr {$notch_bottom - [lindex $row_y 0] - $part_height}]
set notch_gap    [expr {$notch_left - [lindex $column_x 2] - $part_width}]
foreach {figure value least} [list \
        "west margin" $west_margin $west_least \
        "south margin" $south_margin $south_least \
        "east margin" $east_margin $east_least \
        "merge strip" $strip_height $strip_least \
        "gap beside u_part5" $notch_gap [expr {$column_channel - 0.5 * $column_step}]] {
    if {$value < $least} {
        error [format "%s of %.2f um is under %.2f um" $figure $value $least]
    }
}

set margin $core_margin
set die_polygon [list \
    0 0  $die_width 0  $die_width $notch_bottom  $notch_left $notch_bottom \
    $notch_left $die_height  0 $die_height]
set core_polygon [list \
    $margin $margin \
    [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$notch_bottom - $margin}] \
    [expr {$notch_left - $margin}] [expr {$notch_bottom - $margin}] \
    [expr {$notch_left - $margin}] [expr {$die_height - $margin}] \
    $margin [expr {$die_height - $margin}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

puts [format "Floorplan: die %.2f x %.2f um, notch from x %.2f and y %.2f um" \
    $die_width $die_height $notch_left $notch_bottom]
puts [format "Floorplan: partition %.2f x %.2f um, column channel %.3f um, row channel %.3f um" \
    $part_width $part_height $column_channel $row_channel]
puts [format "Floorplan: margins west %.2f, south %.2f, east %.2f, north %.2f um; strip %.2f um; gap beside u_part5 %.2f um" \
    $west_margin $south_margin $east_margin [expr {$die_height - $north_y - $part_height}] $strip_height $notch_gap]

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------

dict for {name slot} $partition_slots {
    lassign $slot column row
    place_macro -macro_name $name \
        -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation $partition_orientation -exact
    [dict get $partitions $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channel crossings
# ----------------------------------------------------------------------------

# Where a column channel meets the row channel, its wires turn into the
# row channel's and the tracks are all taken. The routed top of R28 left
# its overflow and routing violations at those crossings with cells in
# them, so cells are kept out by soft blockages, which the buffers of
# later repairs may still use.
set row_bottom [expr {[lindex $row_y 0] + $part_height}]
set row_top    [lindex $row_y 1]
for {set column 0} {$column < 3} {incr column} {
    set x1 [expr {[lindex $column_x $column] + $part_width - $crossing_reach}]
    set x2 [expr {[lindex $column_x [expr {$column + 1}]] + $crossing_reach}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($row_bottom * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($row_top * $dbu)}]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------

# The floorplan already blocks the notch on every layer, since the global
# router's grid spans the bounding box. On metal and cut layers those
# blockages touch the die edge and so the spill pins on it: they are drawn
# again one spacing off the edge, and on the pin layer one wire and two
# spacings off, which the pin placer needs to find the pins free.
set notch_x1 [expr {round($notch_left * $dbu)}]
set notch_y1 [expr {round($notch_bottom * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$box xMin] < $notch_x1 || [$box yMin] < $notch_y1 || [$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set spacing [$layer getSpacing]
    if {[$layer getName] eq $pin_layer_notch} {
        set spacing [expr {2 * $spacing + [$layer getWidth]}]
    }
    set x2 [$box xMax]
    set y2 [$box yMax]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [expr {$notch_x1 + $spacing}] [expr {$notch_y1 + $spacing}] $x2 $y2
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Each pipe's updates and colors under its partition's column, the two
# pipes of a column side by side in pipe order
dict for {name slot} $partition_slots {
    lassign $slot column row
    regexp {(\d+)$} $name -> pipe
    set shared [llength [lsearch -all -index 0 [dict values $partition_slots] $column]]
    set span   [expr {($part_width - 2 * $pin_corner_gap) / $shared}]
    set left   [expr {[lindex $column_x $column] + $pin_corner_gap + ($shared > 1 ? $row : 0) * $span}]
    set patterns [lmap pattern $pipe_ports {format $pattern $pipe}]
    set_io_pin_constraint -pin_names [port_names $patterns] \
        -region [format "bottom:%.3f-%.3f" $left [expr {$left + $span}]]
}

# Clock and reset at the C2 to C3 channel
set clock_left [expr {[lindex $column_x 2] + $part_width}]
set_io_pin_constraint -pin_names [port_names $clock_ports] \
    -region [format "bottom:%.3f-%.3f" $clock_left [lindex $column_x 3]]

set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*

# The spill pins sit on the notch's south edge, above C3 and C4, on every
# other M5 track. Valid and ready go in the middle of the data bits, where
# the output FIFO that they steer stands.
set spill_data    [port_names $spill_data_ports]
set spill_control [port_names $spill_control_ports]
set half [expr {[llength $spill_data] / 2}]
set spill_names [concat [lrange $spill_data 0 [expr {$half - 1}]] $spill_control [lrange $spill_data $half end]]
set notch_layer [[ord::get_db_tech] findLayer $pin_layer_notch]
set track_pitch [expr {[$notch_layer getPitchX] / double($dbu)}]
# The tracks that make_tracks draws, not the LEF's offset, which differs on M5
lassign [[$block findTrackGrid $notch_layer] getGridPatternX 0] track_origin
set track_offset [expr {$track_origin / double($dbu)}]
set spill_left  [expr {max($notch_left + $pin_corner_gap, [lindex $column_x 3])}]
set spill_right [expr {[lindex $column_x 4] + $part_width}]
set spill_step  [snap_down [expr {($spill_right - $spill_left) / [llength $spill_names]}] [expr {2 * $track_pitch}]]
set pin_width   [expr {[$notch_layer getWidth] / double($dbu)}]
set pin_length  [expr {2 * ceil([$notch_layer getArea] / double([$notch_layer getWidth]) / 2.0) / $dbu}]
set pin_y [expr {$notch_bottom - $pin_length / 2.0}]
set x [expr {[snap $spill_left $track_pitch] + $track_offset + $spill_step / 2.0}]
foreach name $spill_names {
    place_pin -pin_name $name -layer $pin_layer_notch -location [list $x $pin_y] \
        -pin_size [list $pin_width $pin_length]
    set x [expr {$x + $spill_step}]
}

place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_south -corner_avoidance $pin_corner_gap

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $partition_halo \
    -halo_width_y $partition_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/grid_top.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_insert.tcl

# ----------------------------------------------------------------------------
# Pipeline registers across the die
# ----------------------------------------------------------------------------

source [file dirname [info script]]/pipeline_top.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
