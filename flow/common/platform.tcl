# =============================================================================
# platform.tcl  ASAP7 views, corners and wire parasitics
# =============================================================================
set platform_dir $::env(PLATFORM_DIR)
set macro_views  [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : ""}]

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

# The slow corner sets up, the fast corner holds. A view of a hardened
# block is written in a session with its corner alone.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach view $macro_views {
    read_liberty -corner $corner ${view}_$corner.lib
  }
}
source $platform_dir/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Design loading
# -----------------------------------------------------------------------------

# Cells the flow never picks, and the wire estimate
proc flow_setup {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]
  source [file join [file dirname [dict get [info frame 0] file]] layer_rc.tcl]
}

proc flow_load_netlist {netlist top} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $::macro_views {
    read_lef $view.lef
  }
  read_verilog $netlist
  link_design $top
  flow_setup
}

proc flow_load_db {database} {
  read_db $database
  flow_setup
}

# Constraints. A name that matches nothing stops the stage.
proc flow_read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {[regexp -line {^.*not found.*$} $log line]} {
    error "$file matches nothing: $line"
  }
}

# An unclocked register, an unconstrained endpoint or a loop stops the
# stage. Scan inputs count only once the chains are stitched.
proc flow_check_constraints {} {
  if {![check_setup -verbose]} {
    error "the constraints leave the design partly unconstrained"
  }
}
