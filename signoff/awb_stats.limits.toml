# ============================================================================
# awb_stats.limits.toml : statistics partition sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 48000                       # twice the planned 24,000 cells

# ----------------------------------------------------------------------------
# Power integrity
# ----------------------------------------------------------------------------
# The specification allows 3% static drop per rail at 1.25 times the
# workload's draw. Static drop is linear in current, so the bar at the
# workload's own draw is 2.4%, of which the partition takes 0.4%.
[limits]
ir_drop_pct = 0.4

[power.macro_mw]
fakeregfile_128x64 = 1.2

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "mbist"]
period_ns      = 0.8888             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------
# Pixels accepted per clock while streaming, from the workload's
# 'FIGURE pixel_rate' line.
[[goal]]
figure = "bench_pixel_rate"
min    = 1.9

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Fixed at RTL freeze: 44.712 x 149.580 um at 53% utilization.
[[goal]]
figure = "die_area_um2"
max    = 6688.1
