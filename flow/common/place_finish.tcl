# =============================================================================
# place_finish.tcl  Setup repair, legalization and reports of the place stage
# =============================================================================
# The last steps of both levels' place.tcl: setup repair on the placement
# estimate, legalization with mirroring, a check that every cell's supply
# pins are on a net, and the stage's reports and database.
source $::env(FLOW_DIR)/common/mirror.tcl

proc flow_place_finish {block_dir} {
  # Setup repair and legalization
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  detailed_placement
  flow_mirror
  check_placement -verbose

  # Reports
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  estimate_parasitics -placement
  flow_report 4_place
  write_db $block_dir/4_place.odb
}
