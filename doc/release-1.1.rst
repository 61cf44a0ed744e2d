=========================
MONAL-FST Release 1.1
=========================

1. Change
=========

Release 1.1 is the first metal-only change of MONAL-FST. ``CONFIG`` bits
15:8 read the metal revision, 1, and bits 23:16 the base-layer revision, 0,
so the register reads 0x0000_0110 (MONAL-FST Interface Specification,
section 7). The change connects 13 spare gates of the top (groups 1, 16, 2
and 17) to the register port's read decode and moves the D inputs of
``cross_rdata_q[8]`` to ``[10]`` to them. The tile is unchanged. Release
1.0's RTL and flow scripts stay frozen, and the RTL, model and bench changes
are patches in ``eco/config_revision``.

2. Start databases
==================

The change was made on release 1.0's databases, kept in an archive outside
the repository. Their SHA-256 sums are given below.

=========================  ==========================================================
File                       SHA-256
=========================  ==========================================================
Tile ``7_eco.odb``         ``2283d78b10caf62185192287ae8e07212fd138e046ef3119e9f82048ae50d600``
Tile GDS                   ``3f1e609d5cb8192662c2f5d9025697f4c2b12ee989aa97b8bcbc0778365cf7c0``
Top ``7_eco.odb``          ``bc0c8ed3eede818fded3d3e7dec5a28044d870e5a036804bfe8eb95842fdbfdf``
=========================  ==========================================================

3. Status
=========

The results below come from run top-eco-1 (commit ``277d847``). Release 1.1
is not signed off.

===========================================  ===========================================
Item                                         Result
===========================================  ===========================================
Start checksums                              Equal to release 1.0's
Route of the change                          28 nets, 0 violations, 2.0 min
Frozen check of the change                   Pass, 12 of 12, nothing added or moved
Control patches (tile and top)               Routed clean, frozen check pass
Setup and hold after extraction              6.7 ps at SS and 19.3 ps at FF, as in 1.0
Top bench on the patched sources             Pass (``--only lock,design,bench``)
Sign-off of the changed top, release bars    Not run
Project checks on the changed top            Not run
Views                                        Not written in a completed run
===========================================  ===========================================

The pending rows of release 1.0 (``top_trunk_layers``, ``eco_repair``)
stand unchanged for 1.1, the latter with the cause of the tile ECO route's
markers (run tile-eco-4).
