# ============================================================================
# cell_report.tcl
# Cell classes and hold buffers of a routed level
# ============================================================================

# Env: FLOW_DESIGN, FLOW_SDC, FLOW_SDC_MODES, FLOW_OUT (the level's layout
# folder), FLOW_SPEF, FLOW_VIEWS (top only), CELL_REPORT_DIR
set flow_dir   [file join [file dirname [info script]] .. flow]
set design     $::env(FLOW_DESIGN)
set report_dir $::env(CELL_REPORT_DIR)
set spef       $::env(FLOW_SPEF)
set start_time [clock seconds]

proc fail {message} {
    puts stderr "cell_report: $message"
    exit 1
}

foreach input [list $::env(FLOW_OUT)/final.odb $spef $::env(FLOW_OUT)/final_figures.txt] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# ----------------------------------------------------------------------------
# Timing as the routed repair loads it
# ----------------------------------------------------------------------------

# Every mode at SS and FF, partition views of each corner, propagated
# clocks; the top also times its input ports with the repair's allowances.
if {$design eq "ctr_top"} {
    set stage_input           final
    set stage_repairs         0
    set stage_port_allowances 1
    source $flow_dir/top_stage.tcl
} else {
    source $flow_dir/settings/$design.tcl
    source $flow_dir/settings/${design}_backend.tcl
    source $flow_dir/scenes.tcl
    read_db $::env(FLOW_OUT)/final.odb
    set ::clock_tree_built 1
    read_modes [concat $::env(FLOW_SDC) $::env(FLOW_SDC_MODES)]
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
}

# The extraction rules serve every corner, so one file is read for all
set channel [open $spef]
set spef_head [read $channel 4096]
close $channel
if {![regexp -line {^\*DESIGN "([^"]+)"} $spef_head -> spef_design] || $spef_design ne $design} {
    fail "$spef is not parasitics of $design"
}
read_spef $spef
sta::find_requireds
set load_seconds [expr {[clock seconds] - $start_time}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cell classes
# ============================================================================

# Names that the flow's own steps give. The tree, scan and hold names are
# taken first, then every cell on a clock net, then the repair names.
set name_rules {
    {^clkbuf_}                 clkbuf_*           clock
    {^clkload[0-9]+$}          clkload*           clock
    {^macro_clkbuf[0-9]*$}     macro_clkbuf*      clock
    {clock_root[0-9]*$}        *clock_root*       clock
    {clock_(pin_)?pad[0-9]*$}  *clock_pad*        clock
    {^scan_enable_}            scan_enable_*      scan
    {^scan_out_buffer_[0-9]+$} scan_out_buffer_*  scan
    {^hold[0-9]+$}             hold*              hold
    {^rebuffer[0-9]+$}         rebuffer*          repair
    {^load_slew[0-9]+$}        load_slew*         repair
    {^max_length[0-9]+$}       max_length*        repair
    {^split[0-9]+$}            split*             repair
    {^wire[0-9]+$}             wire*              repair
    {^input[0-9]+$}            input*             repair
    {^output[0-9]+$}           output*            repair
    {^port_buffer[0-9]*$}      port_buffer*       repair
    {^remap[0-9]+$}            remap*             repair
    {^clone[0-9]+$}            clone*             repair
}

set classes {
    register  "registers (sequential, clock gates, latches)"
    clock     "clock tree"
    scan      "scan enable tree and scan outputs"
    hold      "hold buffers"
    repair    "placement and timing repair"
    logic     "logic"
    tap       "tap cells"
    edge      "edge cells"
    fill      "fill"
    decap     "decap"
    macro     "macros and partitions"
}
set standard_classes {register clock scan hold repair logic}

# Liberty facts of a master: 1 if sequential, 0 if not, "" if no library
# has it
proc master_facts {name} {
    global master_cache
    if {![info exists master_cache($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            set master_cache($name) ""
        } else {
            set master_cache($name) [expr {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]}]
        }
    }
    return $master_cache($name)
}

# Whether a pin of a master is a clock pin in its library
proc clock_pin {master pin} {
    global clock_pin_cache
    set key $master/$pin
    if {![info exists clock_pin_cache($key)]} {
        set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
        set clock_pin_cache($key) [expr {$port ne ""
            && ([get_property $port is_clock] || [get_property $port is_register_clock])}]
    }
    return $clock_pin_cache($key)
}

proc master_area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Label and class of the first name rule of the given classes that matches
proc name_rule {name rule_classes} {
    global name_rules
    foreach {pattern label class} $name_rules {
        if {$class in $rule_classes && [regexp $pattern $name]} {
            return [list $label $class]
        }
    }
    return ""
}

# Macros, physical cells, registers and the tree, scan and hold names; ""
# leaves the cell open
proc first_class {inst} {
    global rule_hits
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^DECAP} $master_name]} {
        return decap
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^FILLER} $master_name]} {
        return fill
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^TAPCELL} $master_name]} {
        if {[regexp {^PHY_EDGE_} $name]} {
            return edge
        }
        if {[regexp {^TAP_} $name]} {
            return tap
        }
        return unclassified
    }
    set facts [master_facts $master_name]
    if {$facts eq ""} {
        return unclassified
    }
    if {$facts} {
        return register
    }
    set rule [name_rule $name {clock scan hold}]
    if {$rule ne ""} {
        dict incr rule_hits $rule
        return [lindex $rule 1]
    }
    return ""
}

