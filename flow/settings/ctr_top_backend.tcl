# ============================================================================
# ctr_top_backend.tcl
# Top settings from clock tree to fill
# ============================================================================

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Setup counts at SS and hold at SS and FF, so repair loads both corners
# for every mode. Each partition view was written in a session of its own
# corner, from its routed and extracted layout.
set repair_corners             {SS FF}
set partition_master           ctr_part
set partition_view             ctr_part_%s.lib

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers, with the multiplexer in SLVT too: the top's tree spans the
# die and its latency, which on-chip variation charges in full on every
# port path, came to 700 ps at SS in LVT.
set clock_buffer               BUFx12_ASAP7_75t_SL
set clock_mux_flavour          SL
set clock_layer                M5
set clock_max_skew             25.0
set clock_max_slew             60.0

# Trunk lines (specification 12.5): a repeater every pitch (um) of route,
# along a rail this far above the core's south edge; leaf clusters of the
# local trees, registers and diameter (um). At a 60 um pitch the routed
# line took 0.51 ps/um at SS, most of it in the repeaters. Clusters of 16
# within 40 um took 907 clock buffers, against 344 for the stock tree of
# release 1.1.
set trunk_pitch                100.0
set trunk_rail_offset          8.0
set local_cluster_size         24
set local_cluster_diameter     50.0

# Registers with a group of their own beside the ports': the APB bridge's
# core half
set bridge_cells               {u_apb_bridge.*}

# Registers of a group timed for its mean arrival in the balance, at most
set group_sample_most          200

# The placer leaves the core clock multiplexer between its select and scan
# clock pins on the west edge, a die's width from core_clk. It is moved
# next to the core_clk pin, where the tree's root belongs.
set clock_mux_offset           3.0

# The core clock port, the ports whose wires to the multiplexers get a
# tree (core_clk and pclk sit beside theirs), and the partitions' clock pin
set clock_root_port            core_clk
set apb_clock_port             pclk
set tree_ports                 {scan_clk}
set partition_clock_pin        clk

# Mean insertion delay of the partition's registers at each corner, from
# its own clock report on the routed layout. The tree is balanced so that
# a partition's pin arrival plus this equals the mean arrival at the top's
# registers, on average over the balance corners.
set partition_insertion_report final_clock_%s.txt
set balance_corners            {SS FF}
set balance_tolerance          6.0

# The partition registers are clocked this much after the top's. An offset
# of 20 ps, averaged over SS and FF, came out at 24 to 44 ps at SS and 8 to
# 18 ps at FF (R39), since the partition's own tree shrinks more between
# the corners than the top's, and it moved the flat timing's port reference
# later at SS (input ports -27.8 ps, R41). The class budgets of
# specification 14.3 take the partitions balanced to the top's registers,
# and the repair holds each pin to its budget (flow/partition_budgets.tcl).
set partition_offset_target    0.0

# Balance buffers: the delay assumed for the first, and the most rounds
set pad_step_estimate          15.0
set pad_rounds_most            12

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin               10.0
set hold_margin                5.0

# The routed repair aims further, since sign-off read hold 2.7 ps below it
# (R30) and must show +5 ps. Hold repair pads only the ends that miss this
# margin: padding every end that met it narrowly took 18,400 buffers in the
# routed repair of R32 for 248 ends that missed (R37).
set eco_hold_margin            9.0
set hold_repair_options        {}

# Later input arrival (ps) at the core clock's input ports in the routed
# repair. Flat timing refers the port budgets to a partition register,
# whose late clock arrival at SS stood 21.2 ps after that of the top
# register that the top's own timing refers them to (R29, where
# spill_tready -> u_spill_final.fifo_head[8] missed by 3.1 ps). With both
# levels extracted alike, flat timing read the port paths about 4 ps below
# the top's own timing (R30 trial, 15 ps: ports +21.0 ps in flat timing).
# With the partitions balanced to the top's registers on average over SS
# and FF they stood 8.5 ps late at SS on average and up to 20.8 ps (R40),
# where flat timing read the update ports at -14.4 ps with 8 ps.
set port_setup_allowance       15.0

# Earlier input arrival (ps) for hold in the routed repair. The early clock
# arrival of the flat reference register stood 8.8 ps before the top's at
# FF in shift mode (R30 trial), and with 8 ps spill_tready ->
# u_spill_final.fifo_head[50] held by +0.1 ps only in flat timing, the
# repair having stopped 3 ps short of the allowance against setup.
#
# The placed stages time the ports without either: their setup repair also
# mends hold on estimated clocks, and with the allowances it drew hold
# buffers onto the spill_tready paths until the repair of the global route
# stage was taken back (R30 trials).
#
# With the partitions balanced to the top's registers, the flat reference
# stood 7.6 ps before the top's at FF (R42), and 11 ps kept three delay
# cells on upd6_data[36], which the trim could not take one of by 2.1 ps:
# 39.9 ps of hold in flat timing and -0.6 ps of setup at SS.
set port_hold_allowance        8.0

