# ============================================================================
# macro_power_views.tcl
# Macro Liberty copies without internal and leakage power
# ============================================================================

# The platform's macro views carry a clock energy and a leakage that are
# placeholders, several times the specification's macro power. The power
# check reads these copies instead, and the specification's figures are
# added per macro by the sign-off configuration.
lassign $argv out_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21} {
    set channel [open $lib_dir/$macro.lib]
    set lines [split [read $channel] \n]
    close $channel

    # Drop every internal_power group, braces counted across lines
    set kept {}
    set depth 0
    set dropped 0
    foreach line $lines {
        if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
            incr dropped
        } elseif {$depth == 0} {
            regsub {^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+} $line {\10.0} line
            lappend kept $line
            continue
        }
        incr depth [regexp -all {\{} $line]
        incr depth [expr {-[regexp -all {\}} $line]}]
    }
    if {$depth != 0 || $dropped == 0} {
        error "$macro.lib: power groups not found or not closed"
    }

    set channel [open $out_dir/$macro.lib w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "$macro: $dropped internal power groups removed, leakage set to 0"
}
