# ============================================================================
# pin_figures.tcl
# Outline and pin positions of a routed level
# ============================================================================

# Env: PIN_DB (a final .odb); prints one line per figure
read_db $::env(PIN_DB)

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
lassign $die_box die_left die_bottom die_right die_top

set points [lmap point [[$block getDieAreaPolygon] getPoints] {lmap value $point {um $value}}]
set area 0.0
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set area [expr {$area + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]}]
}

puts [format "outline: %s die %.2f x %.2f um, area inside the outline %.1f um2" $design \
          [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] [expr {abs($area) / 2.0}]]
puts [format "outline: %s polygon %s" $design [join [lmap point $points {format "(%.2f %.2f)" {*}$point}]]]
puts [format "outline: %s core %.2f x %.2f um, inset %.2f um" $design \
          [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]] \
          [um [expr {[$core xMin] - [$die xMin]}]]]

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

set groups(ctr_part) {
    updates_colors {upd_* color_*}
    clock_reset    {clk rst_n}
    spill          {spill_*}
    ring           {ring_in_* ring_out_*}
    bist           {bist_mode bist_start bist_done}
    scan_in        {scan_in*}
    scan_out       {scan_out*}
    test           {test_mode scan_en}
}

set groups(ctr_top) {
    pipe0          {upd0_* color0_*}
    pipe1          {upd1_* color1_*}
    pipe2          {upd2_* color2_*}
    pipe3          {upd3_* color3_*}
    pipe4          {upd4_* color4_*}
    pipe5          {upd5_* color5_*}
    pipe6          {upd6_* color6_*}
    pipe7          {upd7_* color7_*}
    clock_reset    {core_clk core_rst_n}
    spill          {spill_*}
    spill_handshake {spill_tready spill_tvalid}
    bist_req       {bist_req}
    test_clocks    {pclk scan_clk test_mode}
    apb            {apb_* presetn bist_ack}
    scan_en        {scan_en}
    scan_ports     {scan_in* scan_out*}
}

# Edge of a pin box: the die edge that it touches, or "inside" for the
# notch edges of an L-shaped die
proc edge_of {box} {
    lassign $box left bottom right top
    set tolerance 0.01
    if {abs($bottom - $::die_bottom) < $tolerance} { return south }
    if {abs($top - $::die_top) < $tolerance}       { return north }
    if {abs($left - $::die_left) < $tolerance}     { return west }
    if {abs($right - $::die_right) < $tolerance}   { return east }
    return inside
}

set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        puts [format "supply: %s %s on %s, %d shapes" $design [$bterm getName] \
                  [join [lsort -unique $layers] ,] [llength $layers]]
        continue
    }
    incr signal_pins
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set shape [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set pins([$bterm getName]) [list [edge_of $shape] [[$box getTechLayer] getName] \
                                    [expr {([lindex $shape 0] + [lindex $shape 2]) / 2.0}] \
                                    [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0}]]
}
puts [format "pins: %s %d signal pins" $design $signal_pins]

foreach {group patterns} $groups($design) {
    set members {}
    foreach pattern $patterns {
        lappend members {*}[array names pins $pattern]
    }
    set members [lsort -unique $members]
    if {[llength $members] == 0} {
        puts stderr "pin_figures: group $group of $design matches no pin"
        exit 1
    }
    set edges {}
    set layers {}
    set along {}
    set across {}
    foreach name $members {
        lassign $pins($name) edge layer x y
        lappend edges $edge
        lappend layers $layer
        if {$edge in {west east}} {
            lappend along $y
            lappend across $x
        } else {
            lappend along $x
            lappend across $y
        }
    }
    set along [lsort -real $along]
    set steps [lmap low [lrange $along 0 end-1] high [lrange $along 1 end] {expr {$high - $low}}]
    set spacing [expr {[llength $steps] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]] : "-"}]
    puts [format "group: %-15s %4d pins  edge %-12s layer %-6s along %.2f to %.2f  across %.2f to %.2f  spacing %s" \
              $group [llength $members] [join [lsort -unique $edges] ,] [join [lsort -unique $layers] ,] \
              [lindex $along 0] [lindex $along end] \
              [tcl::mathfunc::min {*}$across] [tcl::mathfunc::max {*}$across] $spacing]
    if {[llength $members] <= 4} {
        foreach name $members {
            puts [format "pin:   %-15s %-16s %s %s %.2f %.2f" $group $name {*}$pins($name)]
        }
    }
}
