# ============================================================================
# ctr_top_shift.sdc
# Top-level timing in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

# The clock multiplexers put the scan clock on the core and APB trees
set period 10000.0
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 20.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   8.0 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable and the test clock selection on, which stops
# the core and APB clocks at their multiplexers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The core and APB clocks are held low during shift, and their only loads
# are the deselected inputs of the clock multiplexers
set_case_analysis 0 [get_ports {core_clk pclk}]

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

set scan_outside [at_mean_arrival scan_clk]
set port_budget  4000.0

# Input ports are timed earlier for hold by ::port_flow_hold_margin (ps) in
# the layout flow's repair stages only, as the functional constraints
# explain; sign-off, flat timing and the views leave it unset.
set scan_input_min [expr {0.0 - ([info exists ::port_flow_hold_margin] ? $::port_flow_hold_margin : 0.0)}]

# Scan chains
set_input_delay  {*}$scan_outside -max $port_budget [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_outside -min $scan_input_min [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0          [get_ports {scan_out[*]}]

# The tester holds the functional inputs through shift and changes them
# only at its input strobe, 4 ns after the scan clock edge. Timed from the
# edge itself, their paths into the D pins of scan flops, which capture
# nothing while scan_en is high, drew about 3,700 hold buffers onto the
# update port registers (R37).
set functional_input_min $port_budget

# Updates and colors
set_input_delay  {*}$scan_outside -max $port_budget [get_ports {upd*}]
set_input_delay  {*}$scan_outside -min $functional_input_min [get_ports {upd*}]
set_output_delay {*}$scan_outside -max $port_budget [get_ports {color*}]
set_output_delay {*}$scan_outside -min 0.0          [get_ports {color*}]

# Spill stream
set_input_delay  {*}$scan_outside -max $port_budget [get_ports {spill_tready}]
set_input_delay  {*}$scan_outside -min $functional_input_min [get_ports {spill_tready}]
set_output_delay {*}$scan_outside -max $port_budget [get_ports {spill_tvalid spill_tdata[*]}]
set_output_delay {*}$scan_outside -min 0.0          [get_ports {spill_tvalid spill_tdata[*]}]

# APB
set_input_delay  {*}$scan_outside -max $port_budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$scan_outside -min $functional_input_min [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$scan_outside -max $port_budget [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$scan_outside -min 0.0          [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------------

# Both resets assert asynchronously into reset synchronizers and the BIST
# request enters a two-flop synchronizer, so these inputs are bounded to
# one core cycle of wire and logic and have no hold check.
set_max_delay 690.0 -ignore_clock_latency -from [get_ports {core_rst_n presetn bist_req}]
set_false_path -hold -from [get_ports {core_rst_n presetn bist_req}]

# The chip test controller synchronizes the BIST acknowledge, so the output
# is bounded like the request and has no hold check.
set_max_delay 690.0 -ignore_clock_latency -to [get_ports {bist_ack}]
set_false_path -hold -to [get_ports {bist_ack}]
