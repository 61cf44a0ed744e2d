# =============================================================================
# repair.tcl  Electrical and timing repair across both modes
# =============================================================================

# The functional mode holds scan_en at 0 and the shift mode holds it at 1
# for the shift paths, so the flow repairs each mode's paths under its own
# value. The scan enable and test mode trees are buffered with their ports
# free, because repair skips a net under case analysis (test_mode's net
# broke the slew limit at three clock gates' SE pins in run tile-12). Slew
# and capacitance are repaired to 10% inside their limits, because the
# detailed routes load some nets more than the estimate from placement or
# global routes did (up to 8% on the tile).
proc flow_repair_design {{slew_margin 10} {cap_margin 10}} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  set_case_analysis 0 $test_ports
}

proc flow_repair_timing {setup_margin hold_margin} {
  set scan_enable [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

  # Shift paths, from each flop to the next SI pin
  set_case_analysis 1 $scan_enable
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose

  # Functional paths
  set_case_analysis 0 $scan_enable
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose

  # Setup again, keeping the hold buffers
  # The hold buffers load nets that the first pass had closed. On the tile
  # mapped with the kit's weakest drives they left 32 endpoints down to
  # -101.8 ps after the clock tree (run tile-11), which 26 resizes and four
  # buffers mended.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
}
