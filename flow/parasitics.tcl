# ============================================================================
# parasitics.tcl
# Routed parasitics by OpenROAD's extractor
# ============================================================================

# The routed stages of both levels, their final reports and flat timing
# take their parasitics from OpenROAD's extractor, the one that the
# sign-off run uses, through rcx.tcl. The timer's own extraction read the
# top's clock wires up to 19 ps faster at FF on the same layout, which hid
# a hold miss of 4.2 ps at ring_part_in[7][3] (R30), and the partition's
# macro inputs 1.7 ps better at FF (R52).

set rcx_script [file join [file dirname [info script]] rcx.tcl]

# SPEF of a routed DEF, with the views of hardened blocks in lefs
proc rcx_spef {def spef lefs log} {
    global rcx_script
    file delete $spef
    set settings [list RCX_DEF $def RCX_SPEF $spef FLOW_EXTRA_LEFS [join $lefs " "] FLOW_EXTRA_LIBS ""]
    if {[catch {exec env {*}[lmap {name value} $settings {string cat $name = $value}] \
                    openroad -no_splash -no_init -threads 1 -exit $rcx_script >& $log} message]} {
        error "extraction of $def stopped ($message), see $log"
    }
    if {![file exists $spef]} {
        error "extraction of $def wrote no $spef, see $log"
    }
}

# Parasitics of the layout in memory, handed to the timer for every corner
proc extract_rcx {dir tag lefs} {
    set def $dir/${tag}_rcx.def
    write_def $def
    rcx_spef $def $dir/${tag}_rcx.spef $lefs $dir/${tag}_rcx.log
    read_spef $dir/${tag}_rcx.spef
}

# Parasitics, then the constraints, then the same parasitics again. The
# constraints choose the register that the port budgets count from by its
# extracted clock arrival. The second read follows sign-off, since a port
# load set after parasitics can be timed on the net's earlier model; on the
# layouts of R49 it changed no figure (R52).
proc extract_then_constrain {dir tag lefs constrain} {
    extract_rcx $dir $tag $lefs
    uplevel 1 $constrain
    read_spef $dir/${tag}_rcx.spef
}
