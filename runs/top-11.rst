=====================================================================
top-11: reset copies, one-hot job select and the repeated-line trunk
=====================================================================

This run judged the top's own fixes of the closure work on the views of run
tile-08, while the tile was rebuilt in run tile-09. It was built with
``make BUILD_DIR=build/top11 NUM_CORES=4
fst_tile_ABSTRACT=build/tile08_save/fst_tile top-route`` and then
``top-final`` from commit ``5177647``, with the ECO stage's repair off.
It is a trial and not a run of record, because the top's sign-off must
read the tile's final views.

1. Changes
==========

* RTL (commit ``6757dda``). The synchronized core reset is registered once
  more in three kept copies, for the logic, the west handshake outputs and
  the east ones, and the place stage fixes each port copy at the strip row
  end nearest its pins. The sequencer's job mux takes a registered one-hot
  select.
* Clock trunk (commit ``5177647``). One repeated line of five 112 um stages
  runs from the west port to the east column, and every column taps it as
  it passes. The earlier columns delay their root gates by buffer chains,
  and every column's register root is balanced to one common target. The
  trunk keeps double spacing at the default width, and the router's clock
  range starts at M6.
* Spare cells (30 groups along the strip) and the calibrated wire
  parasitics of run tile-09. The route stage's top margins are 30 ps for
  setup and 25 ps for hold.

2. Clock tree
=============

The clock-tree stage balanced the tile pins and the top's registers as
below, at SS without derates on the placement estimate (the balance
reports of the stage).

==================================  ====================  ====================
Figure                              top-10                top-11
==================================  ====================  ====================
Tile clock pins                     385 to 403 ps         297.5 to 300.6 ps
Register means per column           567 to 591 ps (der.)  484.7 to 488.3 ps
Flat latest, estimate               611.0 ps (routed)     about 523 ps
==================================  ====================  ====================

The routed trunk was read by ``check_floorplan.py --routed``. The line
runs on M6 and M7, against 86 um of M4 on one trunk net in run top-10, but
the check fails on four short pieces below M6 more than 1 um from a pin::

    MISS trunk: clock_trunk_5_net leaves M6 and M7 away from its pins:
         M5 3.27 um in 1 wire pieces from (702.11, 180.11)
    TRUNK CHECK FAIL monal_fst: 9 passed, 4 missed

The other three are 0.3 to 1.9 um pieces on M3 to M5 at the taps of
``clock_trunk_2``, ``clock_trunk_3`` and the port net.

3. Layout
=========

The figures are the flow's own, at SS for setup and FF for hold.

================================  ==============  ==============
Figure                            top-10          top-11
================================  ==============  ==============
Setup at global route             -90.8 ps        -42.9 ps
Setup after global-route repair   +8.0 ps         +8.9 ps
Hold after global-route repair    +10.1 ps        +15.9 ps
Logic cells, routed               9,880           11,743
Detailed-route passes to 0        12              7
Setup after extraction            -34.1 ps        -42.4 ps
Hold after extraction (FF)        -15.2 ps        +15.5 ps
Slew violations, extraction       0               0
================================  ==============  ==============

Detailed routing went::

    6362 867 639 41 3 3 0

.. image:: top-11.png

4. Sign-off, partial
====================

``signoff run signoff/monal_fst.toml --only slack,electrical,clocks -D
top=build/top11/monal_fst -D views=build/tile08_save -j 3`` gave::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        29 of 30 items passed
          fail setup/func/SS: -0.042373 ns (at least 0),
          u_sequencer.sample_lane_q[2]$_SDFFE_PP1P_/QN to sample_word[0]$_DFFE_PP_/D;
          6 of 4638 endpoints miss, by 0.1242 ns in all
    PASS  clocks       16 of 16 items passed

Hold passes at +14.7 ps at FF in both modes, against -7.9 ps on 11
``cmt_data`` registers in run top-10. The handshake outputs now have
+171.6 ps (``cmt_ready``, -21.4 ps before) and the job path into the row
heads +152.0 ps, so both RTL fixes did what they were made for.

The six misses are the paths from the sequencer (columns 2 and 3) to the
registers of the challenge packer and query sampler in column 7, the east
end: ``sample_word[0]`` -42.4 ps, ``u_query_sampler.valid_q`` -34.8 ps,
``query_idle`` -30.3 ps, ``u_challenge_packer.valid_q`` -14.3 ps and two
more ``sample_word`` bits. On the global-route estimate the same path to
``sample_word[0]`` read +101.3 ps. Read in one session with the same
derates, the estimate was optimistic in two places:

===============================  ===========  ===========  =======
Arrival on ``sample_word[0]``    Estimate     Extracted    Gap
===============================  ===========  ===========  =======
Capture clock at the register    1460.9 ps    1375.0 ps    85.9 ps
Launch clock at the sequencer    556.0 ps     527.4 ps     28.6 ps
Data at the register             1328.0 ps    1384.0 ps    56.0 ps
===============================  ===========  ===========  =======

The estimate reads the trunk line about 59 ps slower than extraction over
its five stages, because the global route puts it on M6 at the layer's
fitted 0.221 fF/um, while the double-spaced trunk extracts at 0.150 fF/um.
The capture clock at the east column therefore looked late, and repair
left the east registers' paths alone. The data gap is on the long wires
of the four buffers that carry the mux output 470 um east, which extract
at about 1.6 times their estimated wire delay. The column balance itself
was made with the trunk's extracted values and holds on extraction.

5. Project checks
=================

The project's clock-tree and flat-timing checks ran on this top with the
tile-08 netlist and SPEF. The flat check read the tile-08 views rewritten
by the current ``views.tcl``, whose FF view carries the early
clock-to-output arcs (up to 9.0 ps lower)::

    CLOCK TREE CHECK PASS monal_fst
      core_clk insertion, max late     531.3 ps   limit       595 ps
      core_clk skew, late to late       32.7 ps   limit       100 ps
      Macro clock pins of core_clk at ss (ps): 16 pins, max late 321.7, min late 307.7

    ss      setup    2464      214       0           5.25 ps
    ff      hold     2464      214       0           3.25 ps
    TILE PINS PASS: 0 of 4928 pin checks differ by more than 10 ps or are timed on one side only
    CLOCK PASS: insertion 513.1 ps (limit 595), skew 78.0 ps (limit 100)
    FLAT TIMING PASS

=============================  ===================  ===================
Figure                         top-10               top-11
=============================  ===================  ===================
Flat insertion (mean)          611.0 ps             513.1 ps
Flat skew                      82.1 ps              78.0 ps
Tile-pin checks over 10 ps     45 (FF hold)         0
Worst difference               11.5 ps              5.25 ps
=============================  ===================  ===================

The 45 hold checks at the row-end tiles' outputs were the view's
clock-to-output arcs, which took the late delay with the larger pin
capacitances of the kit's ranges, derated by 0.95 at the top, against
the early delay that flat timing uses. A buffer beside those pins would
not have helped, since ``scan_out[2]`` of tile 7 already drives 0.8 fF
and differed by 11.5 ps.

6. What went unchecked
======================

The ECO stage's repair was not run on this database, and drc, the
gate-level runs and the rest of the sign-off were not run, because the run
is on the tile-08 views. The flat figures rest on the tile-08 tile, whose
own tree is about 35 ps longer than that of run tile-09.
