=====================================================
top-12: the top rebuilt by make on the tile-09 views
=====================================================

This run rebuilt the top from synthesis to GDS with ``make NUM_CORES=4
top-final top-views`` from commit ``5177647`` (with the records of later
commits), on the views of run tile-09. It has the same design and flow as
the trial of run top-11, and differs in the tile views it reads. The
ECO stage's repair is off.

1. Layout
=========

The figures are the flow's own, at SS for setup and FF for hold. The
clock stage balanced the tile pins at 300.5 to 304.0 ps and every column's
register mean at 455.6 to 459.4 ps against a target of 455.8 ps (SS
without derates; the tile-09 views give 154.4 ps of mean insertion,
against 185.9 ps for tile-08).

================================  ==============  ==============
Figure                            top-11          top-12
================================  ==============  ==============
Setup after placement             +16.7 ps        +6.3 ps
Setup at global route             -42.9 ps        -25.4 ps
Setup after global-route repair   +8.9 ps         +8.4 ps
Hold after global-route repair    +15.9 ps        +23.8 ps
Logic cells, routed               11,743          11,686
Detailed-route passes to 0        7               7
Setup after extraction            -42.4 ps        -33.9 ps
Hold after extraction (FF)        +15.5 ps        +19.3 ps
Slew violations, extraction       0               0
================================  ==============  ==============

Detailed routing went::

    6592 832 621 24 2 2 0

2. Sign-off, partial
====================

``signoff run signoff/monal_fst.toml --only slack,electrical,clocks -j 3
--out build/signoff/top12_partial`` gave::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.027244 ns (at least 0),
          qry_ready to u_query_sampler.valid_q$_SDFF_PN0_/D; 4 of 4638
          endpoints miss, by 0.05794 ns in all
    PASS  clocks       16 of 16 items passed

Hold passes at +19.3 ps. The four misses are -27.2, -21.9, -5.3 and
-3.5 ps, on the east inputs ``qry_ready`` and ``chl_ready`` into the
sampler's and packer's valid registers. The budget counts the 424 ps input
delay from the mean clock arrival at the port registers, which sign-off
reads late-derated at 493 ps, while the east column's capture clock reads
early-derated at 418 ps, so the path keeps about 440 ps. The input's hold
cells (a ``BUFx2`` and two ``HB4xp67``) take 300 ps of it. They come from
the route stage's hold margin of 25 ps for the top, which was set while the
triple-width trunk's skew still counted in the estimate gap, and which
could not be lowered in this session without routing the tile of run
tile-09 again (both levels share ``route.tcl``).

3. What went unchecked
======================

The ECO stage's repair, drc, lvs, the gate-level runs and the rest of the
whole sign-off were not run on this top. The first ``top-views`` run
stopped in the FF view at an output with no timing path (a constant
output), which ``views.tcl`` now skips; the views were then built again.

4. Project checks
=================

The clock-tree check passes, and the routed-trunk check fails on four
short pieces::

    core_clk insertion, max late     505.0 ps   limit       595 ps
    core_clk skew, late to late       36.3 ps   limit       100 ps
    Macro clock pins of core_clk at ss (ps): 16 pins, max late 331.2, min late 314.9
    CLOCK TREE CHECK PASS monal_fst

    MISS trunk: clock_trunk_1_net leaves M6 and M7 away from its pins:
         M5 1.41 um in 1 wire pieces from (164.75, 180.69)
    TRUNK CHECK FAIL monal_fst: 9 passed, 4 missed

The flat check, with the tile-09 netlist, SPEF and views, passes its
clock part and fails the tile-pin correlation at SS setup::

    ss      setup    2464      214    2168         110.44 ps
    ff      hold     2464      214       0           4.38 ps
    TILE PINS FAIL: 2168 of 4928 pin checks differ by more than 10 ps or are timed on one side only
    CLOCK PASS: insertion 483.1 ps (limit 595), skew 66.1 ps (limit 100)
    FLAT TIMING FAIL

The views read the tile inputs up to 110.4 ps better than flat timing
(``chain_in_job_data[22]`` of tile 0: 179.3 ps on the views, 68.9 ps flat).
On run top-11, with the tile-08 tile, the same pin read 166.1 and
161.0 ps, so the flat side moved by 92 ps with the tile-09 tile while the
views' side did not. The lowest flat setup slack at a tile data pin is
+0.6 ps (``chain_in_job_kind[1]`` of tile 0, without clock reconvergence
pessimism removal, which reads such pins about 30 ps low), so no tile
input is known to fail, but the top's sign-off on the tile-09 views is
optimistic at the tile inputs until the cause is found. The cause was not
found in this session. FF hold agrees within 4.38 ps.
