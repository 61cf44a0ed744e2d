# =============================================================================
# report.tcl  Stage timing, area and cell reports
# =============================================================================

# Worst paths, summary figures and a metrics file for the run table.
proc flow_report {stage} {
  set reports $::env(BLOCK_DIR)/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  # Timing
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 1 > $reports/${stage}_setup.txt
  report_checks -path_delay max -group_path_count 500 -sort_by_slack -format end -digits 1 \
    > $reports/${stage}_setup_ends.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.txt
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns  [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]

  # Cells
  set cells 0
  set area  0.0
  set slvt  0
  set flops 0
  set taps  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr flops
    }
  }
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }

  set metrics [dict create \
    stage          $stage \
    setup_wns_ps   [format %.1f [sta::time_sta_ui $setup_wns]] \
    setup_tns_ps   [format %.1f [sta::time_sta_ui $setup_tns]] \
    hold_wns_ps    [format %.1f [sta::time_sta_ui $hold_wns]] \
    cells          $cells \
    flops          $flops \
    taps           $taps \
    cell_area_um2  [format %.1f $area] \
    core_area_um2  [format %.1f $core_area] \
    utilization    [format %.4f [expr {$area / $core_area}]] \
    slvt_share     [format %.4f [expr {$cells ? double($slvt) / $cells : 0}]]]
  set channel [open $reports/${stage}_metrics.json w]
  puts $channel "\{"
  set lines {}
  dict for {key value} $metrics {
    if {[string is double -strict $value]} {
      lappend lines "  \"$key\": $value"
    } else {
      lappend lines "  \"$key\": \"$value\""
    }
  }
  puts $channel [join $lines ",\n"]
  puts $channel "\}"
  close $channel
  dict for {key value} $metrics {
    puts [format "%-14s %s" $key $value]
  }
}
