# ----------------------------------------------------------------------------
# ctr_top.toml
# Top-level sign-off configuration
# ----------------------------------------------------------------------------

# The bump feed points, the [power] sources, are written by the top's
# floorplan stage, and a copy of them is kept beside this file.
include = ["signoff/ctr_top.limits.toml", "signoff/ctr_top.power.toml"]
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

# The scan inputs reach no check in the functional and memory test modes,
# where their arrival takes the update ports' budget.
[[timing.port]]
name     = "scan_in"
modes    = ["func", "bist"]
input_ns = [0.0, 0.28]

# Every port but the scan ports takes the scan budget in shift. The tester
# changes the functional inputs only at its input strobe, 4 ns after the
# scan clock edge, so that is their least arrival too.
[[timing.port]]
name      = ["upd*", "color*", "spill_*", "apb_*"]
modes     = ["shift"]
input_ns  = [4.0, 4.0]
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
scheme = "reset"
from   = ["reset_west_n"]
reason = "the core half's reset register clears the APB side's core-ready reset synchronizer, which releases it on pclk"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func", "bist"]
reason = "scan_en is held low outside shift mode, so the partitions' scan flops ignore their scan inputs"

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
# Structure
# ----------------------------------------------------------------------------

# The beat's zero fields are tied low.
[[allow]]
what   = "constant_output"
names  = [
          "spill_tdata[56]", "spill_tdata[57]", "spill_tdata[58]", "spill_tdata[59]", "spill_tdata[60]", "spill_tdata[61]",
          "spill_tdata[62]", "spill_tdata[63]", "spill_tdata[80]", "spill_tdata[81]", "spill_tdata[82]", "spill_tdata[83]",
          "spill_tdata[84]", "spill_tdata[85]", "spill_tdata[86]", "spill_tdata[87]", "spill_tdata[88]", "spill_tdata[89]",
          "spill_tdata[90]", "spill_tdata[91]", "spill_tdata[92]", "spill_tdata[93]", "spill_tdata[94]", "spill_tdata[95]",
          "spill_tdata[96]", "spill_tdata[97]", "spill_tdata[98]", "spill_tdata[99]", "spill_tdata[100]", "spill_tdata[101]",
          "spill_tdata[102]", "spill_tdata[103]", "spill_tdata[104]", "spill_tdata[105]", "spill_tdata[106]", "spill_tdata[107]",
          "spill_tdata[108]", "spill_tdata[109]", "spill_tdata[110]", "spill_tdata[111]", "spill_tdata[112]", "spill_tdata[113]",
          "spill_tdata[114]", "spill_tdata[115]", "spill_tdata[116]", "spill_tdata[117]", "spill_tdata[118]", "spill_tdata[119]",
          "spill_tdata[120]", "spill_tdata[121]", "spill_tdata[122]", "spill_tdata[123]", "spill_tdata[124]", "spill_tdata[125]",
          "spill_tdata[126]", "spill_tdata[127]"
]
reason = "bits 63 to 56 and 127 to 80 of a spill beat are zero by the record layout of the specification, section 7.2"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after placement"