# Output nets of a cell, and the loads on them as instance and pin pairs;
# a port counts as a data load
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc output_loads {inst} {
    set loads {}
    foreach net [output_nets $inst] {
        if {[llength [$net getBTerms]]} {
            lappend loads [list "" ""]
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [list [$load getInst] [[$load getMTerm] getName]]
            }
        }
    }
    return $loads
}

set rule_hits {}
set class_of [dict create]
set open_cells {}
set total 0
foreach inst [$block getInsts] {
    incr total
    set class [first_class $inst]
    if {$class eq ""} {
        lappend open_cells $inst
    } else {
        dict set class_of $inst $class
    }
}

# Nets of the clock network in any mode
set clock_nets {}
set modes [lsort -unique [lmap scene [sta::scenes] {sta::scene_mode_name $scene}]]
foreach mode $modes {
    set_mode $mode
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [get_full_name $net] 1
    }
}
set_mode $::first_mode

# Cells whose outputs are all clock nets, or reach clock pins alone
# directly or through such cells, join the clock tree
set still_open {}
foreach inst $open_cells {
    set nets [output_nets $inst]
    set on_clock [llength $nets]
    foreach net $nets {
        if {![dict exists $clock_nets [string map {\\ ""} [$net getName]]]} {
            set on_clock 0
        }
    }
    if {$on_clock} {
        set rule [name_rule [$inst getName] repair]
        dict incr rule_hits [list [expr {$rule eq "" ? "(other cells on clock nets)" : [lindex $rule 0]}] clock]
        dict set class_of $inst clock
    } else {
        lappend still_open $inst
    }
}
set open_cells $still_open

set joined 1
while {$joined} {
    set joined 0
    set still_open {}
    foreach inst $open_cells {
        set loads [output_loads $inst]
        set clock_only [llength $loads]
        foreach load $loads {
            lassign $load load_inst load_pin
            if {$load_inst eq ""} {
                set clock_only 0
                break
            }
            if {[dict exists $class_of $load_inst] && [dict get $class_of $load_inst] eq "clock"} {
                continue
            }
            if {![clock_pin [[$load_inst getMaster] getName] $load_pin]} {
                set clock_only 0
                break
            }
        }
        if {$clock_only} {
            dict incr rule_hits [list "(driving clock pins only)" clock]
            dict set class_of $inst clock
            set joined 1
        } else {
            lappend still_open $inst
        }
    }
    set open_cells $still_open
}

