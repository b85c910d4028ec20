# ============================================================================
# awb_top.toml : top-level sign-off configuration
# ============================================================================

include = ["signoff/awb_top.limits.toml", "signoff/awb_top_sources.toml"]
design  = "designs/awb_top.json"

# -D build=FOLDER judges another build tree. The partition enters by its
# routed views; -D views=abstract takes the placed abstract instead, for the
# early run before the partition is routed.
[vars]
build = "build"
views = "views"

[files]
synth = "$build/awb_top/synth.v"
odb   = "$build/awb_top/final.odb"
gds   = "$build/awb_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/awb_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/awb_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/awb_top/mbist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["cfg_phase"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.40]

[[timing.port]]
name      = ["pix*_tready", "bist_*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0, 40]

# scan_out is strobed by the tester in shift mode only. In the functional
# modes it shows a chain's last register to no receiver.
[[timing.port]]
name       = ["scan_out*"]
modes      = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.10]

# The tester drives and strobes every port against scan_clk in shift.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# RAM power views are copies of the kit's Liberty without internal power, so
# that each macro counts at its figure in [power.macro_mw] alone.
[[macro]]
name  = "awb_stats"
lef   = "$build/awb_stats/$views/awb_stats.lef"
gds   = "$build/awb_stats/final.gds"
lib   = { slow = "$build/awb_stats/$views/awb_stats_slow.lib", typical = "$build/awb_stats/$views/awb_stats_typical.lib", fast = "$build/awb_stats/$views/awb_stats_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lib   = "$build/macros/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
lib   = "$build/macros/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
lib   = "$build/macros/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset, asserted and released through the two stages of awb_reset_sync, so that every register takes it on a clock edge; outside that chain rst_n only gates the ready and valid ports and the gain ports to their reset values, which are outputs and hold no state"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset clears the TAP registers directly, as IEEE 1149.1 intends, and is released with TMS high so that the TAP stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_request"]
reason = "MBIST request from the TAP into the core through awb_sync"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_mbist_sync.bist_done"]
gated_by = ["u_tap.state"]
reason   = "MBIST done into the TAP through awb_sync, cleared from the TAP state in Test-Logic-Reset"

[[crossing]]
scheme = "qualified"
from   = ["u_stats*.bist_fail", "u_search.u_mbist*.fail"]
reason = "fail bits are steady from done until the core reset clears done and them together; they are sampled once the synchronized done is seen and taken only if done is seen again three tck edges later"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The stitch moves each partition scan_in pin from its top port to the
# lockup latch that ends its top segment. The partition reads that pin only
# while scan_en is high, as its own rtl check proves with scan_in left free,
# so the top compares it held at 0.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_stats*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, top segments and lockup latches are added by the flow after floorplan and global placement, and the partition scan_in pins are rewired onto the top segments"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches that the scan stitch puts where a chain changes between the core_clk and cfg_clk branches and ahead of each partition chain (flow/common/scan_stitch.tcl)"

[[allow]]
what   = "constant_output"
names  = ["gain*_data[16]", "gain*_data[17]", "gain*_data[18]", "gain*_data[19]", "gain*_data[20]", "gain*_data[21]", "gain*_data[22]", "gain*_data[23]", "gain*_data[24]", "gain*_data[25]", "gain*_data[26]", "gain*_data[27]", "gain*_data[28]", "gain*_data[29]", "gain*_data[30]", "gain*_data[31]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The G gain is always 0x1000 (Aoraki-AWB Interface, section 5), and the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "Every register is a 32-bit word at a word address, so the two low address bits select nothing (Aoraki-AWB Interface, section 6)"

