=========================
MONAL-FST Release 1.1
=========================

1. Change
=========

Release 1.1 is the first metal-only change of MONAL-FST. ``CONFIG`` bits
15:8 read the metal revision, 1, and bits 23:16 the base-layer revision, 0,
so the register reads 0x0000_0110 (MONAL-FST Interface Specification,
section 7). A write to ``CONFIG`` still returns 0. The change connects 13
spare gates of the top (groups 1, 16, 2 and 17) to the register port's read
decode and moves the D inputs of ``cross_rdata_q[8]`` to ``[10]`` to them.
Each of bits 8 to 10 is set by one spare input on a tie net, so the next
change sets or clears each of them by moving that input to the other tie
net (MONAL-FST Specification, section 20). The tile is unchanged. Release
1.0's RTL and flow scripts stay frozen, and the RTL, model and bench changes
are patches in ``eco/config_revision``, which make applies to a copy of the
sources.

Release 1.1 is built from commit ``31e4a72`` by ``make -j3 signoff
NUM_CORES=8``: release 1.0's databases from the archive (or by their stages
where the archive is missing), the change on them by the metal-only stage
(MONAL-FST Integration Notes, section 11), and the sign-off of the tile and
of the changed top with every check of the project's own. Release 1.0 stays
buildable from the same tree as ``make -j3 signoff-1.0``, and its figures
stay those of its record (MONAL-FST Release 1.0).

2. Start databases
==================

The change was made on release 1.0's databases, kept in an archive outside
the repository. The stage printed the SHA-256 sums below, which equal those
of release 1.0's run (tile-10 and top-14), so release 1.1 stands on the
released base layers.

=========================  ==========================================================
File                       SHA-256
=========================  ==========================================================
Tile ``7_eco.odb``         ``2283d78b10caf62185192287ae8e07212fd138e046ef3119e9f82048ae50d600``
Tile GDS                   ``3f1e609d5cb8192662c2f5d9025697f4c2b12ee989aa97b8bcbc0778365cf7c0``
Top ``7_eco.odb``          ``bc0c8ed3eede818fded3d3e7dec5a28044d870e5a036804bfe8eb95842fdbfdf``
=========================  ==========================================================

3. Verdict
==========

The run that gives the verdicts below is described in run top-eco-2,
section 5. ``make -j3 signoff NUM_CORES=8`` ran at commit ``d629459`` in the
working clone with its build cache (release 1.0's archive and the change's
stages present, so not a clean checkout with an empty build folder), and
signed off both levels. Its project checks stopped in the idle-power check,
which did not read the patched copy's design file. Commit ``31e4a72`` fixes
that reader, and ``make signoff-checks`` ran every project check again at
that commit. The commits between change no input of the layouts or of
the two sign-off runs.

=====================  ================================================================
Part                   Verdict
=====================  ================================================================
``fst_tile``           SIGNOFF PASS with the release bars, 28 checks passed, none open
``monal_fst``          SIGNOFF PASS with the release bars and ``[frozen]``, 31 checks
                       passed, none open
Own checks             13 of 14 pass, and the routed-trunk check fails
=====================  ================================================================

Both levels of release 1.1 are signed off, and release 1.1 stands on release
1.0's base layers: the change started from the released databases, whose
checksums it printed (section 2), and the ``frozen`` check of the changed
top passed 12 of 12 items with ``ports``, ``netlist`` (the 13 spares and
the three registers excepted), ``base_layers``, ``clock_tree``, ``pins``,
``pin_order``, ``outline`` and the layers M6, M7, V5 and V6 unchanged, no
cell added, removed, resized or moved, and 28 nets routed again. The top's
``rtl`` and ``equiv`` checks judged the netlist synthesized from the
patched copy. The routed-trunk target is still not met, with release 1.0's
six jogs.

4. Figures
==========

The figures of sign-off are given below, at SS for setup and FF for hold,
with 5% derates and the specification's uncertainty. The tile is release
1.0's, and its figures equal run tile-10's.

=====================================  ==============================
Figure                                 Result
=====================================  ==============================
Setup slack, tile                      +18.7 ps
Hold slack, tile                       +6.0 ps
Setup slack, top                       +6.7 ps
Hold slack, top                        +19.3 ps
IR drop, top with the tiles            1.27%
Power, TT, grinding                    337.44 mW
Top's synthesized cells                8,367 (8,371 in 1.0)
Top's wire length                      190,453 um (190,080 in 1.0)
Top clock, SS                          505.0 ps late, skew 36.3 ps
Flat clock, SS                         483.1 ps, skew 66.1 ps
Flat against Liberty timing            6.61 ps at SS, 4.38 ps at FF
SLVT share, tile and flat              21.09%, 21.02%
Idle power against grinding            2.71%
Winning-nonce latency                  at most 10 cycles
Top mutants, whole and control draw    28 of 30, 14 of 20
=====================================  ==============================

The record check held the top to the figures recorded from the changed
database before the release run (run top-eco-2, section 3).

5. Views
========

``make eco-handoff`` gathers the views of both levels under
``build/eco/config_revision/views/`` and lists them in its ``manifest.txt``
with their size in bytes and their SHA-256. The manifest of the release run
is given below. The tile's views are release 1.0's, with equal checksums.
The top's LEF is equal to release 1.0's too, since the change moves no pin.
The three SPEF files of each level are one extraction under three names,
since the kit has one set of RC rules.

