# ============================================================================
# vt_share.tcl
# Cells by threshold flavour against the SLVT limit
# ============================================================================

# Env: FLOW_OUT, FLOW_STAGE; reads FLOW_OUT/FLOW_STAGE.odb
set slvt_limit_pct 35.0

set out_dir $::env(FLOW_OUT)
set stage   $::env(FLOW_STAGE)
read_db $out_dir/$stage.odb

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Taps, fill and decaps carry no logic and are counted apart
set flavours {R 0 L 0 SL 0}
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    dict incr flavours $flavour
}

set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0 || [llength $unknown]} {
    puts stderr "vt_share: [llength $unknown] cells of no known flavour ([lrange [lsort -unique $unknown] 0 4]), $cells counted"
    exit 1
}

# ----------------------------------------------------------------------------
# Figures and limit
# ----------------------------------------------------------------------------

set path $out_dir/${stage}_vt.txt
set figures [open $path w]
puts $figures "logic_cells $cells"
puts $figures "physical_cells $physical"
foreach {flavour label} {R rvt L lvt SL slvt} {
    set count [dict get $flavours $flavour]
    puts $figures [format "%s_cells %d" $label $count]
    puts $figures [format "%s_pct %.2f" $label [expr {100.0 * $count / $cells}]]
}
close $figures

set slvt_pct [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$slvt_pct > $slvt_limit_pct} {
    puts [format "FAIL  slvt share %.2f %% of %d cells, limit %.0f %%" $slvt_pct $cells $slvt_limit_pct]
    exit 1
}
puts [format "PASS  slvt share %.2f %% of %d cells, limit %.0f %%" $slvt_pct $cells $slvt_limit_pct]
