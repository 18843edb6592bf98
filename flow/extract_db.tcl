# ----------------------------------------------------------------------------
# extract_db.tcl
# Extracted parasitics of a named database
# ----------------------------------------------------------------------------

source flow/open.tcl
read_db $::env(EXTRACT_DB)
source flow/wire_rc.tcl
source flow/extract_corners.tcl
extract_corners $::env(EXTRACT_PREFIX)
