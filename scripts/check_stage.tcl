# ============================================================================
# check_stage.tcl
# Stage figures against zero slack and listed misses
# ============================================================================

# Words: pairs of level and figures file, e.g. ctr_part build/ctr_part/place_figures.txt
set pending_file [file join [file dirname [info script]] .. signoff pending]

# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------

# Rows keyed stage.LEVEL.ITEM are this check's own; the sign-off command
# ignores keys without a colon.
set pending_rows {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^stage\.(\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending_rows $key $reason
        }
    }
    close $channel
}

set passed 0
set failed 0
set listed 0

proc judge {key ok detail} {
    global passed failed listed pending_rows
    set is_listed [dict exists $pending_rows $key]
    if {$ok && !$is_listed} {
        incr passed
        puts [format "PASS  %-28s %s" $key $detail]
    } elseif {$ok} {
        incr failed
        puts [format "FAIL  %-28s %s (passes, but signoff/pending still lists it)" $key $detail]
    } elseif {$is_listed} {
        incr listed
        puts [format "MISS  %-28s %s (listed: %s)" $key $detail [dict get $pending_rows $key]]
    } else {
        incr failed
        puts [format "FAIL  %-28s %s" $key $detail]
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

if {[llength $argv] == 0 || [llength $argv] % 2} {
    puts stderr "usage: tclsh check_stage.tcl LEVEL FIGURES \[LEVEL FIGURES ...\]"
    exit 2
}

set required {setup_slack_ns setup_tns_ns hold_slack_ns check_setup_lines standard_cells}

foreach {level path} $argv {
    set stage [file rootname [lindex [split [file tail $path] _] 0]]
    if {![file exists $path]} {
        judge $level.$stage.figures 0 "no figures file $path"
        continue
    }
    set figures {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\w+)\s+(-?[0-9.]+)$} $line -> name value]} {
            judge $level.$stage.figures 0 "unreadable line '$line' in $path"
            continue
        }
        dict set figures $name $value
    }
    close $channel
    set missing {}
    foreach name $required {
        if {![dict exists $figures $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        judge $level.$stage.figures 0 "missing [join $missing {, }] in $path"
        continue
    }

    set setup [dict get $figures setup_slack_ns]
    set tns   [dict get $figures setup_tns_ns]
    judge $level.$stage.setup [expr {$setup >= 0.0}] \
        [format "worst setup slack %.1f ps, total %.1f ps" [expr {$setup * 1000}] [expr {$tns * 1000}]]

    set lines [dict get $figures check_setup_lines]
    judge $level.$stage.constraints [expr {$lines == 0}] \
        "$lines lines of unconstrained endpoints, unclocked registers or loops"

    # Hold is repaired after the clock tree; before it, clocks are ideal
    set hold [dict get $figures hold_slack_ns]
    if {$stage eq "place"} {
        puts [format "NOTE  %-28s worst hold slack %.1f ps with ideal clocks, not judged before the clock tree" \
            $level.$stage.hold [expr {$hold * 1000}]]
    } else {
        judge $level.$stage.hold [expr {$hold >= 0.0}] [format "worst hold slack %.1f ps" [expr {$hold * 1000}]]
    }

    if {[dict exists $figures router_violations]} {
        set violations [dict get $figures router_violations]
        judge $level.$stage.router [expr {$violations == 0}] "$violations router violations"
    }
}

puts "stage: $passed passed, $failed failed, $listed listed misses"
exit [expr {$failed > 0 ? 1 : 0}]
