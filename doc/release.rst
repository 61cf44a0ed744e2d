=============================
MONAL-FST Release 1.0
=============================

1. Release
==========

Release 1.0 of MONAL-FST is the hard macro ``monal_fst`` with its 16 copies
of the hardened tile ``fst_tile``, built from commit ``a57ddd2``. A clean
clone with an empty build folder ran ``make -j3 signoff NUM_CORES=8``,
which built both levels from synthesis to GDS and views, ran sign-off with
the release bars on each level and ran every check of the project's own.
The run was started at commit ``85561ab`` and completed at ``a57ddd2``
(section 6). The layouts are those of runs tile-10 and top-14. Later
commits change only documents, run records and the text of one pending row.

2. Verdict
==========

The verdict of each part of that run is given below.

=====================  ================================================================
Part                   Verdict
=====================  ================================================================
``fst_tile``           SIGNOFF PASS with the release bars, 28 checks passed, none open (run tile-10)
``monal_fst``          SIGNOFF PASS with the release bars, 30 checks passed, none open (run top-14)
Own checks             11 of 12 pass, and the routed-trunk check fails
=====================  ================================================================

Both levels are signed off. The routed-trunk target is not met: the
top's clock trunk leaves M6 and M7 in six jogs of the detailed router,
3.0 um in all on about 700 um of trunk. Three different attempts missed it,
and it stays pending, so ``make signoff`` ends with that one check
failing. The jogs are ordinary routed wire inside the top, which sign-off's
extraction, timing, electrical and drc checks contain.

3. Figures
==========

The figures of sign-off are given below, at SS for setup and FF for hold,
with 5% derates and the specification's uncertainty.

=====================================  ==============================  ===========
Figure                                 Result                          Run
=====================================  ==============================  ===========
Setup slack, tile                      +18.7 ps                        tile-10
Hold slack, tile                       +6.0 ps                         tile-10
Setup slack, top                       +6.7 ps                         top-14
Hold slack, top                        +19.3 ps                        top-14
IR drop, tile                          0.48%                           tile-10
IR drop, top with the tiles            1.27%                           top-14
Power, TT, grinding                    337.44 mW                       top-14
Tile clock, SS                         214.6 ps late, skew 56.0 ps     tile-10
Top clock, SS                          505.0 ps late, skew 36.3 ps     top-14
Flat clock, SS                         483.1 ps, skew 66.1 ps          top-14
Flat against Liberty timing            6.61 ps at SS, 4.38 ps at FF    top-14
SLVT share, tile and flat              21.09%, 21.02%                  top-14
Idle power against grinding            2.71%                           top-14
Winning-nonce latency                  at most 10 cycles               top-14
=====================================  ==============================  ===========

Each figure equals the one of runs tile-09 and top-13, whose records the
sign-off's record check held the release to.

4. Views
========

``make views`` gathers the views of both levels under ``build/views/`` and
lists them in ``build/views/manifest.txt`` with their size in bytes and
their SHA-256. The manifest of the release run is given below. The SPEF
files and the GDS carry the date of their writing, so their checksums
change from one build to the next while their contents do not. The tile's
GDS also differs in one mirrored instance from run to run (section 6).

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
    monal_fst/monal_fst.gds             113039178  a0d3fab6efb55ea532feb04b54d6675b3c046817ebf66ee9c1a924653ef88eca
    monal_fst/monal_fst.lef                101418  0cc9c59379be1e6ba8c201fa44b24ac8fb3f8e142b23b8f43b5b19b699da8472
    monal_fst/monal_fst.sdc                  5664  e564ba5dd98fb66b8172f5f5c517942d1b393a08614d97702ed987eac62b76c6
    monal_fst/monal_fst.v                 1402283  238087f23592cb253fd57f6cf940370d8e557e2acda78cd28029750d8d05fa46
    monal_fst/monal_fst_ff.lib             579546  aa34c90c80aa0fd4e8915a854f837abb738be68c553cd3205317cf7d76ef47f8
    monal_fst/monal_fst_ff.spef          22026647  6182688e65daf66c15d4ee898d3146a48c93efaafb4cd17f5a5ae5ae9bccc4b0
    monal_fst/monal_fst_shift.sdc            5466  3702fccb60718a9f73da8d1ed2ed77080a496d994e43fa60644aa04bea9fb0e1
    monal_fst/monal_fst_ss.lib             581762  659fe36f29fc30a714244027334664066a756753dab9d2096159fe4aa40f4385
    monal_fst/monal_fst_ss.spef          22026647  6182688e65daf66c15d4ee898d3146a48c93efaafb4cd17f5a5ae5ae9bccc4b0
    monal_fst/monal_fst_tt.lib             580427  8ce0c10084af3d04bb6c11aac95de613b4dc913ceb1ebdf7ba7c4838b178af7b
    monal_fst/monal_fst_tt.spef          22026647  6182688e65daf66c15d4ee898d3146a48c93efaafb4cd17f5a5ae5ae9bccc4b0

5. Open items
=============

The rows of ``signoff/pending`` at the release are given below. Neither
is a sign-off check, and both levels pass sign-off with them open.

==========================  ===================================================================
Row                         Item
==========================  ===================================================================
``top_trunk_layers``        Six jogs of the trunk below M6, 3.0 um in all, after three attempts
``eco_repair``              The ECO stage's repair runs on the top and stays off on the tile
==========================  ===================================================================

Each row gives its figure and its attempts in ``signoff/pending``.

6. Not run or not repeatable
============================

The tile's clock-tree stage is not repeatable from run to run. Its last
step, ``optimize_mirroring``, mirrored 21,957 instances in run tile-10
against 21,956 in run tile-09 on the same inputs and thread count. Every
view but the GDS came out equal apart from the SPEF files' date line, and
so did every figure. A rebuild is therefore held to the record's tolerance
rather than compared byte for byte.

The release was built in two parts, since the run was stopped during the
top's routing. Between the parts the clone was brought from commit
``85561ab`` to ``a57ddd2``, which changed the placement script in form,
the netlist simulations' shared code, a pending row, the CI script and
documents. Make resumed from the stages whose inputs it had finished, since
its stamps hold the content hash of every input. It ran the placement of
both levels again, which came out byte-identical, and the tile's sign-off,
and went on from the top's routing. Every check of the project's own ran in
the second part. The top's routed and repaired databases came out
byte-identical to runs top-12 and top-13.

Sign-off's drc ran on 563 of the top's 2,812 windows and 36 of the tile's
162, as the command draws them. The rtl check of the tile is not a full
proof, since 90 of its 26,295 compare points rest on random cycles (one of
6,731 at the top). Which sinks the timing-model writer takes for the
top's clock-tree-path arcs was not examined (MONAL-FST Integration Notes,
section 4).
