# ----------------------------------------------------------------------------
# jizera_tile.limits.toml
# Specification limits of the fit tile
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 34000                        # twice the planned 17,000 cells

[limits]
ir_drop_pct = 1.5                    # tile share of the 3% per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "Metal5"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.2727              # 137.5 MHz
uncertainty_ns = [0.05, 0.2182]      # hold, setup

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0                # scan shift, 25 MHz
uncertainty_ns = [0.05, 1.2]

# The partition's port budgets follow the top's floorplan, so they are set
# in the tile's own configuration and not here.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: the square tile outline that 58% utilization gives
# for the frozen tile (1,310,640 um2 die, 57.3% of the rows at placement),
# with 1% for the rounding of the utilization target.
[[goal]]
figure = "die_area_um2"
max    = 1324000
