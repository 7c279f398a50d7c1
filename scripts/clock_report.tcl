# ============================================================================
# clock_report.tcl
# Clock skew and insertion delay at one corner
# ============================================================================

# Env: FLOW_CORNER, FLOW_SDC, FLOW_OUT, FLOW_STAGE (cts, groute, route or final)
source [file join [file dirname [info script]] .. flow platform.tcl]

set out_dir $::env(FLOW_OUT)
set stage   $::env(FLOW_STAGE)
read_db $out_dir/$stage.odb

set ::clock_tree_built 1
set skip_port_drivers 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------

# Placed trees are estimated, global routes from their guides, and the
# routed layout is extracted by OpenROAD's extractor from the stage's DEF.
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
        rcx_spef $out_dir/$stage.def $spef {} $spef.log
        read_spef $spef
    }
}

# ----------------------------------------------------------------------------
# Arrivals at clock pins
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

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}

set register_middles {}
set macro_middles    {}
set earliest 1e30
set latest   -1e30
foreach cell [all_registers] {
    set is_macro [dict exists $macro_masters [get_property $cell ref_name]]
    if {$is_macro} {
        set pins [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    } else {
        set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
    foreach pin $pins {
        set value [middle $pin]
        if {$value eq ""} {
            continue
        }
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
        set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
        if {$is_macro} {
            lappend macro_middles $value
        } else {
            dict set register_middles [get_full_name $pin] $value
        }
    }
}
if {[dict size $register_middles] == 0 || [llength $macro_middles] == 0} {
    puts stderr "clock_report: no clock arrival at registers or macros"
    exit 1
}

set values [dict values $register_middles]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

# Registers that launch to or capture from a port
set clock_ports [get_ports -quiet [lmap source [get_property [all_clocks] sources] {get_full_name $source}]]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [lmap clock_port $clock_ports {get_full_name $clock_port}]} {
        lappend data_inputs $port
    }
}
set port_cells [concat \
    [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_spread 0.0
set port_registers 0
foreach cell $port_cells {
    if {[get_full_name $cell] eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set name [get_full_name $pin]
        if {[dict exists $register_middles $name]} {
            set port_spread [expr {max($port_spread, abs([dict get $register_middles $name] - $mean))}]
            incr port_registers
        }
    }
}

set macro_early [expr {[tcl::mathfunc::min {*}$macro_middles] - $mean}]
set macro_late  [expr {[tcl::mathfunc::max {*}$macro_middles] - $mean}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set path $out_dir/${stage}_clock_$corner.txt
set figures [open $path w]
puts $figures [format "registers %d" [dict size $register_middles]]
puts $figures [format "macro_clock_pins %d" [llength $macro_middles]]
puts $figures [format "insertion_min_ps %.1f" $earliest]
puts $figures [format "insertion_max_ps %.1f" $latest]
puts $figures [format "insertion_mean_ps %.1f" $mean]
puts $figures [format "register_skew_ps %.1f" $skew]
puts $figures [format "port_registers %d" $port_registers]
puts $figures [format "port_register_spread_ps %.1f" $port_spread]
puts $figures [format "macro_offset_min_ps %.1f" $macro_early]
puts $figures [format "macro_offset_max_ps %.1f" $macro_late]
close $figures

set channel [open $path]
puts "Clock $stage $corner:"
puts [read $channel]
close $channel
report_clock_skew
report_clock_skew -hold
