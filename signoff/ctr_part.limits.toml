# ----------------------------------------------------------------------------
# ctr_part.limits.toml
# Partition sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.69

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 0.69
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64  = 1.5
macro_mw.fakeram7_64x21     = 0.4

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Block outline at 62 % utilization of the core by cells and macros
[[goal]]
figure = "die_area_um2"
max    = 18900.0
