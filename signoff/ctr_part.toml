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

# The partition owns 45 % of the cycle on inputs and leaves 55 % to the top
# on outputs, in every mode and on the clock of that mode.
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

