===================================================================
tile-11: area recovery of the tile for base-layer revision 1
===================================================================

Release 2.0 must fit a die of at most 250,300 um^2, a tenth below release
1.0's 278,125 um^2. With the channels, ends and strip of release 1.x, the
tile's synthesized cell area, from which its floorplan sets the outline,
must fall from 9,065 um^2 to about 8,040 um^2. This run found where the
area was, made one set of changes that the breakdown justified, and built
the tile by make on eight threads from commit ``380eefe``, with the repair
change of ``f5a91ee`` for the clock tree.

1. Breakdown of release 1.0's tile
==================================

``scripts/area_breakdown.py`` splits the synthesized netlist by unit, each
gate shared equally among the units whose registers its forward cone
reaches, and by cell kind. ``scripts/unit_slack.tcl`` gives the worst setup
slack of each unit's registers at SS on the placement's wire estimate. The
table holds release 1.0's figures, with every flip-flop counted as the scan
flop it becomes.

==================  =========  ===========  ==================
Unit                Registers  Area um^2    Worst slack, ps
==================  =========  ===========  ==================
u_internal          2,291      2,295.6      120.5
u_state             3,178      2,106.8      134.7
u_external          1,052      1,413.0      127.6
u_sbox.u_multiply   283        1,000.2      163.3
u_sbox.u_square     223        792.6        92.5
u_nonce             435        459.2        184.1
u_control           643        361.5        157.6
tile level          258        281.1        87.2
u_load              55         172.5        193.9
round constants     62         107.9        203.9
==================  =========  ===========  ==================

By kind, the 8,572 flip-flops take 3,125 um^2 (34%), the adders and
multipliers about 3,243 um^2 and the hold multiplexers in front of 1,213
enabled flip-flops 208 um^2. Every carry chain was a Kogge-Stone tree, and
the kit's weakest drives (the ``xp`` cells, which are 17% to 37% smaller
than the ``x1`` cells of the same function) were never mapped. After
routing, hold buffers added 325 um^2 and repair buffers 142 um^2, but those
do not move the outline.

2. Changes
==========

The breakdown leaves no pipeline register to spare. The internal layer's
carry-save registers (1,216 flip-flops) would merge the lane sum and its
carry-propagate add into one stage, whose arrival would be about 1,270 ps
against 885 ps available, and the other registered stages are short in the
same way. The changes are therefore in the mapping and in the enables.

* Synthesis maps the tile with the ``xp`` cells and builds each carry tree
  as Han-Carlson (``flow/common/lcu_han_carlson.v``), about half the cells
  of Kogge-Stone for one more level. Every unit had at least 87 ps of slack
  after placement, which one more carry level and the weaker drives fit
  into. The top keeps the mapping of release 1.x.
* Clock gates replace the hold multiplexers of the 16 job words and of the
  external layer's three word buffers, three stored groups and column sums
  (1,085 flip-flops), with 23 gates for the 2 they replace.
* The context store's shared read select drives 528 gates a bit, and after
  the new mapping it started the worst path (38 ps after placement in a
  trial). It is registered once for each group of four lanes.

Trials of the synthesis alone on release 1.0's RTL gave the areas below.
The mapping for area without SLVT (LVT and RVT only) was placed as well: it
missed setup by 10.4 ps after placement, and repair made no SLVT swap, so
SLVT stays in the mapping.

