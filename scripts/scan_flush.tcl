#!/usr/bin/env tclsh
# ============================================================================
# scan_flush.tcl
# Inputs of the scan flush simulation of one level
# ============================================================================

# Words: output folder, top module, scan clock port, the level's netlist,
# then chain orders as FILE or FILE@OFFSET (a partition's chains seen from
# the top) and the netlists of lower levels as +FILE.
if {[llength $argv] < 5} {
    puts stderr "usage: scan_flush.tcl OUT_DIR TOP CLOCK NETLIST CHAINS\[@OFFSET\]... \[+NETLIST\]..."
    exit 2
}
lassign $argv out_dir top clock netlist
set chain_files {}
set lower_netlists {}
foreach word [lrange $argv 4 end] {
    if {[string index $word 0] eq "+"} {
        lappend lower_netlists [string range $word 1 end]
    } elseif {[regexp {^(.*)@(\d+)$} $word -> path offset]} {
        lappend chain_files [list $path $offset]
    } else {
        lappend chain_files [list $word 0]
    }
}
file mkdir $out_dir

set repository [file normalize [file join [file dirname [info script]] ..]]
set cell_models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Scan port width
# ----------------------------------------------------------------------------

set text [read_file $netlist]
if {![regexp "module\\s+$top\\s*\\(" $text]} {
    error "scan_flush: no module $top in $netlist"
}
if {![regexp {input\s+\[(\d+):0\]\s+scan_in\s*;} $text -> high]} {
    error "scan_flush: no scan_in bus in $netlist"
}
set width [expr {$high + 1}]

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# A port without a chain must stay low, as the RTL ties it.
set lengths [lrepeat $width 0]
set owners  [lrepeat $width ""]
foreach entry $chain_files {
    lassign $entry path offset
    set positions [dict create]
    foreach line [split [read_file $path] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position instance]} {
            error "scan_flush: $path: unreadable line '$line'"
        }
        dict lappend positions $chain $position
    }
    dict for {chain list} $positions {
        set list [lsort -integer $list]
        if {[lindex $list 0] != 0 || [lindex $list end] != [llength $list] - 1 || [llength [lsort -unique $list]] != [llength $list]} {
            error "scan_flush: $path: chain $chain is not numbered 0 to [expr {[llength $list] - 1}]"
        }
        set port [expr {$chain + $offset}]
        if {$port >= $width} {
            error "scan_flush: $path: chain $chain lands on scan_in\[$port\], beyond the $width ports"
        }
        if {[lindex $owners $port] ne ""} {
            error "scan_flush: scan_in\[$port\] has chains from [lindex $owners $port] and $path"
        }
        lset lengths $port [llength $list]
        lset owners $port $path
    }
}
set channel [open $out_dir/lengths.hex w]
foreach length $lengths {
    puts $channel [format %x $length]
}
close $channel

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The kit models only the RVT flavor of each cell, and the flavors share one
# function, so the copies name every cell by its RVT flavor.
set copies {}
foreach path [concat [list $netlist] $lower_netlists] {
    set copy $out_dir/netlist_[llength $copies].v
    set channel [open $copy w]
    puts -nonewline $channel [regsub -all {_ASAP7_75t_(L|SL)(\s)} [read_file $path] {_ASAP7_75t_R\2}]
    close $channel
    lappend copies $copy
}

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

# dff.v repeats the sequential file's flops for another simulator, so it
# stays out.
set channel [open $out_dir/files.f w]
puts $channel "-DSCAN_TOP=$top"
puts $channel "-DSCAN_CLOCK=$clock"
puts $channel "-DSCAN_WIDTH=$width"
foreach path [lsort [glob $cell_models/*.v]] {
    if {[file tail $path] ne "dff.v"} {
        puts $channel $path
    }
}
foreach path [lsort [glob $repository/rtl/models/*.sv]] {
    puts $channel $path
}
foreach path $copies {
    puts $channel [file normalize $path]
}
puts $channel $repository/scripts/scan_flush.sv
close $channel

set chains [llength [lsearch -all -not -exact $lengths 0]]
puts "scan_flush: $top, $width scan ports, $chains chains, [tcl::mathop::+ {*}$lengths] flops,\
      longest [tcl::mathfunc::max {*}$lengths]"