# Repair names, then logic if the name is one that synthesis gives: _123_
# or a hierarchical name of the RTL, with a count after it where the flow
# copied a tie cell. Any other name is a step that this report does not
# know.
set unclassified {}
foreach inst $open_cells {
    set rule [name_rule [$inst getName] repair]
    if {$rule ne ""} {
        dict incr rule_hits $rule
        dict set class_of $inst repair
    } elseif {[regexp {^_[0-9]+_(_[0-9]+)?$|[.\[$]} [$inst getName]]} {
        dict set class_of $inst logic
    } else {
        dict set class_of $inst unclassified
    }
}

set counts [dict create]
set areas  [dict create]
dict for {inst class} $class_of {
    if {$class eq "unclassified"} {
        lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    dict incr counts $class
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    dict set areas $class [expr {$area + [master_area [$inst getMaster]]}]
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] instances of no class: [lrange [lsort $unclassified] 0 9]"
}

# Sums against the block and the stage figures' count
proc count_of {class} {
    global counts
    expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}
}
proc area_of {class} {
    global areas
    expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}
}
set class_sum [tcl::mathop::+ {*}[lmap {class label} $classes {count_of $class}]]
if {$class_sum != $total || [dict size $class_of] != $total} {
    fail "classes hold $class_sum instances, the block $total"
}
set standard_cells [tcl::mathop::+ {*}[lmap class $standard_classes {count_of $class}]]
set standard_area  [tcl::mathop::+ {*}[lmap class $standard_classes {area_of $class}]]
set figures [exec sed -n {s/^standard_cells //p} $::env(FLOW_OUT)/final_figures.txt]
if {$figures eq "" || $standard_cells != $figures} {
    fail "$standard_cells standard cells counted, stage figures give '$figures'"
}

# ============================================================================
# Hold chains
# ============================================================================

# First loads past the hold buffers: inst/pin, or PORT:name
proc chain_ends {inst} {
    global end_cache
    if {[info exists end_cache($inst)]} {
        return $end_cache($inst)
    }
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            lappend ends PORT:[$bterm getName]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[regexp {^hold[0-9]+$} [$next getName]]} {
                lappend ends {*}[chain_ends $next]
            } else {
                lappend ends [$next getName]/[[$load getMTerm] getName]
            }
        }
    }
    set end_cache($inst) [lsort -unique $ends]
    return $end_cache($inst)
}

# Endpoint with bus and array indices collapsed: registers by name, block
# pins with the pin, ports by name
proc end_class {end} {
    global block
    if {[regsub {^PORT:} $end "" port]} {
        return PORT:[regsub -all {\[[0-9]+\]} $port ""]
    }
    regexp {^(.*)/([^/]+)$} $end -> inst_name pin
    set inst [$block findInst $inst_name]
    set name [regsub {\$_.*$} [string map {\\ ""} $inst_name] ""]
    set name [regsub {(\[[0-9]+\])+$} $name ""]
    set name [regsub -all {\[[0-9]+\]} $name {[*]}]
    if {[[$inst getMaster] isBlock]} {
        set name [regsub -all {([A-Za-z_])[0-9]+(\.|$)} $name {\1*\2}]
        return $name/[regsub -all {\[[0-9]+\]} $pin ""]
    }
    return $name
}

# A chain that ends on a logic input is classed by the endpoint of the
# worst hold path through that input
proc timing_end {end} {
    global block class_of
    if {[string match PORT:* $end]} {
        return $end
    }
    set inst [$block findInst [regsub {/[^/]+$} $end ""]]
    if {[dict get $class_of $inst] in {register macro}} {
        return $end
    }
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $end] -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        return ""
    }
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
        return PORT:[get_full_name $pin]
    }
    return [get_full_name $pin]
}

# Least hold slack (ps) of a pin in every scene
proc scene_slacks {end} {
    if {[regsub {^PORT:} $end "" port]} {
        set pin [sta::find_pin $port]
    } else {
        set pin [get_pins $end]
    }
    set slacks {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set iterator [$vertex path_iterator $edge min]
            while {[$iterator has_next]} {
                set path [$iterator next]
                set slack [$path slack]

                # A path that no check ends gets an infinite slack
                if {$slack > 1.0} {
                    continue
                }
                set scene [lindex [$path tag] 1]
                set slack [expr {$slack * 1e12}]
                if {![dict exists $slacks $scene] || $slack < [dict get $slacks $scene]} {
                    dict set slacks $scene $slack
                }
            }
            $iterator finish
        }
    }
    return $slacks
}

