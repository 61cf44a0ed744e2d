# ==============================================================================
# power.tcl
# Flat power of the top and its tiles per activity window
# ==============================================================================

set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner   $::env(POWER_CORNER)
set out_dir  $::env(POWER_OUT)

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}

# The tile's netlist defines the module that the top instantiates, so the
# design links flat and no abstract view of the tile is read
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design monal_fst

set tiles [get_cells -filter "ref_name == fst_tile" *]
puts "design: [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles"
if {[llength $tiles] == 0} {
  error "the top instantiates no fst_tile"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
if {$::env(CLOCK_TRANSITION) ne ""} {
  set_clock_transition $::env(CLOCK_TRANSITION) [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

# Each network is reduced as it is read, which keeps its total capacitance
# and the driver's load model at a fraction of the memory of sixteen full
# tile networks
if {$::env(TOP_SPEF) ne ""} {
  read_spef -reduce $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -reduce -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  report_parasitic_annotation > $out_dir/parasitics.rpt
  set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
  set report [open $out_dir/parasitics.rpt a]
  puts $report "drivers $drivers"
  close $report
}

# ------------------------------------------------------------------------------
# Power per window
# ------------------------------------------------------------------------------

foreach {window activity} $::env(POWER_WINDOWS) {
  set start [clock seconds]
  read_saif -scope $::env(SAIF_SCOPE) $activity
  report_activity_annotation > $out_dir/$window.annotation.rpt
  report_power -format json -digits 6 > $out_dir/$window.power.json
  puts "window $window: [expr {[clock seconds] - $start}] s"
}

# ------------------------------------------------------------------------------
# Clock slew at the registers
# ------------------------------------------------------------------------------

# Internal power tables are extrapolated far beyond their range on a netlist
# without clock trees, so the worst propagated slew at a register clock pin
# is reported. Ideal clocks give every clock pin their own transition.
set report [open $out_dir/clock_slew.rpt w]
if {$::env(CLOCK_TRANSITION) ne ""} {
  puts $report "clock_transition_ps $::env(CLOCK_TRANSITION)"
} else {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  puts $report "clock_slew_ps $worst"
}
close $report