# Shares (%) of the slew and load limits kept in hand. The sign-off
# extraction read the scan enable leaves at the top's port registers 12 %
# slower than the ECO stage's, over the 320 ps limit.
set slew_margin                20.0
set cap_margin                 10.0

# Every mode holds scan_en by case analysis, so its tree would get no slew
# in the flow: a setup repair left an INVx1 driving 105 um of it at 0.45 ns
# (R28). The electrical repair and report release it in shift mode, which
# holds it at 1, and time no path from it. Released for the whole stage, it
# drew 1,422 hold buffers (R28) and 6,442 (R30 trial), since the scan
# flops' data checks then stand in shift mode. test_mode, held in every
# mode too, went the same way: a chain of INVx1 repair buffers drove its
# net to the partitions at 0.37 ns, which sign-off failed (R60).
set flow_free_ports            {shift scan_en 1 shift test_mode 1}

# Buffer of a data port that placement left unbuffered
set port_buffer                BUFx4_ASAP7_75t_R
# Synthesis's cells left out here too; OR2x2 for the V0.M1.AUX.3 markers on
# its pins (R39, R42)
set backend_dont_use           {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx* OR2x2_ASAP7_75t_*}

# Delay cells for hold repair, which the list above bars with the other
# weak cells. The update port registers need 60 to 90 ps at FF behind their
# input ports, since the ports count from the early arrival of the mean
# register and the registers capture late; BUFx2 gives 13 ps a cell and
# HB4xp67 34 ps for 1.4 times its area (R37).
set hold_cells                 {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Depth of the notch band on the spill pins' layer, and the clearance
# beside each pin of its slot in the band: one wire and two spacings, as
# the floorplan leaves beside the pins.
set notch_band                 1.0
set notch_pin_clearance        0.072

# Clock nets are routed on M5 to M7, as the tree was estimated. Left to
# the lower layers, the global-route estimate put the tree about 100 ps
# later than extraction, and the partitions' balance and the hold repair
# followed that error.
set clock_route_layers         {M5 M7}

# Capacity held back per layer for the detailed router. The top's cells
# stand sparse in the channels, so pin access needs far less than in the
# partition. The partition's values (M2 0.50 to M6 0.15) left 5,400 tracks
# of horizontal overflow where the row channel meets the column channels,
# and M2 0.30, M4 0.15, M6 0.10 still 1,200. M2 0.20 and 0.15 left a
# dozen edges there a track short after the hold repair. With the hold
# repair moved after routing, M2 0.05 and M4 0.05 still left two gcells a
# track short at the corners of u_part4 and u_part5 on the row channel,
# which the partitions half cover, where the detailed router had found
# free tracks before. On the 729 um die of R28, M6 0.05 left seven edges
# there a track short; with M6 at 0.00 global routing passed, but 170
# violations stayed after detailed routing at the same corner, which the
# wider row channel relieves instead. The partition of release 1.1 moved
# its pins, and M6 0.05 left seven edges a track short in the row channel
# between u_part4 and u_part5 at the first global route (R39); M6 now goes
# without a reserve.
set route_adjust               {M2 0.00 M3 0.15 M4 0.00 M5 0.10 M6 0.00 M7 0.10}
set route_setup_margin         15.0

# Rounds against overflow; given, the router also stops ending early
set route_iterations           100

# Detailed routing starts only from a global route without overflow and
# within this setup slack (ns), which it would not mend.
set route_gate_setup           -0.030

# The platform gives M8 and M9 no resistance, which the extraction and
# grid steps refuse once the mesh is there. Resistance is the extraction
# rules', in setRC.tcl's units, with M7's capacitance; no signal is routed
# there.
set mesh_layer_rc              {M8 {8.4e-3 1.47030e-01} M9 {8.9e-3 1.47030e-01}}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Rounds of partition clock trim and of repair, each routed and extracted
set trim_rounds_most           2
set repair_rounds_most         2
set reroute_attempts_most      3
set marker_window              2.0
set eco_setup_margin           10.0

# Hold buffers from the estimated stages come off every path whose setup
# slack is under this bound, a whole cycle, where the extracted layout does
# not need them, keeping the hold margin and this reserve in every scene.
# The clock estimate of those stages put the partitions up to 90 ps early,
# and their buffers had been taken off only within 25 ps of the setup limit.
set trim_setup_below           690.0
set trim_hold_reserve          2.0

# ----------------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------------

set filler_cells {}
foreach flavour {R L SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${size}_ASAP7_75t_$flavour
    }
}

# The memory views inside the partitions are placeholders without a layout
set gds_allow_empty            {fake.*}
