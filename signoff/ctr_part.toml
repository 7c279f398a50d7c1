# ----------------------------------------------------------------------------
# ctr_part.toml
# Partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/ctr_part.limits.toml"
design  = "designs/ctr_part.json"

[files]
synth = "build/ctr_part/synth/ctr_part.v"
def   = "build/ctr_part/final.def"
gds   = "build/ctr_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctr_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctr_part_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ctr_part_bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets by pin class (specification 14.3), each binding the pins that it
# names in its modes. The last entry gives the other pins 45 % of the cycle
# left to the top on inputs and 55 % on outputs, with neither a least
# arrival nor a hold time.
[[timing.port]]
name     = ["upd_valid", "upd_data*"]
modes    = ["func", "bist"]
input_ns = [0.005, 0.400]

[[timing.port]]
name     = "spill_credit*"
modes    = ["func", "bist"]
input_ns = [0.010, 0.345]

[[timing.port]]
name     = ["rst_n", "bist_mode", "bist_start"]
modes    = ["func", "bist"]
input_ns = [0.020, 0.400]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func", "bist"]
input_ns = [0.005, 0.427]

[[timing.port]]
name     = "scan_in*"
modes    = ["func", "bist"]
input_ns = [-0.025, 0.31]

[[timing.port]]
name      = ["color_valid", "color_value*"]
modes     = ["func", "bist"]
output_ns = [-0.035, 0.414]

[[timing.port]]
name      = "bist_done"
modes     = ["func", "bist"]
output_ns = [-0.015, 0.414]

[[timing.port]]
name      = ["spill_valid*", "spill_data*"]
modes     = ["func", "bist"]
output_ns = [-0.032, 0.400]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "bist"]
output_ns = [-0.024, 0.414]

[[timing.port]]
name     = ["upd_valid", "upd_data*", "ring_in_*"]
modes    = ["shift"]
input_ns = [-0.005, 4.5]

[[timing.port]]
name     = "spill_credit*"
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name     = ["rst_n", "bist_mode", "bist_start"]
modes    = ["shift"]
input_ns = [0.010, 4.5]

[[timing.port]]
name      = ["color_valid", "color_value*"]
modes     = ["shift"]
output_ns = [-0.028, 5.5]

[[timing.port]]
name      = ["spill_valid*", "spill_data*"]
modes     = ["shift"]
output_ns = [-0.025, 5.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [-0.016, 5.5]

[[timing.port]]
name      = "bist_done"
modes     = ["shift"]
output_ns = [-0.008, 5.5]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [-0.025, 6.0]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 45.0]
output_pct = [0.0, 55.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The Liberty copies drop the platform's placeholder clock energy and
# leakage, so that each macro counts with the specification's figure.
[[macro]]
name  = "fakeregfile_128x64"
lib   = { typical = "build/power/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lib   = { typical = "build/power/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x21"
lib   = { typical = "build/power/fakeram7_64x21.lib" }
model = ["rtl/models/fakeram7_64x21.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition takes test_mode for the test controller's interface, but the clock multiplexers that it selects stand at the top"