# Scene names as mode and corner
set scene_mode {}
foreach scene [sta::scenes] {
    set name [$scene name]
    regexp {(SS|FF|TT)$} $name -> corner
    dict set scene_mode $name [list [sta::scene_mode_name $scene] $corner]
}
proc mode_scene {mode corner} {
    global scene_mode
    dict for {name entry} $scene_mode {
        if {$entry eq [list $mode $corner]} {
            return $name
        }
    }
    return ""
}

# The binding scene of an end is its least slack; modes within 0.05 ps of
# it at the same corner bind together
proc binding {slacks} {
    global scene_mode
    set least 1e30
    foreach {scene slack} $slacks {
        if {$slack < $least} {
            set least $slack
            set corner [lindex [dict get $scene_mode $scene] 1]
        }
    }
    set modes {}
    foreach {scene slack} $slacks {
        lassign [dict get $scene_mode $scene] mode scene_corner
        if {$scene_corner eq $corner && $slack - $least < 0.05} {
            lappend modes $mode
        }
    }
    list [join $modes +] $corner $least
}

set hold_buffers {}
foreach inst [$block getInsts] {
    if {[dict get $class_of $inst] eq "hold"} {
        lappend hold_buffers $inst
    }
}

# Every chain end with its class, scenes and binding scene
set ends {}
foreach inst $hold_buffers {
    foreach end [chain_ends $inst] {
        dict set ends $end 1
    }
}
set end_info [dict create]
set unmeasured {}
set through_logic 0
foreach end [dict keys $ends] {
    set slacks [scene_slacks $end]
    if {[dict size $slacks] == 0} {
        lappend unmeasured $end
        continue
    }
    lassign [binding $slacks] binding_modes corner least
    set capture [timing_end $end]
    if {$capture eq ""} {
        lappend unmeasured $end
        continue
    }
    set class [end_class $capture]
    if {$capture ne $end} {
        set class "$class (through logic)"
        incr through_logic
    }
    dict set end_info $end [list $class "$binding_modes $corner" $least [regsub {^.*/} $capture ""]]
}

# A buffer goes with its least slack end
set buffer_end {}
set split_buffers 0
foreach inst $hold_buffers {
    set chosen ""
    set chosen_slack 1e30
    set end_classes {}
    foreach end [chain_ends $inst] {
        if {![dict exists $end_info $end]} {
            continue
        }
        lassign [dict get $end_info $end] class scene slack
        dict set end_classes $class 1
        if {$slack < $chosen_slack} {
            set chosen $end
            set chosen_slack $slack
        }
    }
    if {[dict size $end_classes] > 1} {
        incr split_buffers
    }
    dict set buffer_end $inst $chosen
}

set class_buffers {}
set class_scan_buffers {}
set class_chains {}
set scene_buffers {}
set class_scene_buffers {}
set unended 0
dict for {inst end} $buffer_end {
    if {$end eq ""} {
        incr unended
        continue
    }
    lassign [dict get $end_info $end] class scene slack capture_pin
    dict incr class_buffers $class
    dict incr class_scan_buffers $class [expr {$capture_pin eq "SI"}]
    dict incr scene_buffers $scene
    dict incr class_scene_buffers [list $class $scene]
}
dict for {end info} $end_info {
    dict incr class_chains [lindex $info 0]
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $class_buffers]

# ============================================================================
# Worst hold path into the five largest classes
# ============================================================================

# Clock arrival (ps) at a register's clock pin in one scene, early or late
proc clock_arrival {inst scene side} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [clock_pin [[$inst getMaster] getName] [[$iterm getMTerm] getName]]} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            return [pin_arrival $pin $scene $side]
        }
    }
    return ""
}

proc pin_arrival {pin scene side} {
    set value ""
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise $side]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[lindex [$path tag] 1] ne $scene} {
                continue
            }
            set arrival [expr {[$path arrival] * 1e12}]
            if {$value eq "" || ($side eq "min" ? $arrival < $value : $arrival > $value)} {
                set value $arrival
            }
        }
        $iterator finish
    }
    return $value
}

proc instance_of {pin_name} {
    regsub {/[^/]+$} $pin_name ""
}

