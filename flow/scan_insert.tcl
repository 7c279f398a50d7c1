# ============================================================================
# scan_insert.tcl
# Scan flop swap after the floorplan
# ============================================================================

set scan_db    [ord::get_db]
set scan_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Each flop keeps its edge, drive and threshold voltage. DFFHQx4 and DFFLQx4
# have Q and no twin, so synthesis must leave them out.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# No scan flop has an asynchronous set or clear, so the reset synchronizers
# keep their flops and stay out of the chains.
set scan_unswapped {DFFASRHQNx1}

# ----------------------------------------------------------------------------
# Scan enable and a constant scan input
# ----------------------------------------------------------------------------

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan: the level has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $scan_block scan_en]
    $scan_enable_port connect $scan_enable_net
}

# Every scan input waits on one tie cell, which the stitching removes
set scan_tie     [odb::dbInst_create $scan_block [$scan_db findMaster TIELOx1_ASAP7_75t_R] scan_tie]
set scan_tie_net [odb::dbNet_create $scan_block scan_tie_low]
[$scan_tie findITerm L] connect $scan_tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_swapped   [dict create]
set scan_left      [dict create]
foreach flop [$scan_block getInsts] {
    set master [[$flop getMaster] getName]
    if {![regexp {^(DFF\w+|SDF\w+|DHL\w+|DLL\w+)_(ASAP7_75t_\w+)$} $master -> kind flavor]} {
        continue
    }
    if {$kind in $scan_unswapped} {
        dict incr scan_left $master
        continue
    }
    if {![dict exists $scan_twins $kind]} {
        error "scan: [$flop getName] is a $master, which has no scan twin"
    }
    set twin [$scan_db findMaster [dict get $scan_twins $kind]_$flavor]
    if {$twin eq "NULL"} {
        error "scan: no [dict get $scan_twins $kind]_$flavor in the libraries"
    }

    # The masters differ in pins, so the flop is made anew under its own name
    set name [$flop getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    set dont_touch [$flop isDoNotTouch]
    odb::dbInst_destroy $flop

    set flop [odb::dbInst_create $scan_block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable_net
    [$flop findITerm SI] connect $scan_tie_net
    $flop setDoNotTouch $dont_touch
    dict incr scan_swapped "$master -> [$twin getName]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set scan_total 0
dict for {swap count} [lsort -stride 2 -index 0 $scan_swapped] {
    puts [format "Scan: %6d  %s" $count $swap]
    incr scan_total $count
}
dict for {master count} $scan_left {
    puts [format "Scan: %6d  %s left as it is (asynchronous clear)" $count $master]
}
puts "Scan: $scan_total flops swapped, [tcl::mathop::+ 0 {*}[dict values $scan_left]] left out"
