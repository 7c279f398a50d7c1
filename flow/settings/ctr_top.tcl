# ============================================================================
# ctr_top.tcl
# Top-level layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is an L: a box twice as wide as it is tall, less the north-east
# notch (x above 0.55 W, y above 0.6 H) that holds the host DMA engine.
set box_aspect          2.0
set notch_x             0.55
set notch_y             0.60
set core_margin         1.08
set site_name           asap7sc7p5t

# Heights in steps of 2.7 um put the notch corner, the core edges and the
# half width on whole rows and sites.
set outline_step        2.7

# Partition columns C0 to C4, west to east, and rows (0 south, 1 north)
set partition_slots {
    u_part0 {0 0}  u_part1 {0 1}
    u_part2 {1 0}  u_part3 {1 1}
    u_part4 {2 0}  u_part5 {2 1}
    u_part6 {3 0}
    u_part7 {4 0}
}
set partition_orientation R0

# The row channel carries about 350 wires east at its busiest cut (three
# spill streams of 75, one ring hop of 55, the north-row scan and BIST
# nets), against about 36 free horizontal tracks a micron on M2, M4 and M6.
# At 85 % track use that needs 11.5 um. Widths are rounded up so that the
# partitions stand on the sites and on the M5 and M6 tracks of their pins.
set channel_least       11.5
# The row channel also meets the column channels and takes the north row's
# south pins. At 11.54 um the routed top of R28 left 170 violations after
# detailed routing where it meets the column channel of C1 and C2; 11.9 um
# is what the die height leaves it with a 1.5 um north margin.
set row_channel_least   11.9
# Reach of the soft blockage over each channel crossing beyond the column
# channel's edges, along the row channel. With the partition of the
# row-end strap fix, 3 um left 29 edges short just east of the C1 and C2
# crossing; 8 um routed clean.
set crossing_reach      8.0
set channel_most        12.0
set column_step         0.432
set row_step            0.064

# Least margins by content: APB bridge, test logic and about 300 pins west,
# port registers and the horizontal scan, reset and ring return wires south,
# the BIST scheduler east, the final spill merge in the strip under the
# notch. The first merge stage of u_part5 takes one channel width between
# that partition and the notch.
set west_least          10.8
set south_least         16.2
# The north margin carries west-to-east wires over the north partitions.
# At 1.13 um the routed top of R28 overflowed there by one track on 396
# gcell edges.
set north_margin        1.5
set east_least          20.0
set strip_least         20.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals start on M2: the router's M1 jogs beside cell pins widened the
# metal round a pin's V0 on both sides, which the deck's V0.M1.AUX.3 rule
# forbids (one marker in R28, two in the sampled windows of R30).
set signal_layers       {M2 M7}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_south     M5
set pin_layer_notch     M5
set pin_layer_west      M4
set pin_corner_gap      2.0
set pipe_ports          {upd%d_* color%d_*}
set clock_ports         {core_clk core_rst_n}
set spill_data_ports    {spill_tdata*}
set spill_control_ports {spill_tvalid spill_tready}
set west_ports          {pclk presetn apb_* scan_clk scan_en test_mode scan_in* scan_out* bist_req bist_ack}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25
set partition_halo      1.08
set rail_width          0.018
set rail_pitch          0.54

# Straps as width, spacing, pitch and offset. M7 lands on the partitions'
# M6 supply pins, and M8 and M9 form the mesh under the bumps.
set strap_m5            {0.12 0.072 5.4 0.300}
set strap_m6            {0.288 0.096 5.4 0.513}
set strap_m7            {0.544 0.192 5.4 1.0}
set mesh_m8             {1.6 1.0 10.8 2.0}
set mesh_m9             {1.6 1.0 10.8 2.0}

# Via cut pitches that keep the V6 and V8 cuts at the deck's spacing
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# Each supply has its own bump array, the two offset by half a pitch
set bump_pitch          43.2
set bump_pad            16.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
# Synthesis's cells left out here too; OR2x2 for the V0.M1.AUX.3 markers on
# its pins (R39, R42)
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx* OR2x2_ASAP7_75t_*}
