# =============================================================================
# metal_check.tcl  Router's check of spliced wires, in its own session
# =============================================================================
# The router keeps the design that it read at its first command, so a check
# in the stage's own session would judge the first round's wires again.
# Reads METAL_CHECK_DB and writes the markers inside METAL_CHECK_BOX
# (database units: one box x0 y0 x1 y1, or a list of such boxes) to
# METAL_CHECK_OUT, as the sign-off's routing check reads a routed database.
read_db $::env(METAL_CHECK_DB)
set block [ord::get_db_block]
set boxes $::env(METAL_CHECK_BOX)
if {[llength [lindex $boxes 0]] == 1} {
  set boxes [list $boxes]
}
set out [open $::env(METAL_CHECK_OUT) w]
set total 0
set index 0
foreach box $boxes {
  set name metal_check_$index
  set file $::env(METAL_CHECK_OUT).$index
  drt::check_drc -box $box -output_file $file -marker_name $name
  set category [$block findMarkerCategory $name]
  if {$category eq "NULL"} {
    error "metal check: the check of box $index wrote no marker category"
  }
  incr total [$category getMarkerCount]
  if {[file exists $file]} {
    set channel [open $file]
    puts -nonewline $out [read $channel]
    close $channel
    file delete $file
  }
  incr index
}
close $out
puts "METAL CHECK MARKERS $total"
