# ----------------------------------------------------------------------------
# ctr_top.toml
# Top-level sign-off configuration
# ----------------------------------------------------------------------------

# The bump feed points are written by the top's floorplan stage, one M9
# point a bump, as the [power] sources.
include = ["signoff/ctr_top.limits.toml", "build/ctr_top/power_sources.toml"]
design  = "designs/ctr_top.json"

[files]
synth = "build/ctr_top/synth/ctr_top.v"
def   = "build/ctr_top_be/final.def"
gds   = "build/ctr_top_be/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctr_top_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ctr_top_bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets outside their own mode
# ----------------------------------------------------------------------------

# Every port but the scan ports takes the scan budget in shift.
[[timing.port]]
name      = ["upd*", "color*", "spill_*", "apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Partition and macros
# ----------------------------------------------------------------------------

# The partition is hardened once and placed eight times. Its views are
# written one corner per session.
[[macro]]
name = "ctr_part"
lef  = "build/ctr_part/views/ctr_part.lef"
gds  = "build/ctr_part/final.gds"
lib  = { slow = "build/ctr_part/views/ctr_part_SS.lib", typical = "build/ctr_part/views/ctr_part_TT.lib", fast = "build/ctr_part/views/ctr_part_FF.lib" }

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
reason = "both resets assert asynchronously into reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_req"]
reason = "the chip test controller raises the request on its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.u_pclk_half.request", "u_apb_bridge.u_core_half.acknowledge"]
reason = "the APB bridge hands over by request and acknowledge through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.u_pclk_half.request_write", "u_apb_bridge.u_pclk_half.request_address",
          "u_apb_bridge.u_pclk_half.request_data", "u_apb_bridge.u_core_half.response_error",
          "u_apb_bridge.u_core_half.response_data"]
reason = "address, data and response are held stable while the synchronized request or acknowledge is high"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after placement"
