# ============================================================================
# views_layout.tcl
# Hand-off abstract, netlists and parasitics of one level
# ============================================================================

source [file dirname [info script]]/platform.tcl

set design   $::env(FLOW_DESIGN)
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir

source [file dirname [info script]]/settings/$design.tcl
source [file dirname [info script]]/settings/${design}_backend.tcl

set outputs [list $design.lef ${design}_lvs.v $design.v $design.spef]
foreach file $outputs {
    file delete $view_dir/$file
}

read_db $::env(FLOW_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set lef_path $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# The abstract blocks every layer over the die's bounding box. On the
# top's L-shaped die that would also close the notch, which holds the host
# DMA engine, so each blockage is cut down to the outline's rectangles,
# one band for each span of y between the outline's corners.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline [[$block getDieAreaPolygon] getPoints]
set bands [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
set rects {}
foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach point $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $point x1 y1
        lassign $next x2 y2
        if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
            lappend crossings $x1
        }
    }
    foreach {left right} [lsort -integer $crossings] {
        lappend rects [lmap value [list $left $low $right $high] {expr {$value / double($dbu)}}]
    }
}

if {[llength $rects] > 1} {
    set channel [open $lef_path]
    set text [read $channel]
    close $channel
    set obs_start [string first "\n  OBS\n" $text]
    if {$obs_start < 0} {
        puts "views: no obstructions in $lef_path"
        exit 1
    }
    set head [string range $text 0 $obs_start]
    set die [$block getDieArea]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
    set lines {}
    set cuts 0
    foreach line [split [string range $text [expr {$obs_start + 1}] end] "\n"] {
        set whole 0
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x1 y1 x2 y2]} {
            set whole 1
            foreach value [list $x1 $y1 $x2 $y2] bound $die_box {
                if {abs($value - $bound) > 1e-6} {
                    set whole 0
                }
            }
        }
        if {!$whole} {
            lappend lines $line
            continue
        }
        foreach rect $rects {
            lappend lines [format "%sRECT  %s %s %s %s ;" $indent {*}$rect]
        }
        incr cuts
    }
    if {$cuts == 0} {
        puts "views: no blockage over the whole die in $lef_path"
        exit 1
    }
    set channel [open $lef_path w]
    puts -nonewline $channel "$head[join $lines "\n"]"
    close $channel
    puts "views: $cuts blockages cut to the die outline of [llength $rects] rectangles"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Layout versus schematic: every cell with its supplies
write_verilog -include_pwr_gnd $view_dir/${design}_lvs.v

# Timing and simulation: logic cells only, without taps, fill and decap
write_verilog -remove_cells [concat $filler_cells $tap_cell] $view_dir/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so there is one file, by
# OpenROAD's extractor from the DEF beside the database
source [file dirname [info script]]/parasitics.tcl
rcx_spef [file rootname $::env(FLOW_DB)].def $view_dir/$design.spef \
    [split [expr {[info exists ::env(FLOW_EXTRA_LEFS)] ? $::env(FLOW_EXTRA_LEFS) : ""}]] $view_dir/$design.spef.log

foreach file $outputs {
    if {![file exists $view_dir/$file]} {
        puts "views: $view_dir/$file was not written"
        exit 1
    }
}
puts "views: abstract, netlists and parasitics of $design in $view_dir"
