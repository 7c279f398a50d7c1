# ============================================================================
# ctr_part_shift.sdc
# Partition timing in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

# The top's clock multiplexer puts the scan clock on the partition clock pin
set period 10000.0
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   8.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable and the test clock selection on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they carry twice the derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_64x21}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Scan clock ports
# ----------------------------------------------------------------------------

# The functional classes keep 45 % of the cycle on inputs and leave 55 % to
# the top on outputs. A scan input leaves 60 % to the top, whose chains
# reach it from the scan input port's 4 ns budget. Least arrivals and hold
# times count after the mean register edge (specification 14.3); the scan
# clock's longer path to both levels' registers moves the top's side about
# 9 ps earlier at FF than in the functional modes (R39).
set scan_outside  [at_mean_arrival scan_clk]
set input_budget  [expr {0.45 * $period}]
set output_budget [expr {0.55 * $period}]

# Scan chains
set_input_delay  {*}$scan_outside -max [expr {0.60 * $period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min -25.0          [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0            [get_ports {scan_out[*]}]

# Update and color
set_input_delay  {*}$scan_outside -max $input_budget  [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$scan_outside -min -5.0           [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$scan_outside -max $output_budget [get_ports {color_valid color_value[*]}]
set_output_delay {*}$scan_outside -min -28.0          [get_ports {color_valid color_value[*]}]

# Spill queue heads
set_input_delay  {*}$scan_outside -max $input_budget  [get_ports {spill_credit[*]}]
set_input_delay  {*}$scan_outside -min 0.0            [get_ports {spill_credit[*]}]
set_output_delay {*}$scan_outside -max $output_budget [get_ports {spill_valid[*] spill_data[*]}]
set_output_delay {*}$scan_outside -min -25.0          [get_ports {spill_valid[*] spill_data[*]}]

# Register ring
set_input_delay  {*}$scan_outside -max $input_budget  [get_ports {ring_in_*}]
set_input_delay  {*}$scan_outside -min -5.0           [get_ports {ring_in_*}]
set_output_delay {*}$scan_outside -max $output_budget [get_ports {ring_out_*}]
set_output_delay {*}$scan_outside -min -16.0          [get_ports {ring_out_*}]

# Reset and BIST control
set_input_delay  {*}$scan_outside -max $input_budget  [get_ports {rst_n bist_mode bist_start}]
set_input_delay  {*}$scan_outside -min 10.0           [get_ports {rst_n bist_mode bist_start}]
set_output_delay {*}$scan_outside -max $output_budget [get_ports {bist_done}]
set_output_delay {*}$scan_outside -min -8.0           [get_ports {bist_done}]
