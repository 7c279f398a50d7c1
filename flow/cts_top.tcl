# ============================================================================
# cts_top.tcl
# Top clock trees, partition balance and repair
# ============================================================================

set stage_input   place
set stage_repairs 1
source [file dirname [info script]]/top_stage.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Partition insertion delay
# ----------------------------------------------------------------------------

source [file dirname [info script]]/clock_balance_top.tcl

set partition_insertions {}
foreach corner $repair_corners {
    dict set partition_insertions $corner \
        [read_figure $view_dir/[format $partition_insertion_report $corner] insertion_mean_ps]
}
puts "Clock: partition insertion (ps) $partition_insertions"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Placement buffers every port but the clock inputs and the ports that case
# analysis holds constant in the functional mode (the reset inputs and the
# scan outputs behind test_mode). Each of those gets a buffer of its own.
set buffered [buffer_bare_ports]
detailed_placement
puts "Clock: [llength $buffered] ports buffered ([lrange $buffered 0 7] ...)"

# Later setup repair took the buffer of presetn, whose two reset
# synchronizer flops it drives, off again (R28), so these stay as placed.
set_dont_touch [get_cells port_buffer*]

# ----------------------------------------------------------------------------
# Clock multiplexer at the clock pin
# ----------------------------------------------------------------------------

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_pins [$inst findITerm $partition_clock_pin]
    }
}
set core_net [[lindex $partition_pins 0] getNet]
set clock_mux ""
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set clock_mux [$iterm getInst]
    }
}
if {$clock_mux eq ""} {
    error "no driver on the partitions' clock net [$core_net getName]"
}

# Moved next to core_clk, in the SLVT flavour
set port_box [[$block findBTerm $clock_root_port] getBBox]
set core_box [$block getCoreArea]
set mux_x [expr {[$port_box xCenter]}]
set mux_y [expr {max([$port_box yCenter], [$core_box yMin]) + round($clock_mux_offset * $dbu)}]
$clock_mux setLocation $mux_x $mux_y
$clock_mux setPlacementStatus PLACED
set mux_master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$clock_mux getMaster] getName] _$clock_mux_flavour]]
$clock_mux swapMaster $mux_master
detailed_placement
set mux_box [$clock_mux getBBox]
puts [format "Clock: multiplexer %s at %.2f %.2f" [$clock_mux getName] \
    [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]

# ----------------------------------------------------------------------------
# Trunk lines, taps and register groups
# ----------------------------------------------------------------------------

# Specification 12.5: each partition gets a trunk line from the multiplexer
# to a tap beside its clock pin. The tap drives the pin and the root of a
# group: the top registers nearer that pin than any other.
source [file dirname [info script]]/clock_trunk_top.tcl

set core_net [[output_iterm $clock_mux] getNet]
set groups [register_groups $core_net $partition_pins]
set mux_point [list [microns [$mux_box xCenter]] [microns [$mux_box yMax]]]
set group_roots {}
foreach iterm $partition_pins {
    set name  [pin_name $iterm]
    set route [trunk_route $mux_point $iterm]
    set loads [list $name]
    set sizes {}
    foreach {kind prefix} {group group_clock ports port_clock bridge bridge_clock} {
        set pins [dict get $groups $name $kind]
        lappend sizes [llength $pins]
        if {![llength $pins]} {
            continue
        }
        set root [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pins] \
            -location [lindex $route end] -buffer_name ${prefix}_root -net_name $prefix]
        set root [$block findInst [get_full_name $root]]
        lappend group_roots $root
        lappend loads [pin_name [input_iterm $root]]
    }
    lassign [build_trunk_line $route $loads] tap repeaters length
    puts [format "Clock: %s trunk line %.1f um, %d repeaters, tap %s, groups of %d, %d port and %d bridge registers" \
        $name $length $repeaters [$tap getName] {*}$sizes]
}
set stray [lmap iterm [$core_net getITerms] {
    if {![$iterm isInputSignal] || [string match clock_t* [[$iterm getInst] getName]]} continue
    pin_name $iterm
}]
if {[llength $stray]} {
    error "loads left on the multiplexer's net beside the trunk lines: [lrange $stray 0 4]"
}

# The multiplexer drives the lines' first repeaters through one buffer
# beside it: driving all eight, it took 44 to 60 ps at SS.
insert_buffer -buffer_cell $clock_buffer -net [$core_net getName] -location $mux_point \
    -buffer_name clock_trunk_root -net_name clock_trunk_root
detailed_placement

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# The stock builder makes a tree under each group root, and on the clock
# ports' wires to the multiplexers. Built from the clock sources instead,
# the scan clock's tree delays one multiplexer input by nanoseconds to
# balance the core tree against the APB tree, which share no path. The
# trunk lines are left out of the list, so they are not buffered again.
set tree_nets [lmap root $group_roots {[[output_iterm $root] getNet] getName}]
foreach port $tree_ports {
    set net [[$block findBTerm $port] getNet]
    lappend tree_nets [$net getName]
    set first [[lindex [$net getITerms] 0] getInst]
    if {[llength [$net getITerms]] == 1 && [string match port_buffer* [$first getName]]} {
        set net [[output_iterm $first] getNet]
        lappend tree_nets [$net getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $clock_mux} {
            lappend tree_nets [[[output_iterm [$iterm getInst]] getNet] getName]
        }
    }
}
set tree_nets [lsort -unique $tree_nets]
puts "Clock: trees on [join $tree_nets {, }]"

estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets  $tree_nets \
    -root_buf  $clock_buffer \
    -buf_list  $clock_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew \
    -sink_clustering_enable \
    -sink_clustering_size $local_cluster_size \
    -sink_clustering_max_diameter $local_cluster_diameter \
    -no_insertion_delay
report_cts -out_file $out_dir/cts_tree.txt

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tap and APB balance
# ----------------------------------------------------------------------------

find_balance_objects
for {set round 0} {$round < $pad_rounds_most} {incr round} {
    estimate_parasitics -placement
    lassign [trim_taps] nets changed
    puts "Clock: tap balance round $round, $changed pads changed"
    if {$changed == 0} {
        break
    }
    detailed_placement
}
balance_apb {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
write_balance $out_dir/cts_balance.txt

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival once the tree
# stands, so every mode's constraints are read again.
read_modes $sdc_files
set_propagated_clock [all_clocks]
read_partition_budgets
estimate_parasitics -placement

report_clock_skew > $out_dir/cts_skew_before_repair.txt
puts "Clock: before repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

with_free_ports {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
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
with_free_ports {report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_electrical.txt}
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