=====================================  ==========  ============
Synthesis of the tile                  Cells       Area um^2
=====================================  ==========  ============
Release 1.0 (Kogge-Stone, no xp)       65,958      8,439.5
Han-Carlson                            63,226      8,173.9
Brent-Kung (the tool's default)        60,331      7,938.3
Han-Carlson with xp cells              70,240      7,042.6
Same, with the clock gates             67,337      6,846.5
Run tile-11 (all changes)              67,856      6,869.3
=====================================  ==========  ============

3. Floorplan and placement
==========================

The floorplan prints the outline from the synthesized area with the scan
flops counted::

    die 80.784 x 161.460 um, cells 7494.2 um2 with 8572 scan flops, utilization 0.598

against 88.56 x 177.12 um and 9,065 um^2 in release 1.0, 17.3% less cell
area. After placement the tile holds 68,696 cells (15 spare groups with 15
flip-flops) on 7,585 um^2 at 60.6%, with setup at -0.4 ps on the output
ports alone and every register path at 6.8 ps or more. SLVT is 32.2% of the
cells at this stage, against 22.2% in release 1.0.

The top's floorplan on this tile (run top-15) prints a die of 694.656 x
336.690 um, 233,884 um^2, which the die-area check passes against 250,300
um^2. The same check fails on release 1.0's top (278,125 um^2).

4. Clock tree
=============

The first clock-tree stage ended at -101.8 ps of setup (32 endpoints), with
a skew of 134 ps between the earliest and latest registers::

    final |       0 |      10 |        3 |      0 |     4 |    +0.0% |   10.555 | ...
    [INFO RSZ-0032] Inserted 5307 hold buffers.
    u_control.gen_job_word[15].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_L)  927.6 1029.3 -101.8 (VIOLATED)

The stage's setup repair had closed every path to +10.6 ps on its own
estimate. The 5,307 hold buffers that followed were then legalized with the
rest at 66% utilization, which moved cells by up to 18.3 um (against 3.6 um
in release 1.0), and the estimate made after legalization lost up to 112 ps
on paths driven by the weakest cells. A setup repair of the saved database
in a session of its own mended them with 26 resizes and four buffers
(+8.5 ps), and its legalization, which moved little, cost 7.5 ps. The
flow's repair now runs a second setup pass after the hold passes, keeping
the hold buffers. In the stage it came before the legalization, so it found
little (two resizes), and the stage again ended at -101.8 ps. The route
stage starts with its own repair on the saved database, so the stage was
not run a third time.

5. Route
========

The route stage stopped in its incremental global route after the timing
repair, 70 minutes in::

    [INFO RSZ-0032] Inserted 738 hold buffers.
    max displacement           22.9 u
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_control.gen_job_word\[13\].u_gate.gated_clk
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route had found no overflow at 40.0% usage (36.7% in
release 1.0), and its repair had brought setup from -141.1 ps to +3.1 ps
with 106 resizes and 10 buffers, so the stop came from the hold buffers and
the legalization after them, at 66% utilization against 63% in release 1.0.
The only nets whose rules the router dropped for congestion, in every
incremental route, were the 16 gated trees of the job words, one for each
word over the same 496 registers, and the worst path after the clock tree
was one of their enables. The job words therefore go back to one gate with
hold multiplexers (about 50 um^2 more), and the tile's incremental global
routes now hand what overflow is left to the detailed router, as the top's
do. The tile was started again from synthesis with both changes (section
6).

6. Two builds
=============

A second build of the same commit at eight threads in a folder of its own
(``make BUILD_DIR=build/repeat20 NUM_CORES=8``, at lower priority beside
the first) gave byte-identical results through the clock tree::

    equal      1_synth.v 61bced9f...
    equal      2_floorplan.odb b779c4c1...
    equal      3_pdn.odb c0c7dee2...
    equal      4_place.odb 38c1e8fb...
    equal      5_cts.odb aa2d6358...
    compare_builds.sh: 5 equal, 0 different

The later stages were not compared, since the first build stopped in
routing.

7. Run tile-12
==============

The tile built again from synthesis at commit ``dac1eb5`` (eight threads)
synthesizes to 7,585 um^2 with the scan flops (69,202 cells, 17 clock
gates) and a die of 81.216 x 162.540 um. Its clock-tree stage ends at +4.9
ps of setup and +7.7 ps of hold (SLVT 30.0%), against -101.8 ps in run
tile-11. The global route's repair ended at -36.7 ps of setup on the
global-route estimate and +7.5 ps of hold, at 67.0% utilization and 29.2%
SLVT, and the detailed route finished with no violation and no antenna
violation (344,411 um of wire)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The rest of the run, its sign-off and its ECO stage are in run tile-12.