proc place {inst} {
    global dbu
    if {$inst eq "NULL"} {
        return "-"
    }
    lassign [$inst getLocation] x y
    format "%.1f,%.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# The class binds in the scene that binds most of its buffers, and its
# worst path is the least slack end of those that bind there
set worst_paths {}
foreach {class buffers} [lrange $ranked 0 9] {
    set scene ""
    set most 0
    dict for {key count} $class_scene_buffers {
        if {[lindex $key 0] eq $class && $count > $most} {
            set scene [lindex $key 1]
            set most $count
        }
    }
    set worst_end ""
    set worst_slack 1e30
    dict for {end info} $end_info {
        lassign $info end_class end_scene slack
        if {$end_class eq $class && $end_scene eq $scene && $slack < $worst_slack} {
            set worst_end $end
            set worst_slack $slack
        }
    }
    lassign $scene binding_modes corner
    set scene_name [mode_scene [lindex [split $binding_modes +] 0] $corner]
    if {[regsub {^PORT:} $worst_end "" port]} {
        set path_end [find_timing_paths -path_delay min -to [get_ports $port] -scenes $scene_name \
            -endpoint_path_count 1]
    } else {
        set path_end [find_timing_paths -path_delay min -through [get_pins $worst_end] -scenes $scene_name \
            -endpoint_path_count 1]
    }
    set path_end [lindex $path_end 0]

    # Hold buffer delays along the data path
    set hold_delay 0.0
    set hold_count 0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_name previous_arrival
            if {[instance_of $previous_name] eq [instance_of $pin_name]
                    && [regexp {^hold[0-9]+$} [instance_of $pin_name]]} {
                set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
                incr hold_count
            }
        }
        set previous [list $pin_name $arrival]
    }

    # The common clock path ends at the last pin that both clock paths
    # pass, which can follow a split where a multiplexer takes the clock on
    # two inputs
    set path [$path_end path]
    set launch_pins [lreverse [lmap pin [$path pins] {get_full_name $pin}]]
    set capture_path [$path_end target_clk_path]
    set capture_pins {}
    if {$capture_path ne "NULL"} {
        set capture_pins [lmap pin [$capture_path pins] {get_full_name $pin}]
    }
    set common ""
    foreach launch_pin $launch_pins {
        if {$launch_pin in $capture_pins} {
            set common $launch_pin
        }
    }
    set common_arrival ""
    if {$common ne ""} {
        set common_pin [expr {[string first / $common] < 0 ? [sta::find_pin $common] : [get_pins $common]}]
        set common_arrival [pin_arrival $common_pin $scene_name min]
    }

    set start [get_full_name [get_property $path_end startpoint]]
    set launch [$block findInst [instance_of $start]]
    set end_pin [get_full_name [get_property $path_end endpoint]]
    set capture [$block findInst [instance_of $end_pin]]
    set ff_scene [mode_scene [lindex [split $binding_modes +] 0] FF]
    set arrivals {}
    foreach inst [list $launch $capture] {
        foreach side {min max} {
            set value [expr {$inst eq "NULL" ? "" : [clock_arrival $inst $ff_scene $side]}]
            lappend arrivals [expr {$value eq "" ? "-" : [format %.1f $value]}]
        }
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            lset arrivals end "[lindex $arrivals end] at its clock pin"
        }
    }
    lappend worst_paths [list $class $scene [expr {[$path_end slack] * 1e12}] \
        [expr {$launch eq "NULL" ? "PORT:$start" : $start}] [place $launch] \
        [expr {$capture eq "NULL" ? "PORT:$end_pin" : $end_pin}] [place $capture] $arrivals \
        $common [expr {$common_arrival eq "" ? "-" : [format %.1f $common_arrival]}] \
        [expr {abs([$path_end check_crpr]) * 1e12}] $hold_count $hold_delay]
    if {[llength $worst_paths] == 5} {
        break
    }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
proc line {args} {
    global lines
    lappend lines [format {*}$args]
}

line "Cell report of %s, final layout %s/final.odb" $design $::env(FLOW_OUT)
line "Timing: modes %s at SS and FF, parasitics %s" [join $modes ", "] [file tail $spef]
if {$design eq "ctr_top"} {
    line "Input ports timed with the routed repair's allowances (setup +%.1f ps, hold -%.1f ps)" \
        $port_setup_allowance $port_hold_allowance
}
line ""

