# =============================================================================
# pdn.tcl  Supply nets, cell rails and M5 straps of both levels
# =============================================================================

# Further options after the grid's name go to the M5 straps.
proc pdn_core_grid {grid args} {
  # Supply nets
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Rails and straps
  define_pdn_grid -name $grid -voltage_domains CORE -pins $::supply_pin_layer
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3 {*}$args
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
}
