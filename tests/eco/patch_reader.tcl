# =============================================================================
# patch_reader.tcl  The metal-only stage's patch reader on good and bad patches
# =============================================================================
# Reads a database (PATCH_DB, the placed tile in CI) and runs the stage's
# reader (flow/common/metal_patch.tcl) on the tile's control patch
# (eco/control/fst_tile.eco) and a spare gate's move, which it must accept,
# and on patches with one fault each, written here into PATCH_DIR from a
# template, which it must refuse with the fault's message.
# PATCH_READER names another copy of the reader, to see this test fail on a
# damaged one. The reader only reads, so the database is left as it was.
# Exits 1 unless every case ends as expected.
source [expr {[info exists ::env(PATCH_READER)] ? $::env(PATCH_READER) : "flow/common/metal_patch.tcl"}]
read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set dir $::env(PATCH_DIR)
file mkdir $dir

# A cell that is not a spare: the first standard cell with a non-spare name
set other ""
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]
      && [llength [$inst getITerms]] > 2} {
    set other [$inst getName]
    break
  }
}
if {$other eq ""} {
  puts "FAIL: no non-spare cell found"
  exit 1
}

# Nets of the spare flip-flop's chain and clock pins, which differ by build
set flop [metal_find_inst $block spare_3_flop_0]
if {$flop eq "NULL"} {
  puts "FAIL: no spare flip-flop spare_3_flop_0"
  exit 1
}
set flop_si  [metal_pin_net [$flop findITerm SI]]
set flop_clk [metal_pin_net [$flop findITerm CLK]]

set head "level fst_tile\nchange Test patch of the reader.\n"
# name  statement  expected message (empty: accepted)
set cases [list \
  control    ""                                                  "" \
  gate       "spare spare_3_nand_0 A spare_3_high spare_3_low"   "" \
  bad_cell   "spare $other A - -"                               "is not a spare cell" \
  bad_net    "spare spare_3_nand_0 A spare_3_high spare_3_none"  "no net spare_3_none" \
  bad_pin    "spare spare_3_nand_0 C spare_3_high spare_3_low"   "has no pin C" \
  bad_from   "spare spare_3_nand_0 A spare_3_low spare_3_high"   "is on spare_3_high, not on spare_3_low" \
  bad_level  "spare spare_3_nand_0 A spare_3_high spare_3_low"   "database holds" \
  bad_si     "spare spare_3_flop_0 SI $flop_si spare_3_low"      "belongs to the scan chain" \
  bad_clk    "spare spare_3_flop_0 CLK $flop_clk spare_3_high"   "belongs to the clock tree" \
  bad_group  "spare spare_3_flop_0 D spare_3_low spare_4_high"   "is a tie net of group 4" \
  bad_open   "spare spare_3_flop_0 D spare_3_low -"              "would be left open" \
]
set failures 0
foreach {name statement expected} $cases {
  set file $dir/$name.eco
  if {$name eq "control"} {
    set file eco/control/fst_tile.eco
  } else {
    set channel [open $file w]
    if {$name eq "bad_level"} {
      puts $channel "level monal_fst\nchange Test patch of the reader.\n$statement"
    } else {
      puts $channel "$head$statement"
    }
    close $channel
  }
  set failed [catch {metal_patch_read $file $block} message]
  if {$expected eq ""} {
    set ok [expr {!$failed}]
    set said [expr {$failed ? $message : "accepted"}]
  } else {
    set ok [expr {$failed && [string first $expected $message] >= 0}]
    set said [expr {$failed ? $message : "accepted"}]
  }
  puts [format "%-4s %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $said]
  if {!$ok} { incr failures }
}
if {$failures > 0} {
  puts "PATCH READER FAIL: $failures of [expr {[llength $cases] / 3}] cases"
  exit 1
}
puts "PATCH READER PASS: [expr {[llength $cases] / 3}] cases"
