# =============================================================================
# metal_check.tcl  Router's check of a spliced metal patch, in its own session
# =============================================================================
# The router keeps the design that it read at its first command, so a check
# in the stage's own session would judge the first round's wires again.
# Reads METAL_CHECK_DB and writes the markers inside METAL_CHECK_BOX
# (database units) to METAL_CHECK_OUT, as the sign-off's routing check
# reads a routed database.
read_db $::env(METAL_CHECK_DB)
set block [ord::get_db_block]
drt::check_drc -box $::env(METAL_CHECK_BOX) -output_file $::env(METAL_CHECK_OUT) -marker_name metal_check
set category [$block findMarkerCategory metal_check]
if {$category eq "NULL"} {
  error "metal check: the check wrote no marker category"
}
puts "METAL CHECK MARKERS [$category getMarkerCount]"