line "1. Cells by class"
line "   %-46s %8s %12s" class cells area_um2
foreach {class label} $classes {
    if {$class eq "tap"} {
        line "   %-46s %8d %12.1f" "standard cells" $standard_cells $standard_area
        line ""
    }
    line "   %-46s %8d %12.1f" $label [count_of $class] [area_of $class]
}
line "   %-46s %8d" "all instances" $total
line ""
line "   Flow names found and their class"
line "   %-30s %-8s %8s" name class cells
dict for {rule count} $rule_hits {
    line "   %-30s %-8s %8d" {*}$rule $count
}
line ""

set classes_shown 20
set shown 0
line "2. Hold buffers by endpoint class"
line "   %d buffers, %d chain ends, %d of them on logic inputs" \
    [llength $hold_buffers] [dict size $end_info] $through_logic
line "   %d buffers reach ends of several classes and count with the least slack end" $split_buffers
if {$unended || [llength $unmeasured]} {
    line "   %d buffers reach no timed end (%d ends without hold timing)" $unended [llength $unmeasured]
}
line "   %-72s %8s %7s %7s" class buffers "to SI" chains
set other_buffers 0
set other_scan 0
set other_chains 0
foreach {class buffers} $ranked {
    set scan [dict get $class_scan_buffers $class]
    set chains [dict get $class_chains $class]
    if {[incr shown] <= $classes_shown} {
        line "   %-72s %8d %7d %7d" $class $buffers $scan $chains
    } else {
        incr other_buffers $buffers
        incr other_scan $scan
        incr other_chains $chains
    }
}
if {$other_buffers} {
    line "   %-72s %8d %7d %7d" "[expr {[llength $ranked] / 2 - $classes_shown}] other classes" \
        $other_buffers $other_scan $other_chains
}
line ""

line "3. Hold buffers by binding scene (modes within 0.05 ps bind together)"
line "   %-26s %8s" scene buffers
foreach {scene buffers} [lsort -integer -decreasing -stride 2 -index 1 $scene_buffers] {
    line "   %-26s %8d" $scene $buffers
}
line ""
set top_scenes [lrange [dict keys [lsort -integer -decreasing -stride 2 -index 1 $scene_buffers]] 0 5]
set header [format "   %-72s" class]
foreach scene $top_scenes {
    append header [format " %18s" $scene]
}
lappend lines $header
foreach {class buffers} [lrange $ranked 0 9] {
    set row [format "   %-72s" $class]
    foreach scene $top_scenes {
        set key [list $class $scene]
        set count [expr {[dict exists $class_scene_buffers $key] ? [dict get $class_scene_buffers $key] : 0}]
        append row [format " %18d" $count]
    }
    lappend lines $row
}
line ""

line "4. Worst hold path into the five largest classes, in their binding scene"
line "   Location of the cell origin (um); clock arrivals (ps) at FF of the binding mode, early/late; the rest in the"
line "   binding scene"
set index 0
foreach entry $worst_paths {
    lassign $entry class scene slack launch launch_place capture capture_place arrivals \
        common common_arrival crpr hold_count hold_delay
    incr index
    line "   %d. %s, %s, slack %.1f ps, about %.1f ps without the hold buffers" $index $class $scene $slack \
        [expr {$slack - $hold_delay}]
    line "      launch   %-78s at %-13s clock %s/%s" $launch $launch_place [lindex $arrivals 0] [lindex $arrivals 1]
    line "      capture  %-78s at %-13s clock %s/%s" $capture $capture_place [lindex $arrivals 2] [lindex $arrivals 3]
    line "      common clock path to %s, early arrival %s ps; CRPR credit %.1f ps; %d hold buffers, %.1f ps" \
        [expr {$common eq "" ? "(none)" : $common}] $common_arrival $crpr $hold_count $hold_delay
}
line ""
line "Run time %d s, of which %d s loading" [expr {[clock seconds] - $start_time}] $load_seconds

file mkdir $report_dir
set channel [open $report_dir/${design}_cell_report.txt w]
foreach text $lines {
    puts $text
    puts $channel $text
}
close $channel
