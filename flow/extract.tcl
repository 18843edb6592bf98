# ----------------------------------------------------------------------------
# extract.tcl
# Extracted parasitics of the routed database
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/route.odb

# Extraction rewrites the wires and drops the router's patches, so it runs
# in a session of its own and the routed database is never written back.
set rcx_rules $kit_platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/route.spef
