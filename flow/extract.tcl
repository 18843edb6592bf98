# ----------------------------------------------------------------------------
# extract.tcl
# Extracted parasitics of the routed database
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $out/route.odb
source flow/wire_rc.tcl

# Extraction rewrites the wires and drops the router's patches, so it runs
# in a session of its own and the routed database is never written back.
source flow/extract_corners.tcl
extract_corners $out/route