::

    fst_tile/fst_tile.gds                88337482  3f1e609d5cb8192662c2f5d9025697f4c2b12ee989aa97b8bcbc0778365cf7c0
    fst_tile/fst_tile.lef                   30254  af99222a95e577f60096ea8a9bf87646d88498d73ca85774574681d5a3e4632e
    fst_tile/fst_tile.sdc                    4463  0b98ad70bd3f353ef8592ef4f19d2f38fe5674a386a21504689b256c8096e0f0
    fst_tile/fst_tile.v                   8572451  d53c544ab673c28b3216f7ec254c0577c93ff893a7c40b2316ae4bc9bf4ca6dd
    fst_tile/fst_tile_ff.lib               165272  1870c654f46456ee6d0ace2d05e69faabf66d21b4547211554b6e2026b3e68a8
    fst_tile/fst_tile_ff.spef           108149412  8336af4e19a9cdccff636064e907ddf4d40ae6bc7866af4d5fb2e900f397d536
    fst_tile/fst_tile_shift.sdc              2612  8cb8256d1a4a133f2b0f3dcad6dcfc5ccfc95d20cc0ffd9a8fc283e2774898b0
    fst_tile/fst_tile_ss.lib               167054  4404829e84c87a10be40a3df70a8afdddca7109e1cb822b8e5187144d77fc445
    fst_tile/fst_tile_ss.spef           108149412  8336af4e19a9cdccff636064e907ddf4d40ae6bc7866af4d5fb2e900f397d536
    fst_tile/fst_tile_tt.lib               165883  b04bcfec51032c2dbc420fc2f4bdc54e640f3ce40ca8bb8ab7c4fe3bea43369f
    fst_tile/fst_tile_tt.spef           108149412  8336af4e19a9cdccff636064e907ddf4d40ae6bc7866af4d5fb2e900f397d536
    monal_fst/monal_fst.gds             113109362  6c7df5e5c85f9ce4d2c3c082c05256639f4217a51446a4c7df8ee719022346b6
    monal_fst/monal_fst.lef                101418  0cc9c59379be1e6ba8c201fa44b24ac8fb3f8e142b23b8f43b5b19b699da8472
    monal_fst/monal_fst.sdc                  5664  e564ba5dd98fb66b8172f5f5c517942d1b393a08614d97702ed987eac62b76c6
    monal_fst/monal_fst.v                 1403101  cd9c80354946cda04db8019f9daef4a29f9740dc480c6c4d5955aefbc13db027
    monal_fst/monal_fst_ff.lib             579543  2dce7fd9303ad1a08396c859065678cd8b6c34cf46dd3ac6457c7736698c74ed
    monal_fst/monal_fst_ff.spef          22142617  57fa6a580836cad31bb55177b468e289a8d6e7356346f7f0da8c6909f185e5da
    monal_fst/monal_fst_shift.sdc            5466  3702fccb60718a9f73da8d1ed2ed77080a496d994e43fa60644aa04bea9fb0e1
    monal_fst/monal_fst_ss.lib             581762  b7d97e73a6c145490b4da147579ead22bf201e2586ac64edcc1ea8c61e42a42a
    monal_fst/monal_fst_ss.spef          22142617  57fa6a580836cad31bb55177b468e289a8d6e7356346f7f0da8c6909f185e5da
    monal_fst/monal_fst_tt.lib             580428  dcdcaa3f340f6524abedeb92996889e2731740c94bb3f7aba271d4d09e903558
    monal_fst/monal_fst_tt.spef          22142617  57fa6a580836cad31bb55177b468e289a8d6e7356346f7f0da8c6909f185e5da

6. Open items
=============

The rows of ``signoff/pending`` at the release are given below. Neither is a
sign-off check, and both levels pass sign-off with them open.

==========================  ===================================================================
Row                         Item
==========================  ===================================================================
``top_trunk_layers``        Six jogs of the trunk below M6, 3.0 um in all, after three attempts
``eco_repair``              The ECO stage's repair runs on the top and stays off on the tile
==========================  ===================================================================

The change does not touch the trunk, whose six jogs are release 1.0's. The
``eco_repair`` row gives the cause of the tile ECO route's markers (run
tile-eco-4).

7. Not run or not repeatable
============================

The run was not made from a clean checkout with an empty build folder:
the archive of release 1.0's databases lives in the build cache, and a
clean build rebuilds the tile, whose clock-tree stage mirrors one instance
differently from run to run (MONAL-FST Integration Notes, section 10). From
an empty build folder, ``make signoff`` therefore builds a 1.1 whose tile
copies differ from release 1.0's masks in that instance, and the stage's
printed checksums then say so.

Sign-off's drc ran on 563 of the top's 2,812 windows and 36 of the tile's
162, as the command draws them. The rtl check of the top is not a full
proof: one of its 6,731 compare points (``u_sequencer.lead_count_q[1]``)
rests on 20,000 random cycles, as in release 1.0.

The scratch route of the metal-only stage does not judge corner spacing
against the held wiring. The stage's own check in a session of its own
covers this, within 5 um of the patch's cells (MONAL-FST Integration Notes,
section 11).
