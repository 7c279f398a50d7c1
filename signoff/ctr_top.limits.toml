# ----------------------------------------------------------------------------
# ctr_top.limits.toml
# Top-level sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.69

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 0.69
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "upd*"
modes    = ["func", "bist"]
input_ns = [0.0, 0.28]

[[timing.port]]
name      = "color*"
modes     = ["func", "bist"]
output_ns = [0.0, 0.276]

[[timing.port]]
name     = "spill_tready"
modes    = ["func", "bist"]
input_ns = [0.0, 0.28]

[[timing.port]]
name      = ["spill_tvalid", "spill_tdata"]
modes     = ["func", "bist"]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = "apb_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = ["scan_in", "scan_en"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_pct"
min    = 100.0

[[goal]]
figure = "bench_color_latency_cycles"
max    = 14

[[goal]]
figure = "bench_bist_cycles"
max    = 19999

# Bounding box of the L-shaped die, 729.0 x 364.5 um, around partitions at
# 62 % utilization
[[goal]]
figure = "die_area_um2"
max    = 265721.0
