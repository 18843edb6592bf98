# ----------------------------------------------------------------------------
# jizera_sme.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/jizera_sme.limits.toml", "signoff/jizera_sme_power.toml"]
design  = "designs/jizera_sme.json"

# The top's layout holds four routed tiles of about 40,000 cells each, so
# every tool is given three times its usual time.
patience = 3

[files]
synth = "build/jizera_sme/synth.v"
odb   = "build/jizera_sme/final.odb"
gds   = "build/jizera_sme/final.gds"

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# The top's rule check runs the kit's main deck, front and back end, on the
# merged layout. The kit's extra rules are left out, as a release run leaves
# them out above 10,000 cells: on the merged top of run P10 the extra decks
# had not ended after 96 minutes. Each tile's layout is checked with the
# extra rules in the tile's own run; what the top adds around the tiles
# (its logic, the SRAM halos and the channels) is checked by the main deck
# only.
#
# The top's layout carries its own metal fill around the tiles and SRAMs
# (flow/fill.py), and the tiles bring theirs, so the kit's density rules
# are judged on the merged layout.
[decks]
extra_rules = false
density     = true

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/jizera_sme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/jizera_sme_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The scan ports are timed at the compute clock in functional mode too,
# against half its period. Their tester budget applies in shift mode.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The tile's netlist, written from its final database, lets the top's LVS
# compare each tile's layout inside the top.
[[macro]]
name = "jizera_tile"
lef  = "build/jizera_tile/abstract/jizera_tile.lef"
gds  = "build/jizera_tile/final.gds"
netlist = "build/jizera_tile/final.cdl"
lib  = { slow = "build/jizera_tile/abstract/jizera_tile_slow.lib", typical = "build/jizera_tile/abstract/jizera_tile_typ.lib", fast = "build/jizera_tile/abstract/jizera_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["request"]
reason = "register-port request from cfg_clk into u_control.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["ready", "done"]
reason = "handshake flags from clk into u_register_port.u_ready_sync and u_done_sync"

[[crossing]]
scheme = "qualified"
from   = ["access_write", "access_addr", "access_wdata"]
reason = "access fields held while the request is high, taken after its synchronized rise"

[[crossing]]
scheme = "qualified"
from   = ["access_result"]
reason = "result held from done until the request falls, taken after done is synchronized"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through jz_reset_sync"


# In shift mode both reset pins are held inactive and jz_reset_sync passes
# them in test mode. The crossing check searches functional mode only, and
# failed an entry for shift mode that matched nothing (run P10).

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Bits of the port words that the interface leaves without a function
# (Jizera-SME Interface, sections 3.2 and 3.3).
[[allow]]
what   = "unread_input"
names  = ["seed_data[60]", "seed_data[61]", "seed_data[62]", "seed_data[63]"]
reason = "bits 63:60 of the seed word are ignored by the interface's seed word"

[[allow]]
what   = "constant_output"
names  = ["result_data[16]"]
reason = "bit 16 of the result word is reserved and reads 0 by the interface's result word"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
