# ============================================================================
# awb_top.limits.toml : top-level sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 34000                       # twice the planned 17,000 cells

# ----------------------------------------------------------------------------
# Power integrity
# ----------------------------------------------------------------------------
# The specification allows 3% static drop per rail at 1.25 times the
# workload's draw. Static drop is linear in current, so the bar at the
# workload's own draw is 2.4%, of which the top takes 2.0%.
[limits]
ir_drop_pct = 2.0

[power.macro_mw]
fakeram_256x64  = 1.5
fakeram_256x128 = 2.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 0.8888             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "mbist"]
period_ns      = 1.7776             # 562.5 MHz, core clock divided by two
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "tck"
period_ns      = 20.0               # 50 MHz, every mode
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["pix*_tdata", "pix*_tvalid", "pix*_tuser", "pix*_tlast"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.40]

[[timing.port]]
name      = ["gain*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.36]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name       = ["tms", "tdi", "tdo"]
input_pct  = [0, 40]                # of the TCK period
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------
# Cycles from the start of a zone's search to its peak, from the
# workload's 'FIGURE zone_cycles' line; the specification plans about 14,000.
[[goal]]
figure = "bench_zone_cycles"
max    = 15000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Fixed at RTL freeze: 348.624 x 217.890 um (1.600:1), partitions at 53%
# utilization and channels under 10 um.
[[goal]]
figure = "die_area_um2"
max    = 75962
