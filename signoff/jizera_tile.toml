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
# Design rules
# ----------------------------------------------------------------------------

# The tile's layout carries its own metal fill (flow/fill.py), so the kit's
# density rules are judged on it.
[decks]
density = true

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
# Structure
# ----------------------------------------------------------------------------

# Each station's road field is broadcast whole, 16 bits, but the capture
# registers only its first tube and width, the low 8 bits. The upper bits
# stay on the pins, driven by the top and read by nothing.
[[allow]]
what   = "unread_input"
names  = [
  "bcast_road[8]", "bcast_road[9]", "bcast_road[10]", "bcast_road[11]", "bcast_road[12]", "bcast_road[13]",
  "bcast_road[14]", "bcast_road[15]", "bcast_road[24]", "bcast_road[25]", "bcast_road[26]", "bcast_road[27]",
  "bcast_road[28]", "bcast_road[29]", "bcast_road[30]", "bcast_road[31]", "bcast_road[40]", "bcast_road[41]",
  "bcast_road[42]", "bcast_road[43]", "bcast_road[44]", "bcast_road[45]", "bcast_road[46]", "bcast_road[47]",
]
reason = "road bits above the first tube and width, broadcast with the whole road field and not read by the tile"

# The tile has no reset synchronizer, so test mode has no load inside it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test mode selects the reset bypass of the top's synchronizers only; the tile keeps the pin of the common test interface"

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
