# ============================================================================
# top_stage.tcl
# Settings, views and database of a top stage
# ============================================================================

# The stage names its input database in stage_input, and sets stage_repairs
# to 1 where it resizes or buffers cells, stage_port_allowances to 1 where
# it repairs the routed layout with the ports' allowances,
# stage_extracted_constraints to 1 where it reads the constraints itself,
# once the layout is extracted (read_stage_constraints), and
# stage_hold_budgets to 1 where it holds the partition outputs' hold times.
set design $::env(FLOW_DESIGN)
source [file dirname [info script]]/settings/$design.tcl
source [file dirname [info script]]/settings/${design}_backend.tcl
if {[info exists ::env(FLOW_OVERRIDES)]} {
    source $::env(FLOW_OVERRIDES)
}
source [file dirname [info script]]/scenes.tcl

set out_dir  $::env(FLOW_OUT)
set view_dir $::env(FLOW_VIEWS)
set sdc_files [concat $::env(FLOW_SDC) [expr {[info exists ::env(FLOW_SDC_MODES)] ? $::env(FLOW_SDC_MODES) : ""}]]

# Partition views, one file a corner
foreach corner $repair_corners {
    set view $view_dir/[format $partition_view $corner]
    read_liberty -corner $corner $view
    dict lappend corner_libs $corner $view
}

# Clocks are ideal until the top's tree is built
read_db $out_dir/$stage_input.odb
if {$stage_input ne "place"} {
    set ::clock_tree_built 1
}
# The routed repair times the input ports with the flow's allowances for
# flat timing, which the constraints read (see the top's functional
# constraints); the other stages, sign-off and the views time them without
if {[info exists stage_port_allowances] && $stage_port_allowances} {
    set ::port_flow_margin      $port_setup_allowance
    set ::port_flow_hold_margin $port_hold_allowance
}

# Partition pins held to their class budgets in every mode, once the tree
# stands and only where the stage repairs (flow/partition_budgets.tcl); the
# scan pins only in shift mode, the one mode in which the scan flops take
# their scan inputs
source [file dirname [info script]]/partition_budgets.tcl
proc read_partition_budgets {} {
    global sdc_files view_dir partition_insertion_report repair_corners
    set insertions {}
    foreach corner $repair_corners {
        set path $view_dir/[format $partition_insertion_report $corner]
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {![regexp -line {^insertion_mean_ps\s+(-?[0-9.]+)\s*$} $text -> value]} {
            error "no insertion_mean_ps in $path"
        }
        dict set insertions $corner $value
    }
    foreach sdc $sdc_files {
        regexp {_([a-z]+)\.sdc$} [file tail $sdc] -> mode
        set skipped [expr {$mode eq "shift" ? {} : {scan_in[*] scan_out[*]}}]
        set_mode $mode
        set pins [hold_partition_budgets [file dirname $sdc]/ctr_part_$mode.sdc $insertions $skipped \
            {{input max} {input min} {output max}}]
        puts "Budgets: $pins partition pin budgets held in mode $mode"
    }

    # A partition output's hold time counts from the fast corner's
    # insertion, which one input delay for both corners would also put on
    # the slow corner's check, 89 ps too early. Each mode therefore has a
    # twin with the fast corner alone, whose only change is that hold time.
    # Only the routed repair reads them: on the tree stage's estimated
    # clocks they drew 4,329 hold buffers, against 1,503 without (R56).
    global corner_libs stage_hold_budgets
    if {![info exists stage_hold_budgets] || !$stage_hold_budgets} {
        set_mode $::first_mode
        return
    }
    foreach sdc $sdc_files {
        regexp {_([a-z]+)\.sdc$} [file tail $sdc] -> mode
        set skipped [expr {$mode eq "shift" ? {} : {scan_in[*] scan_out[*]}}]
        set twin ${mode}_hold_budget
        set scenes [lmap scene [sta::scenes] {$scene name}]
        set_mode $twin
        if {"${twin}_FF" ni $scenes} {
            define_scene ${twin}_FF -mode $twin -liberty [dict get $corner_libs FF]
        }
        read_sdc -mode $twin $sdc
        set_propagated_clock [all_clocks]
        set pins [hold_partition_budgets [file dirname $sdc]/ctr_part_$mode.sdc $insertions $skipped {{output min}}]
        puts "Budgets: $pins partition output hold times held in mode $twin"
    }
    set_mode $::first_mode
}

# Constraints of every mode, and the partition budgets where the stage
# repairs
proc read_stage_constraints {} {
    global sdc_files stage_input stage_repairs
    read_modes $sdc_files
    if {$stage_input ne "place"} {
        set_propagated_clock [all_clocks]
    }
    if {$stage_input ne "place" && $stage_repairs} {
        read_partition_budgets
    }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose from the arrivals as they stand when read.
# On a routed layout without parasitics that was a register 7 ps early at
# SS, and the routed stages read the input ports 5.6 ps better than
# sign-off (R52). Those stages therefore read the constraints after their
# first extraction.
if {[info exists stage_extracted_constraints] && $stage_extracted_constraints} {
    define_mode_scenes $sdc_files
} else {
    read_stage_constraints
}

# Parasitics, with the power mesh layers' own values
source $platform_dir/setRC.tcl
dict for {layer rc} $mesh_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}

# Repair settings
if {$stage_repairs} {
    set_wire_rc -clock -layer $clock_layer
    set_dont_use $backend_dont_use
    if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
        source $::env(FLOW_TOOL_SETTINGS)
    }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# A port is buffered where its net reaches one buffer or inverter alone
proc port_buffered {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return 0
    }
    set master [[lindex $iterms 0] getInst]
    regexp {^(BUF|INV)} [[$master getMaster] getName]
}

# Each port that is not gets a buffer of its own beside its pin, a clock
# buffer on a clock port
proc buffer_bare_ports {} {
    global clock_root_port apb_clock_port tree_ports clock_buffer port_buffer
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set clock_ports [concat $clock_root_port $apb_clock_port $tree_ports]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [port_buffered $net]} {
            continue
        }
        set name [$bterm getName]
        set cell [expr {$name in $clock_ports ? $clock_buffer : $port_buffer}]
        set box [$bterm getBBox]
        set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
            -buffer_name port_buffer -net_name port_net
        lappend buffered $name
    }
    return $buffered
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The delay cells serve hold repair alone: free for setup repair too, an
# HB2xp67 drove the test_mode tree, which case analysis holds in every mode,
# at 0.79 ns of slew in sign-off (R39).
proc repair_hold {margin setup_margin} {
    global hold_cells hold_repair_options
    set cells [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}$hold_repair_options
    set_dont_use $cells
}
