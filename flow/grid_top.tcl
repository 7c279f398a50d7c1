# ============================================================================
# grid_top.tcl
# Top power grid, rails to the M9 bump mesh
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid and mesh
# ----------------------------------------------------------------------------

# M5 and M6 straps stop at the partitions, whose own straps fill those
# layers; M7 crosses them and lands on their M6 supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $mesh_m8 M9 $mesh_m9] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# Vias only, from the core grid's M7 straps down to each partition's M6
# supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ctr_part} \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# VDD bumps on a square array from the die's south-west corner, VSS bumps
# shifted by half a pitch in x. Each bump inside the die feeds the M9
# straps of its net that run under its pad, at the pad's centre row and
# its two edges.
set bump_file [open $out_dir/power_sources.toml w]
puts $bump_file [join {
    "# ----------------------------------------------------------------------------"
    "# ctr_top.power.toml"
    "# Bump feed points of the top, generated"
    "# ----------------------------------------------------------------------------"
    ""
    "# Written by flow/grid_top.tcl with the top's floorplan, whose copy in"
    "# signoff/ is compared with it by make check-power-sources."
    ""
    "\[power\]"} "\n"]
set top_layer [[ord::get_db_tech] findLayer M9]
foreach {net_name shift} {VDD 0.0 VSS 0.5} {
    set net [$block findNet $net_name]
    set strap_boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $top_layer && ![$box isVia]} {
                lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points {}
    for {set y [expr {$bump_pitch / 2.0}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {($shift + 0.5) * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
            if {$x + $bump_pad / 2.0 > $notch_left && $y + $bump_pad / 2.0 > $notch_bottom} {
                continue
            }
            if {$x + $bump_pad / 2.0 > $die_width || $y + $bump_pad / 2.0 > $die_height} {
                continue
            }
            foreach strap $strap_boxes {
                lassign $strap x1 y1 x2 y2
                set center [expr {($x1 + $x2) / 2.0 / $dbu}]
                if {abs($center - $x) > $bump_pad / 2.0} {
                    continue
                }
                foreach offset [list [expr {-$bump_pad / 2.0}] 0.0 [expr {$bump_pad / 2.0}]] {
                    set point_y [expr {$y + $offset}]
                    if {$point_y * $dbu >= $y1 && $point_y * $dbu <= $y2} {
                        lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
                    }
                }
            }
        }
    }
    puts $bump_file "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
    puts "Floorplan: [llength $points] feed points on $net_name"
}
close $bump_file
