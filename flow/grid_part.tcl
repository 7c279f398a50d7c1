# ============================================================================
# grid_part.tcl
# Partition power grid, rails to M6 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M5 straps run upright across every macro's horizontal M4 supply pins, and
# M6 carries the partition's supply pins for the top's M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
lassign $strap_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

# ----------------------------------------------------------------------------
# Straps at the macro row ends
# ----------------------------------------------------------------------------

# Rows cut by a macro's halo can end up to a strap pitch past their last
# M2 to M5 via stack, and the macros' clock buffers sit at those ends. A
# regular pair that only overlaps a row end gets no vias there. Where no
# pair lies within rail_end_reach of a row end, the end gets an M5 pair of
# its own, rail_end_margin inside the rows and clear of the regular pair
# before it, since pdngen drops a strap at the bare wide-metal spacing.
set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pair_width [expr {2 * $width + $spacing}]
set first_pair [expr {$core_left + $offset - $width / 2.0}]

# Halos beside the macros' sides, where signals drop onto the M4 pins, are
# kept free of the new pairs, and so is the band inside a macro's side up
# to its M4 obstruction. A pair there puts its M4 via pads within 40 nm of
# the routed pin ends, which the router misses because the macro's supply
# pins already lie that close to its signal pins. A pair may cross the rest
# of a macro.
set halo_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set left  [expr {[$box xMin] / double($dbu)}]
        set right [expr {[$box xMax] / double($dbu)}]
        lappend halo_spans [list [expr {$left - $macro_row_halo}] [expr {$left + $macro_pin_band}]]
        lappend halo_spans [list [expr {$right - $macro_pin_band}] [expr {$right + $macro_row_halo}]]
    }
}

# Row ends inside the core, with the side the rows lie on
set row_ends {}
foreach row [$block getRows] {
    set box   [$row getBBox]
    set left  [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$left > $core_left} {
        dict incr row_ends [format "%.3f 1" $left]
    }
    if {$right < $core_right} {
        dict incr row_ends [format "%.3f -1" $right]
    }
}

# Ends with the most rows first
set end_pairs {}
foreach {end rows} [lsort -stride 2 -index 1 -integer -decreasing $row_ends] {
    lassign $end x side
    if {$side > 0} {
        set index    [expr {int(ceil(($x + $rail_end_margin - $first_pair) / $pitch))}]
        set distance [expr {$first_pair + $index * $pitch - $x}]
        set start    [expr {max($x, $first_pair + ($index - 1) * $pitch + $pair_width) + $rail_end_margin}]
    } else {
        set index    [expr {int(floor(($x - $rail_end_margin - $first_pair - $pair_width) / $pitch))}]
        set distance [expr {$x - $first_pair - $index * $pitch - $pair_width}]
        set start    [expr {min($x, $first_pair + ($index + 1) * $pitch) - $rail_end_margin - $pair_width}]
    }
    set clear [expr {$distance > $rail_end_reach}]
    foreach span $halo_spans {
        if {$start < [lindex $span 1] && $start + $pair_width > [lindex $span 0]} {
            set clear 0
        }
    }
    foreach pair $end_pairs {
        if {abs($pair - $start) < $rail_end_reach} {
            set clear 0
        }
    }
    if {!$clear} {
        continue
    }
    puts [format "Grid: %d rows end at %.3f, %.2f um from a strap pair, new pair at %.3f" $rows $x $distance $start]
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$start + $width / 2.0 - $core_left}] -number_of_straps 1
    lappend end_pairs $start
}
puts "Grid: [llength $end_pairs] strap pairs at macro row ends"

# ----------------------------------------------------------------------------
# Supply pins and vias
# ----------------------------------------------------------------------------

lassign $strap_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21} \
    -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
