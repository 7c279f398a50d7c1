# ============================================================================
# cts.tcl
# Clock tree and timing repair in every mode
# ============================================================================

set design $::env(FLOW_DESIGN)
source [file dirname [info script]]/settings/$design.tcl
if {[file exists [file dirname [info script]]/settings/${design}_backend.tcl]} {
    source [file dirname [info script]]/settings/${design}_backend.tcl
}
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}
source [file dirname [info script]]/scenes.tcl

set out_dir $::env(FLOW_OUT)
set sdc_files [concat $::env(FLOW_SDC) [expr {[info exists ::env(FLOW_SDC_MODES)] ? $::env(FLOW_SDC_MODES) : ""}]]

read_db $out_dir/place.odb
read_modes $sdc_files
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $backend_dont_use
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    source $::env(FLOW_TOOL_SETTINGS)
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers, so their clock pins wait outside it.
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
        if {$net ne "NULL" && $net ni $clock_nets} {
            lappend clock_nets $net
        }
    }
}

set macro_clocks {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in $macro_clock_pins} {
            dict lappend macro_clocks [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "Clock: [dict size $macro_clocks] macros off the tree"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf  $clock_buffer \
    -buf_list  $clock_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew
report_cts -out_file $out_dir/cts_tree.txt

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------

# Leaves are tree buffers whose output drives register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set drives_registers 0
    foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
            set drives_registers 1
            break
        }
    }
    if {$drives_registers} {
        set box [$inst getBBox]
        lappend leaves [list [$box xCenter] [$box yCenter] [[$input getNet] getName]]
    }
}
puts "Clock: [llength $leaves] register leaves"

# Each macro's pins join a net of the nearest leaf's branch, then get a
# buffer of the leaf's kind right at the pins. Level 1 is the leaf's input
# net, level 2 the net one buffer further up.
set macro_groups {}
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set iterms [lmap pin $pins {$inst findITerm [lindex $pin 0]}]
    set box [[lindex $iterms 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y parent
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $parent
        }
    }
    set parent [$block findNet $best]
    set branch ""
    for {set level 1} {$level < $macro_clock_level} {incr level} {
        set driver ""
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $clock_buffer} {
            break
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set parent [$iterm getNet]
            }
        }
        set branch [$driver getName]
    }
    foreach iterm $iterms {
        $iterm connect $parent
    }
    set load_pins [lmap pin $pins {get_pins "$name/[lindex $pin 0]"}]
    # Outside the macro, one row to the pin side
    set orient [$inst getOrient]
    set step [expr {($orient eq "MY" ? 1 : -1) * 2.0}]
    set location [list [expr {$x / double($dbu) + $step}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins $load_pins -location $location \
        -buffer_name macro_clkbuf -net_name macro_clknet]
    if {$branch ne ""} {
        dict lappend macro_groups $branch [get_pins [get_full_name $buffer]/A]
    }
}
puts "Clock: [dict size $macro_clocks] macros on register leaves"

# Above level 1 the macro buffers of a branch share one buffer beside the
# branch's own, so that their wires load neither the parent net nor the
# registers below it. Hung straight on a four-level tree's trunk, the 24
# macro buffers and their wires held the registers 55 ps later at SS and
# spread them over 46 ps (R45 to R50, R53).
dict for {branch inputs} $macro_groups {
    set box [[$block findInst $branch] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + 0.27}]]
    insert_buffer -buffer_cell $clock_buffer -load_pins $inputs -location $location \
        -buffer_name macro_clkgroup -net_name macro_clkgroup_net
}
puts "Clock: [dict size $macro_groups] macro groups beside their branch buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival once the tree
# stands, so every mode's constraints are read again.
set ::clock_tree_built 1
read_modes $sdc_files
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $out_dir/cts_skew_before_repair.txt
puts "Clock: before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -format end  > $out_dir/cts_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format end  > $out_dir/cts_hold_ends.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $out_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_electrical.txt
report_design_area
report_worst_slack -max
report_worst_slack -min

check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/cts_check_setup.txt
set channel [open $out_dir/cts_check_setup.txt]
set warnings [llength [lsearch -all -regexp [split [read $channel] "\n"] {\S}]]
close $channel
write_stage_figures $out_dir/cts_figures.txt [list check_setup_lines $warnings]

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
