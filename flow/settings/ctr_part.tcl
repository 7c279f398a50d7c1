# ============================================================================
# ctr_part.tcl
# Partition layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core once scan flops, the clock tree and
# hold buffers are in; the netlist's cells are grown by cell_growth for that.
# The growth is measured: the routed partition of run R19 held 5,582.8 um2
# of cells and 133.9 um2 of taps over 4,567.9 um2 of synthesized cells, a
# ratio of 1.2515 (specification, section "Die and partition size").
set utilization     0.62
set cell_growth     0.2515
set core_aspect     1.40

# The outline stays that of release 1.0, around which the top's die and
# channels are drawn. Synthesis against the class budgets of release 1.1
# gave 0.8 % more cell area, which the sizing above turns into a core
# 0.54 um wider.
set core_size       {110.70 165.24}
set core_margin     1.08
set site_name       asap7sc7p5t
set signal_layers   {M1 M6}

# Counter lane columns: one column of four macros a lane, half of the lanes
# on each edge, with the outer lane's logic in a channel between the two.
set lane_channel    14.04
# The outer lane's logic reaches the core across the inner column, whose
# macros block M1 to M4 and leave M6 between its straps; the first routed
# partition overflowed there. Gaps of ten rows between stacked macros give
# those nets M2 and M4 passages.
set macro_stack_gap 2.70
# The gap between the region tables and the counter columns above them is
# twice meter_gap. At 21 rows it keeps the block within 167.8 um of height,
# which puts the top's die at 364.5 um.
set meter_gap       5.67
set center_least    40.0

# Instance names that give a macro's lane and place in its column
set counter_macro_regex {g_counter\D*(\d+)\D.*g_macro\D*(\d+)\D}
set region_macro_regex  {g_counter\D*(\d+)\D.*u_relocate}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# East and west signals cross the macro columns, which block M1 to M4, so
# side pins sit on M6; south pins on M5.
set pin_layer_side  M6
set pin_layer_south M5
set south_ports     {upd_valid upd_data* color_valid color_value* clk rst_n}
set east_ports      {spill_valid* spill_data* spill_credit* ring_in_* ring_out_*}
set west_ports      {scan_in* scan_out* scan_en test_mode bist_mode bist_start bist_done}

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set macro_row_halo  2.16
set macro_pin_band  0.10
set rail_width      0.018
set rail_pitch      0.54
set strap_m5        {0.12 0.072 5.4 0.300}
set strap_m6        {0.288 0.096 5.4 0.513}
set rail_end_margin 0.15
set rail_end_reach  1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.68
# Synthesis's cells left out here too; OR2x2 for the V0.M1.AUX.3 markers on
# its pins (R39, R42)
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx* OR2x2_ASAP7_75t_*}
