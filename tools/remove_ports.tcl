# ============================================================================
# remove_ports.tcl
# Netlist copy without the named output ports
# ============================================================================

# Words: netlist in, netlist out, top module, then the port names
lassign $argv source_file target_file top
set ports [lrange $argv 3 end]

set channel [open $source_file]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Port list of the top module
# ----------------------------------------------------------------------------

set header_pattern "(^|\n)\\s*module\\s+\\\\?[string map {. \\.} $top]\\s*\\("
if {![regexp -indices $header_pattern $text header]} {
    puts stderr "error: module $top not found in $source_file"
    exit 1
}
set list_start [expr {[lindex $header 1] + 1}]
set list_end [string first ")" $text $list_start]
set names {}
foreach name [split [string range $text $list_start [expr {$list_end - 1}]] ,] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend names $name
    }
}
set kept [llength $names]
set removed 0

# ----------------------------------------------------------------------------
# Declarations
# ----------------------------------------------------------------------------

# The removed ports stay as wires, so that the cells which drive them
# keep a net and the rest of the netlist reads as before.
set module_end [string first "endmodule" $text $list_end]
set body [string range $text [expr {$list_end + 1}] [expr {$module_end - 1}]]
foreach port $ports {
    set declaration "(\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]+\\\]\\s*)?)$port\\s*;"
    set count [regsub -all -- $declaration $body "\\1wire\\2$port;" body]
    if {$count != 1} {
        puts stderr "error: output $port of $top is declared $count times in $source_file"
        exit 1
    }
    incr removed
}

set channel [open $target_file w]
puts -nonewline $channel [string range $text 0 [expr {$list_start - 1}]]
puts -nonewline $channel "[join $names {, }])"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $module_end end]
close $channel

puts "$top: $removed ports removed, $kept kept"
