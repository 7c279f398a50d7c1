# ============================================================================
# clock_report_top.tcl
# Top clock skew, insertion and partition balance, one corner
# ============================================================================

# Env: FLOW_CORNER, FLOW_SDC, FLOW_OUT, FLOW_STAGE (cts, groute, route or
# final), FLOW_EXTRA_LIBS (the partition view of the corner), FLOW_VIEWS
source [file join [file dirname [info script]] .. flow platform.tcl]
source [file join [file dirname [info script]] .. flow settings ctr_top_backend.tcl]

set out_dir $::env(FLOW_OUT)
set stage   $::env(FLOW_STAGE)
read_db $out_dir/$stage.odb

set ::clock_tree_built 1
set skip_port_drivers 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
dict for {layer rc} $mesh_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
set_wire_rc -clock -layer $clock_layer

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

switch -- $stage {
    cts {
        estimate_parasitics -placement
    }
    groute {
        estimate_parasitics -global_routing
    }
    default {
        source [file join [file dirname [info script]] .. flow parasitics.tcl]
        set spef $out_dir/${stage}_clock_${corner}_rcx.spef
        rcx_spef $out_dir/$stage.def $spef [list $::env(FLOW_VIEWS)/ctr_part.lef] $spef.log
        read_spef $spef
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Midway between early and late, as the port budgets count them
proc middle {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set block [ord::get_db_block]
set partition_insertion [exec sed -n {s/^insertion_mean_ps //p} \
    $::env(FLOW_VIEWS)/[format $partition_insertion_report $corner]]

# Registers that launch to or capture from a data port
source [file join [file dirname [info script]] .. flow clock_trunk_top.tcl]
set port_cells [port_register_cells]

set path $out_dir/${stage}_clock_$corner.txt
set figures [open $path w]
foreach clock {core_clk apb_clk} {
    set middles {}
    set earliest 1e30
    set latest   -1e30
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set value [middle $pin]
        if {$value eq ""} {
            continue
        }
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
        set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
        dict set middles [get_full_name $pin] [list $value [dict exists $port_cells [get_full_name $cell]]]
    }
    if {[dict size $middles] == 0} {
        puts stderr "clock_report_top: no clock arrival at the registers of $clock"
        exit 1
    }
    set values [lmap entry [dict values $middles] {lindex $entry 0}]
    set average [mean $values]
    set port_spread 0.0
    set port_registers 0
    dict for {name entry} $middles {
        lassign $entry value on_port
        if {$on_port} {
            set port_spread [expr {max($port_spread, abs($value - $average))}]
            incr port_registers
        }
    }
    puts $figures [format "%s_registers %d" $clock [dict size $middles]]
    puts $figures [format "%s_insertion_min_ps %.1f" $clock $earliest]
    puts $figures [format "%s_insertion_max_ps %.1f" $clock $latest]
    puts $figures [format "%s_insertion_mean_ps %.1f" $clock $average]
    puts $figures [format "%s_register_skew_ps %.1f" $clock \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $figures [format "%s_port_registers %d" $clock $port_registers]
    puts $figures [format "%s_port_register_spread_ps %.1f" $clock $port_spread]
    if {$clock eq "core_clk"} {
        set core_mean $average
        set core_middles $middles
    }
}

# ----------------------------------------------------------------------------
# Register classes of the core clock
# ----------------------------------------------------------------------------

# First match wins; the ring head sits inside the APB bridge's core half
set register_classes {
    update_port {^update_(data|valid)\[}
    color_port  {^color_(value|valid)\[}
    spill       {^(g_spill_first|g_spill_column|u_spill_link|u_spill_final)}
    ring        {^(ring_part_in|ring_return|u_apb_bridge\.u_core_half\.u_ring_head\.)}
    apb         {^u_apb_bridge\.}
    control     {^(u_bist_scheduler\.|status_stage|reset_column_n|bist_|any_done|all_done)}
}
set class_offsets {}
dict for {name entry} $core_middles {
    set cell [file dirname $name]
    set class other
    foreach {candidate pattern} $register_classes {
        if {[regexp $pattern $cell]} {
            set class $candidate
            break
        }
    }
    dict lappend class_offsets $class [expr {[lindex $entry 0] - $core_mean}]
}

proc write_class {channel class offsets} {
    puts $channel [format "class_%s_registers %d" $class [llength $offsets]]
    puts $channel [format "class_%s_mean_offset_ps %.1f" $class [mean $offsets]]
    puts $channel [format "class_%s_min_offset_ps %.1f" $class [tcl::mathfunc::min {*}$offsets]]
    puts $channel [format "class_%s_max_offset_ps %.1f" $class [tcl::mathfunc::max {*}$offsets]]
    puts $channel [format "class_%s_spread_ps %.1f" $class \
        [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]
}

foreach {class pattern} [concat $register_classes other {}] {
    if {[dict exists $class_offsets $class]} {
        write_class $figures $class [dict get $class_offsets $class]
    }
}

# Partition registers against the top's, from each partition's clock pin
# and its own mean insertion
set offsets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set pin [get_pins [$inst getName]/$partition_clock_pin]
    set offset [expr {[middle $pin] + $partition_insertion - $core_mean}]
    lappend offsets $offset
    puts $figures [format "%s_register_offset_ps %.1f" [$inst getName] $offset]
}
write_class $figures partition $offsets
puts $figures [format "partition_insertion_ps %.1f" $partition_insertion]
puts $figures [format "partition_offset_min_ps %.1f" [tcl::mathfunc::min {*}$offsets]]
puts $figures [format "partition_offset_max_ps %.1f" [tcl::mathfunc::max {*}$offsets]]
close $figures

set channel [open $path]
puts "Clock $stage $corner:"
puts [read $channel]
close $channel
