# ----------------------------------------------------------------------------
# jizera_sme.limits.toml
# Specification limits of the Jizera-SME top level
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 28000                        # twice the planned 14,000 top cells

[limits]
ir_drop_pct = 1.5                    # top share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"       # TopMetal2 belongs to the chip

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.2727              # 137.5 MHz
uncertainty_ns = [0.05, 0.2182]      # hold, setup

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 25.0                # 40 MHz
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0                # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["hit*"]
modes    = ["func"]
input_ns = [0.0, 2.6]                # adjacent link receiver

[[timing.port]]
name     = ["seed_*", "run_hold"]
modes    = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name      = ["result_*"]
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]              # register port, cfg_clk
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]              # tester, a quarter of the shift period
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# Figures of the sustained workload, in un-held compute cycles. Two lanes
# must take a seed every 6 cycles within 60 cycles of latency, three lanes
# a seed every 4 cycles within 52.

[[goal]]
figure = "bench_lanes"
min    = 2
max    = 3

[[goal]]
figure = "seed_interval_margin_cycles"
value  = "bench_seed_interval_cycles + 2 * bench_lanes - 10"
max    = 0

[[goal]]
figure = "latency_margin_cycles"
value  = "bench_latency_cycles + 8 * bench_lanes - 76"
max    = 0

[[goal]]
figure = "bench_dropped_seeds"
max    = 0

# A seed may be dropped only when every tile is busy. A bench run with
# random seed arrivals at the full rate and in bursts prints
# 'FIGURE free_tile_drops N': the seeds that it saw dropped while a tile
# was free. (The workload run, at the regular rate, keeps dropped_seeds 0.)
[[goal]]
figure = "bench_free_tile_drops"
max    = 0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: the L outline's bounding box that 52% utilization of
# the top's own area gives around four tiles of the frozen size (9,087,210
# um2 die, 51.0% over the top's own area), with 1% for the rounding of the
# utilization targets.
[[goal]]
figure = "die_area_um2"
max    = 9180000
