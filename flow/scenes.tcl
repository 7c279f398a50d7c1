# ============================================================================
# scenes.tcl
# Corners, modes and figures for the repair stages
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired at SS and hold at SS and FF together, so both corners'
# views are loaded, each under its own name.
set corner_libs {}
foreach corner $repair_corners {
    foreach vt {R L SL} {
        dict lappend corner_libs $corner \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21} {
        dict lappend corner_libs $corner $lib_dir/$macro.lib
    }
}

define_corners {*}$repair_corners
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each constraint file is a mode named by its last word (ctr_part_bist.sdc
# is bist). The first mode takes the corners' own scenes, the others get a
# scene a corner, made before any constraints are read because port delays
# after the tree ask every scene for the clock arrivals. A stage that reads
# parasitics before the constraints makes the scenes first, since a scene
# made later has none when its constraints ask. Reading a mode again adds
# to its constraints.
proc define_mode_scenes {sdc_files} {
    global corner_libs
    set modes [lmap sdc $sdc_files {regsub {^.*_([a-z]+)\.sdc$} $sdc {\1}}]
    set_mode [lindex $modes 0]
    foreach mode [lrange $modes 1 end] {
        set scenes [lmap scene [sta::scenes] {$scene name}]
        set_mode $mode
        dict for {corner files} $corner_libs {
            if {"${mode}_$corner" ni $scenes} {
                define_scene ${mode}_$corner -mode $mode -liberty $files
            }
        }
    }
    set_mode [lindex $modes 0]
    set ::first_mode [lindex $modes 0]
}

proc read_modes {sdc_files} {
    define_mode_scenes $sdc_files
    foreach sdc $sdc_files {
        regexp {_([a-z]+)\.sdc$} [file tail $sdc] -> mode
        read_sdc -mode $mode $sdc
    }
    set_mode $::first_mode
}

# Ports that a mode holds by case analysis but whose trees the electrical
# repair and report must see, as mode, port and held value triples in
# flow_free_ports. The body runs with each such port released and every
# path from it untimed, so that its tree has slews and loads; the port is
# held again afterwards, so that setup and hold repair and the timing
# reports see the mode as sign-off does.
proc with_free_ports {body} {
    global flow_free_ports
    if {![info exists flow_free_ports]} {
        uplevel 1 $body
        return
    }
    foreach {mode port value} $flow_free_ports {
        set_mode $mode
        unset_case_analysis [get_ports $port]
        set_false_path -from [get_ports $port]
    }
    set_mode $::first_mode
    set status [catch {uplevel 1 $body} result options]
    foreach {mode port value} $flow_free_ports {
        set_mode $mode
        set_case_analysis $value [get_ports $port]
    }
    set_mode $::first_mode
    return -options $options $result
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------

# Worst slack and total negative slack over every scene, then by mode, in
# ns; cells without taps, fill and macros; utilization as cells, taps and
# macros over the core.
proc write_stage_figures {path extra} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set figures [open $path w]
    foreach {kind side} {setup max hold min} {
        set worst 1.0
        set total 0.0
        set by_mode {}
        foreach scene [sta::scenes] {
            set slack [sta::worst_slack_scene $scene $side]
            set tns   [sta::total_negative_slack_scene_cmd $scene $side]
            set worst [expr {min($worst, $slack)}]
            set total [expr {min($total, $tns)}]
            set mode  [sta::scene_mode_name $scene]
            if {![dict exists $by_mode $mode] || $slack < [dict get $by_mode $mode]} {
                dict set by_mode $mode $slack
            }
        }
        puts $figures [format "%s_slack_ns %.4f" $kind [expr {$worst * 1e9}]]
        puts $figures [format "%s_tns_ns %.4f" $kind [expr {$total * 1e9}]]
        dict for {mode slack} $by_mode {
            puts $figures [format "%s_slack_%s_ns %.4f" $kind $mode [expr {$slack * 1e9}]]
        }
    }

    set cells 0
    set cell_area 0.0
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set used_area [expr {$used_area + $area}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    puts $figures "standard_cells $cells"
    puts $figures [format "cell_area_um2 %.1f" $cell_area]
    puts $figures [format "utilization_pct %.2f" [expr {100.0 * $used_area / $core_area}]]
    dict for {name value} $extra {
        puts $figures "$name $value"
    }
    close $figures
}
