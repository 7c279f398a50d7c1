# ============================================================================
# ctr_top_bist.sdc
# Top-level timing in memory test mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 690.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

set apb_period 10000.0
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 20.0 [get_clocks apb_clk]
set_clock_uncertainty -hold   8.0 [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test clock selection and scan enable are off, so the clock multiplexers
# pass the core and APB clocks and the scan clock stays idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en held at 0 no scan flop selects its scan input. The library's
# conditional SI checks already drop out under that value, but each scan
# flop also carries an unconditional SI setup and hold check, which would
# time shift paths (scan_in to the first flop, each flop to the next) at
# the core clock. Those checks are removed in this mode; shift mode times
# the same paths at the scan clock. The bench asserts that scan_en is low
# whenever test_mode is low and while the memory test runs. In flat timing
# this line removes the partitions' scan checks as well.
set_disable_timing -from CLK -to SI [get_lib_cells {*/SDFH*}]

# A partition's scan inputs feed only the SI pins of its first scan flops.
# Its timing view, written in functional mode, carries those SI checks as
# arcs from clk to scan_in, and it serves the top's shift mode as well, so
# the arcs stay in the view and are removed here. Flat timing has no view.
foreach pin [get_lib_pins -quiet */ctr_part/scan_in*] {
    # SI check of a partition's first scan flop, void with scan_en low
    set_disable_timing -from clk -to [get_name $pin] [get_lib_cells */ctr_part]
}

# The scan clock is held low outside scan test, and its only load is the
# deselected input of the clock multiplexers
set_case_analysis 0 [get_ports scan_clk]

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
# Core clock ports
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# The reference register is the one nearest the mean clock arrival. Here
# that is a top register; flat timing, which sees every partition register,
# takes one of those, whose late arrival at SS was 21.2 ps later in R29.
# Its early arrival at FF came 8.8 ps earlier (scan clock, R30 trial). The
# layout flow's repair stages therefore set ::port_flow_margin and
# ::port_flow_hold_margin (ps) and time the input ports that much later for
# setup and earlier for hold; sign-off, flat timing and the views leave
# them unset.
set core_input_max [expr {280.0 + ([info exists ::port_flow_margin] ? $::port_flow_margin : 0.0)}]
set core_input_min [expr {0.0 - ([info exists ::port_flow_hold_margin] ? $::port_flow_hold_margin : 0.0)}]

# Updates and colors
set_input_delay  {*}$core_outside -max $core_input_max [get_ports {upd*}]
set_input_delay  {*}$core_outside -min $core_input_min [get_ports {upd*}]
set_output_delay {*}$core_outside -max 276.0 [get_ports {color*}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {color*}]

# Spill stream
set_input_delay  {*}$core_outside -max $core_input_max [get_ports {spill_tready}]
set_input_delay  {*}$core_outside -min $core_input_min [get_ports {spill_tready}]
set_output_delay {*}$core_outside -max 250.0 [get_ports {spill_tvalid spill_tdata[*]}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {spill_tvalid spill_tdata[*]}]


# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_outside -max 4000.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_outside -min 0.0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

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

# Scan chains carry data only in shift mode, where scan_clk times them.
# scan_in reaches only scan inputs, whose checks this mode removes (see
# Mode), so its arrival, the update ports' budget, times nothing; it is set
# so that every input has one. scan_out shows the last flop of each chain,
# which the chip's test controller reads only in shift mode; it crosses the
# die from the far partitions, so it is bounded to one core cycle, like the
# asynchronous outputs, and has no hold check.
set_input_delay  {*}$core_outside -max 280.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min 0.0   [get_ports {scan_in[*]}]
set_max_delay 690.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# APB to core crossing
# ----------------------------------------------------------------------------

# The bridge hands over by a request and acknowledge through two-flop
# synchronizers, with address, data and response held stable while they
# are read, so every path between the two clocks is bounded to one core
# cycle and has no hold check.
set_max_delay 690.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 690.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
