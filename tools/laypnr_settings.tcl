# ============================================================================
# laypnr_settings.tcl
# Router settings of the repair stages
# ============================================================================

# At the top, repair would otherwise buffer block inputs and wires over the
# partitions against crosstalk, which no limit asks for, and fill the
# channels.
if {$design eq "ctr_top"} {
    set_signoff_parts -noise_cures 0
}

# Hold repair pads only the ends that miss its margin. By default it also
# pads ends that meet the margin narrowly, which drew 8,382 buffers onto
# first-stage spill entries that met hold in R32's routed repair, and kept
# buffers on partition inputs that the least arrival budgets no longer
# need (R37, R38).
set hold_repair_options {-hold_missed_only}
