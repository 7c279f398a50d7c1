# ============================================================================
# scan_stitch.tcl
# Scan chains by location after global placement
# ============================================================================

set scan_db    [ord::get_db]
set scan_block [ord::get_db_block]
set scan_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc scan_center {inst dbu} {
    set box [$inst getBBox]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

proc scan_port_center {bterm dbu} {
    set box [$bterm getBBox]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# Boustrophedon through columns of about one flop pitch, away from the
# ports when outward is 1 and back towards them when it is 0.
proc scan_serpentine {points outward} {
    if {[llength $points] == 0} {
        return {}
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
    set pitch [expr {max(0.5, sqrt($area / [llength $points]))}]
    set keyed {}
    foreach point $points {
        lassign $point x y inst
        set column [expr {int(($x - $x0) / $pitch)}]
        if {!$outward} {
            set column [expr {-$column}]
        }
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lmap point [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $point 2}
}

# Driver cells that the stitching leaves without loads, back to the tie
proc scan_remove_dead {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
            odb::dbNet_destroy $net
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Buffers and inverters under a net that drive nothing, such as the enable
# and tie trees that timing-driven placement builds before the stitching;
# gives the loads that remain.
proc scan_prune {net} {
    set live 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![string match scan_enable_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([$output getBTermCount] == 0 && [scan_prune $output] == 0)} {
                odb::dbInst_destroy $inst
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                continue
            }
        }
        incr live
    }
    return $live
}

# ----------------------------------------------------------------------------
# Scan flops by clock root
# ----------------------------------------------------------------------------

# Flops of one clock tree share chains, so that no shift path runs between
# the core and the APB tree.
set scan_groups [dict create]
set scan_falling [dict create]
foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    set root [[$inst findITerm CLK] getNet]
    set seen 0
    while {$root ne "NULL" && [set driver [$root getFirstDriverInst]] ne "NULL" && [incr seen] < 64} {
        if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set input "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set root $input
    }
    set key [expr {$root eq "NULL" ? "unclocked" : [$root getName]}]
    dict lappend scan_groups $key [list {*}[scan_center $inst $scan_dbu] $inst]
    if {[string match SDFL* $master]} {
        dict set scan_falling $inst 1
    }
}
set scan_flops [tcl::mathop::+ 0 {*}[lmap group [dict values $scan_groups] {llength $group}]]
if {[dict exists $scan_groups unclocked]} {
    error "scan: [llength [dict get $scan_groups unclocked]] scan flops have no clock"
}

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------

# A level's own chains take the scan ports that reach no partition pin,
# through the buffers that placement may have added, and chain i runs from
# scan_in[i] to scan_out[i].
proc scan_reaches_block {net} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isBlock]} {
                return 1
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {([$other isInputSignal] || [$other isOutputSignal]) && $other ne $iterm} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return 0
}

