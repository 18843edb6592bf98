# ----------------------------------------------------------------------------
# jizera_tile.toml
# Sign-off configuration of the fit tile
# ----------------------------------------------------------------------------

include = "signoff/jizera_tile.limits.toml"
design  = "designs/jizera_tile.json"

[files]
synth = "build/jizera_tile/synth.v"
odb   = "build/jizera_tile/final.odb"
gds   = "build/jizera_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/jizera_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/jizera_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived from the top's drawn placement, from the farthest driver to the
# pins of u_tile3, in flow/constraints/jizera_tile_timing.sdc.

[[timing.port]]
name     = ["bcast_*", "hold", "conf_*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name      = ["fit_*"]
modes     = ["func"]
output_ns = [0.0, 3.2]

# The scan ports are timed at the compute clock in functional mode too,
# against half its period. Their tester budget applies in shift mode.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The tile is tested inside the top's bench, whose SRAM wrappers hold the
# kit's macros.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
