# =============================================================================
# synth.tcl  Yosys synthesis to the ASAP7 cells
# =============================================================================
yosys -import

set top          $::env(DESIGN)
set block_dir    $::env(BLOCK_DIR)
set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM
set clock_period $::env(CLOCK_PERIOD_PS)

# Libraries, slow corner
# The first threshold flavour maps the flip-flops, so LVT comes first.
set vt_list {LVT RVT SLVT}
set liberty_files {}
foreach vt $vt_list {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend liberty_files $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by the
# flow or instantiated in RTL only. The weakest drives (xp) are left to a
# block that maps for area, and the delay cells (HB) are never mapped.
set dont_use {*x1p*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
if {!$::env(SMALL_CELLS)} {
  lappend dont_use *xp*_ASAP7*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}

# Cell views
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Design
# A kept module is read on its own first, so that the design instantiates
# it instead of flattening it in. Its gates are mapped with its inputs free
# and it is flattened only at the end, so they survive constant inputs.
set design_files [lsort $::env(VERILOG_FILES)]
set keep_modules [split [string trim $::env(KEEP_MODULES)]]
foreach module $keep_modules {
  set file [lsearch -inline -glob $design_files */$module.sv]
  read_slang -D SYNTHESIS --top $module --compat=vcs --ignore-assertions $file
  set design_files [lsearch -all -inline -not -exact $design_files $file]
}
set slang_args [list -D SYNTHESIS --top $top --compat=vcs --ignore-assertions]
foreach module [split [string trim $::env(BLACKBOXES)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$design_files
setattr -unset init
hierarchy -check -top $top
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module
}

# Register arrays
# Arrays are mapped to flip-flops before the generic synthesis, whose
# memory passes would pack their words into wider ones and renumber the
# flip-flops, so that the registers no longer match the RTL by name.
yosys proc
memory_collect
memory_map

# Generic synthesis
synth -top $top -flatten -noabc -extra-map $::env(ADDER_MAP)
opt -purge
renames -wire

# Flip-flops, LVT only
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# Logic mapping
# The adder map is left out and ABC maps every adder from gates, which
# times better than the kit's full and half adders.
set constraints $block_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $clock_period

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
foreach module $keep_modules {
  yosys rename -enumerate -pattern gate_% $module/t:*
  setattr -mod -unset keep_hierarchy $module
}
flatten -noscopeinfo

# Reports and netlist
tee -o $block_dir/reports/1_synth_check.txt check
tee -o $block_dir/reports/1_synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $block_dir/1_synth.v

# A black box keeps the parameters of its elaboration scope, which the
# timer's netlist reader refuses. The hardened block takes none.
set channel [open $block_dir/1_synth.v]
set netlist [read $channel]
close $channel
foreach module [split [string trim $::env(BLACKBOXES)]] {
  set pattern [string map [list MODULE $module] {\n(\s*)MODULE #\([^;]*?\n\s*\) }]
  regsub -all $pattern $netlist "\n\\1$module " netlist
}
set channel [open $block_dir/1_synth.v w]
puts -nonewline $channel $netlist
close $channel
