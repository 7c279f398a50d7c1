# ============================================================================
# pipeline_top.tcl
# Regions for the top's cross-die pipeline registers
# ============================================================================

# The ring's return from u_part7 to the head crosses the die in three
# register stages. Left free, the placer pulls all three next to the head and
# leaves one 500 um wire in a single cycle, so each stage is held to its
# place along the way: beside u_part7's ring pins, in the C2-C3 channel and in
# the C1-C2 channel. The regions are inclusive, so other cells may share them.

set pipeline_block [ord::get_db_block]
set pipeline_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc pipeline_box {instance} {
    global pipeline_block pipeline_dbu
    set box [[$pipeline_block findInst $instance] getBBox]
    return [list \
        [expr {[$box xMin] / double($pipeline_dbu)}] [expr {[$box yMin] / double($pipeline_dbu)}] \
        [expr {[$box xMax] / double($pipeline_dbu)}] [expr {[$box yMax] / double($pipeline_dbu)}]]
}

# Centre height of a partition's pins whose names start with a prefix
proc pipeline_pin_height {instance prefix} {
    global pipeline_block pipeline_dbu
    set sum 0.0
    set count 0
    foreach iterm [[$pipeline_block findInst $instance] getITerms] {
        if {[string first $prefix [[$iterm getMTerm] getName]] == 0} {
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / $pipeline_dbu}]
            incr count
        }
    }
    if {$count == 0} {
        error "pipeline: no $prefix pins on $instance"
    }
    return [expr {$sum / $count}]
}

proc pipeline_region {name prefixes box} {
    global pipeline_block pipeline_dbu
    set members {}
    foreach inst [$pipeline_block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                lappend members $inst
                break
            }
        }
    }
    if {[llength $members] == 0} {
        error "pipeline: no instance starts with $prefixes"
    }
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $pipeline_block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($x1 * $pipeline_dbu)}] [expr {round($y1 * $pipeline_dbu)}] \
        [expr {round($x2 * $pipeline_dbu)}] [expr {round($y2 * $pipeline_dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "Pipeline: %-12s %3d registers in %.1f %.1f %.1f %.1f" $name [llength $members] $x1 $y1 $x2 $y2]
}

# ----------------------------------------------------------------------------
# Ring return
# ----------------------------------------------------------------------------

lassign [pipeline_box u_part7] east_x1 east_y1 east_x2 east_y2
lassign [pipeline_box u_part6] c3_x1
lassign [pipeline_box u_part4] c2_x1 c2_y1 c2_x2
lassign [pipeline_box u_part2] c1_x1 c1_y1 c1_x2
set ring_y [pipeline_pin_height u_part7 ring_out_]

pipeline_region ring_return_east {ring_return[0] ring_return_valid[0]} \
    [list [expr {$east_x2 + 1.0}] [expr {$ring_y - 20.0}] [expr {$east_x2 + 31.0}] [expr {$ring_y + 20.0}]]
pipeline_region ring_return_c2 {ring_return[1] ring_return_valid[1]} \
    [list $c2_x2 [expr {$ring_y - 30.0}] $c3_x1 [expr {$ring_y + 30.0}]]
pipeline_region ring_return_c1 {ring_return[2] ring_return_valid[2]} \
    [list $c1_x2 [expr {$ring_y - 30.0}] $c2_x1 [expr {$ring_y + 30.0}]]
