# ============================================================================
# plant_mutant.tcl
# Copy of an RTL file with one expression replaced
# ============================================================================

# Usage: tclsh scripts/plant_mutant.tcl SOURCE LINE OLD NEW COPY
lassign $argv source line_number old new copy

set handle [open $source r]
set lines [split [read $handle] "\n"]
close $handle

# The text must stand exactly once on the named line, so that an edit of the
# RTL stops the proof instead of planting nothing
set index [expr {$line_number - 1}]
set line [lindex $lines $index]
set first [string first $old $line]
if {$first < 0 || [string first $old $line [expr {$first + 1}]] >= 0} {
    puts stderr "plant_mutant: '$old' is not on $source:$line_number exactly once"
    exit 1
}

set changed [string replace $line $first [expr {$first + [string length $old] - 1}] $new]
lset lines $index $changed

file mkdir [file dirname $copy]
set handle [open $copy w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "plant_mutant: $source:$line_number now reads: [string trim $changed]"
