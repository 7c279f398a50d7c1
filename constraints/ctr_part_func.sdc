# ============================================================================
# ctr_part_func.sdc
# Partition timing in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set period 690.0
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is off in functional operation, so shift paths are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The collar select only changes after four idle cycles on every macro (an
# RTL assertion checks this), so functional mode holds it at the functional
# path. Scan flops have only QN, hence the inverted value there. Where the
# register is not found both paths stay timed, which is the safe side.
set collar_value 0
set collar_pins [get_pins -quiet {*test_select*/Q *test_select*/QN}]
foreach pin $collar_pins {
    if {[string match */QN [get_full_name $pin]]} {
        set_case_analysis [expr {1 - $collar_value}] $pin
    } else {
        set_case_analysis $collar_value $pin
    }
}
if {![llength $collar_pins]} {
    puts "Warning: collar select register not found, test and functional macro paths both timed"
}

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

# The top drives every input from a register and captures every output in
# its channel register. Each pin class has its own share of the cycle,
# split from the paths measured across both levels, and a least arrival or
# hold time after the mean register edge (specification 14.3). The top
# balances the partition registers' mean clock arrival to its own and holds
# its side of every pin to these budgets in its repair.
set core_outside [at_mean_arrival core_clk]

# Update and color
set_input_delay  {*}$core_outside -max [expr {0.58 * $period}] [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$core_outside -min 5.0                     [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.60 * $period}] [get_ports {color_valid color_value[*]}]
set_output_delay {*}$core_outside -min -35.0                   [get_ports {color_valid color_value[*]}]

# Spill queue heads
set_input_delay  {*}$core_outside -max [expr {0.50 * $period}] [get_ports {spill_credit[*]}]
set_input_delay  {*}$core_outside -min 10.0                    [get_ports {spill_credit[*]}]
set_output_delay {*}$core_outside -max [expr {0.58 * $period}] [get_ports {spill_valid[*] spill_data[*]}]
set_output_delay {*}$core_outside -min -32.0                   [get_ports {spill_valid[*] spill_data[*]}]

# Register ring
set_input_delay  {*}$core_outside -max [expr {0.62 * $period}] [get_ports {ring_in_*}]
set_input_delay  {*}$core_outside -min 5.0                     [get_ports {ring_in_*}]
set_output_delay {*}$core_outside -max [expr {0.60 * $period}] [get_ports {ring_out_*}]
set_output_delay {*}$core_outside -min -24.0                   [get_ports {ring_out_*}]

# Reset and BIST control
set_input_delay  {*}$core_outside -max [expr {0.58 * $period}] [get_ports {rst_n bist_mode bist_start}]
set_input_delay  {*}$core_outside -min 20.0                    [get_ports {rst_n bist_mode bist_start}]
set_output_delay {*}$core_outside -max [expr {0.60 * $period}] [get_ports {bist_done}]
set_output_delay {*}$core_outside -min -15.0                   [get_ports {bist_done}]

# Scan chains, as in shift mode, since the timing view serves both
set_input_delay  {*}$core_outside -max [expr {0.45 * $period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min -25.0                   [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.55 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0                     [get_ports {scan_out[*]}]