set scan_ports {}
foreach bterm [$scan_block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set out_bterm [$scan_block findBTerm "scan_out\[$index\]"]
    if {$out_bterm eq "NULL"} {
        continue
    }
    if {![scan_reaches_block [$bterm getNet]] && ![scan_reaches_block [$out_bterm getNet]]} {
        lappend scan_ports [list $index $bterm $out_bterm [lindex [scan_port_center $bterm $scan_dbu] 1]]
    }
}
set scan_chains [llength $scan_ports]
if {$scan_chains == 0} {
    error "scan: no free scan_in and scan_out pair for the $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Chain count per clock root
# ----------------------------------------------------------------------------

set scan_chain_limit 1000
set scan_chain_spare 0.10

if {[dict size $scan_groups] > $scan_chains} {
    error "scan: [dict size $scan_groups] clock roots and only $scan_chains chains"
}
set scan_shares [dict create]
set given 0
dict for {key group} $scan_groups {
    set share [expr {max(1, int(double([llength $group]) * $scan_chains / $scan_flops))}]
    dict set scan_shares $key $share
    incr given $share
}
while {$given < $scan_chains} {
    set worst ""
    dict for {key group} $scan_groups {
        set length [expr {double([llength $group]) / [dict get $scan_shares $key]}]
        if {$worst eq "" || $length > $worst_length} {
            set worst $key
            set worst_length $length
        }
    }
    dict incr scan_shares $worst
    incr given
}

set scan_longest 0
dict for {key group} $scan_groups {
    set length [expr {int(ceil(double([llength $group]) / [dict get $scan_shares $key]))}]
    set scan_longest [expr {max($scan_longest, $length)}]
}
if {$scan_longest > $scan_chain_limit} {
    set needed 0
    dict for {key group} $scan_groups {
        incr needed [expr {int(ceil([llength $group] / ((1.0 - $scan_chain_spare) * $scan_chain_limit)))}]
    }
    error "scan: $scan_flops flops in $scan_chains chains make chains of $scan_longest, over\
           $scan_chain_limit; the level needs $needed scan port pairs for [expr {int(100 * $scan_chain_spare)}] % spare"
}
if {$scan_longest > (1.0 - $scan_chain_spare) * $scan_chain_limit} {
    puts "Scan: warning, chains of $scan_longest leave less than [expr {int(100 * $scan_chain_spare)}] % spare"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each chain takes a band of rows, runs away from the ports along its lower
# half and back along its upper half, so both ends stay near the pins.
set port_x 0.0
foreach port $scan_ports {
    set port_x [expr {$port_x + [lindex [scan_port_center [lindex $port 1] $scan_dbu] 0]}]
}
set port_x [expr {$port_x / $scan_chains}]
set core [$scan_block getCoreArea]
set outward [expr {$port_x < [$core xCenter] / double($scan_dbu)}]

# First stages of the two-flop synchronizers may sit inside a chain but never
# at its end, where the scan output would become a second load.
set scan_sync_first {*sync.capture*}

set scan_orders {}
dict for {key group} $scan_groups {
    set group [lsort -real -index 1 $group]
    set bands [dict get $scan_shares $key]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * [llength $group] / $bands}]
        set last  [expr {($band + 1) * [llength $group] / $bands - 1}]
        set members [lrange $group $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat \
            [scan_serpentine [lrange $members 0 [expr {$half - 1}]] $outward] \
            [scan_serpentine [lrange $members $half end] [expr {!$outward}]]]

        # Falling-edge flops lead, so that no bit passes two flops in a cycle
        set falling {}
        set rising  {}
        foreach inst $order {
            if {[dict exists $scan_falling $inst]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        set order [concat $falling $rising]

        for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
            if {![string match $scan_sync_first [[lindex $order $end] getName]]} {
                break
            }
        }
        if {$end < 0} {
            error "scan: a chain holds nothing but synchronizer first stages"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        set middle [lindex $members [expr {[llength $members] / 2}] 1]
        lappend scan_orders [list $middle $order]
    }
}

# Bands and ports are matched from south to north
set scan_orders [lsort -real -index 0 $scan_orders]
set scan_ports  [lsort -real -index 3 $scan_ports]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Every flop's QN feeds the next SI, so a chain of n flops inverts n times.
set buffer_master [$scan_db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $chain_file "# chain position instance"
set scan_wire 0.0
set scan_enables {}
foreach port $scan_ports entry $scan_orders {
    lassign $port index in_bterm out_bterm
    set order [lindex $entry 1]

    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $scan_block "scan_in\[$index\]"]
        $in_bterm connect $net
    }
    set previous [scan_port_center $in_bterm $scan_dbu]
    set wire 0.0
    set position 0
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        lappend scan_enables [$flop findITerm SE]

        set here [scan_center $flop $scan_dbu]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here

        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $scan_block "scan_chain_${index}_$position"]
            [$flop findITerm QN] connect $net
        }
        puts $chain_file "$index $position [$flop getName]"
        incr position
    }

    # The tie and buffer that hold the RTL's scan output low are removed, and
    # a buffer next to the last flop drives the port.
    set out_net [$out_bterm getNet]
    if {$out_net ne "NULL"} {
        $out_bterm disconnect
        scan_remove_dead $out_net
    }
    set out_net [odb::dbNet_create $scan_block "scan_out\[$index\]"]
    $out_bterm connect $out_net
    set buffer [odb::dbInst_create $scan_block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    set here [scan_port_center $out_bterm $scan_dbu]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set scan_wire [expr {$scan_wire + $wire}]
    set synchronizers [llength [lsearch -all -glob [lmap flop $order {$flop getName}] $scan_sync_first]]
    puts [format "Scan: chain %3d  %-14s %5d flops  %2d synchronizer first stages  %7.0f um" \
        $index scan_in\[$index\] [llength $order] $synchronizers $wire]
}
close $chain_file

set scan_tie_net [$scan_block findNet scan_tie_low]
if {$scan_tie_net ne "NULL"} {
    set tied [scan_prune $scan_tie_net]
    if {$tied > 0} {
        error "scan: $tied scan inputs are still tied"
    }
    scan_remove_dead $scan_tie_net
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Leaves of 32 flops in chain order, so each leaf serves neighbours, and
# branches of 16 leaves under the port.
proc scan_buffer {block master name iterms dbu} {
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [scan_center [$iterm getInst] $dbu] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $iterm disconnect
        $iterm connect $net
    }
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [expr {round($x / [llength $iterms] * $dbu - $width / 2.0)}] \
                        [expr {round($y / [llength $iterms] * $dbu - $height / 2.0)}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

set scan_leaf_size   32
set scan_branch_size 16
set leaf_master   [$scan_db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$scan_db findMaster BUFx8_ASAP7_75t_R]
set scan_enable_net [[$scan_block findBTerm scan_en] getNet]

set leaves {}
for {set first 0} {$first < [llength $scan_enables]} {incr first $scan_leaf_size} {
    set loads [lrange $scan_enables $first [expr {$first + $scan_leaf_size - 1}]]
    lappend leaves [scan_buffer $scan_block $leaf_master scan_enable_leaf_[llength $leaves] $loads $scan_dbu]
}
set branches 0
for {set first 0} {$first < [llength $leaves]} {incr first $scan_branch_size} {
    set loads [lrange $leaves $first [expr {$first + $scan_branch_size - 1}]]
    set input [scan_buffer $scan_block $branch_master scan_enable_branch_$branches $loads $scan_dbu]
    $input connect $scan_enable_net
    incr branches
}

set scan_insts [llength [$scan_block getInsts]]
scan_prune $scan_enable_net
puts "Scan: [expr {$scan_insts - [llength [$scan_block getInsts]]}] buffers and inverters of the former enable net removed"

puts [format "Scan: %d flops in %d chains, longest %d of %d, %.0f um of chain wire" \
    $scan_flops $scan_chains \
    [tcl::mathfunc::max {*}[lmap entry $scan_orders {llength [lindex $entry 1]}]] \
    $scan_chain_limit $scan_wire]
puts "Scan: enable tree of [llength $leaves] leaves and $branches branches"
