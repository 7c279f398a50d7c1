# ============================================================================
# ctr_part_backend.tcl
# Partition settings from clock tree to fill
# ============================================================================

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Setup counts at SS and hold at SS and FF, so repair loads both corners
# for every mode.
set repair_corners {SS FF}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The estimate's stock clock wire is three times as resistive as the M5
# that the trunks are routed on.
set clock_buffer    BUFx12_ASAP7_75t_L
set clock_layer     M5
set clock_max_skew  25.0
set clock_max_slew  60.0

# Macro clock pins are left out of the tree and then driven by a buffer of
# their own from the nearest register leaf's branch. Taken from the leaf's
# input net, the 50 fF of a macro's two pins put it 30 to 45 ps behind its
# registers and doubled the hold buffers. One level further up, through a
# buffer that the branch's macros share, it runs 3 to 30 ps ahead of them
# at SS, which eases hold at its inputs (R53).
set macro_clock_pins  {rclk wclk clk}
set macro_clock_level 2

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold margin covers the flat timing of the partition inside the top,
# which read 4 to 6 ps worse than the partition alone, and sign-off, which
# read the routed partition's hold at +4.9 ps where its routed repair stage
# read +9.7 ps with a margin of 10 ps (R39, ring_in_addr[8] in shift mode
# at FF).
set setup_margin    10.0
set hold_margin     13.0
set hold_repair_options {}
# Synthesis's cells left out here too; OR2x2 for the V0.M1.AUX.3 markers on
# its pins (R39, R42)
set backend_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx* OR2x2_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity held back per layer for the detailed router; M2 carries most pin
# access beside the M1 rails.
set route_adjust       {M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.15}
set route_setup_margin 15.0

# Repair on the routed layout aims this far past zero, in ps
set eco_setup_margin   10.0

# The routed repair runs where the extracted layout falls below these (ps),
# and not only where it misses: sign-off asks +5 ps of each level, and with
# OR2x2 left out an SRAM read path into c_syndrome came out at +4.6 ps (R45
# trial), where the routed repair had run only for the misses.
set eco_setup_floor    8.0
set eco_hold_floor     8.0

# Depth (um) of the V4 keep-out along a macro's pin edge; its supply
# stripes start 0.048 inside
set macro_via_keepout  0.10

# Detailed routing starts only from a global route without overflow and
# within these slacks (ns); the ECO stage after it mends no more than that.
set route_gate_setup   -0.030
set route_gate_hold    -0.030

# Overflow counts gcell edges over the adjusted capacity, which already holds
# 15 to 50 % of each layer back for the detailed router. A few edges over it
# by one track, which repeat builds have left at different places, still
# have free tracks; the detailed router's own violation count, which must
# be zero, is the judge there.
set route_gate_overflow 10

# ----------------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------------

# Gaps take fill of their neighbours' flavour, so every flavour is listed
set filler_cells {}
foreach flavour {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${size}_ASAP7_75t_$flavour
    }
}

# The memory views are placeholders without a layout
set gds_allow_empty {fake.*}
