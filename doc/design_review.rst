=======================
MONAL-FST Design Review
=======================

1. Findings
===========

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Every fault was shown with a failing case, and
the plan was corrected for each. Rows DR-1 to DR-10 come from that review and
rows S-1 to S-5 from a second reading of the corrected plan. Rows ER-1 to ER-5
come from a reading of the plan for the first metal-only change (release 1.1),
and rows BR-1 to BR-5 from a reading of the plan for the first base-layer build
after release (release 2.0). Each row names the test or run that covers the
case. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One commitment (eight words, one permutation) followed by three
       challenges needs twelve samples. No rule permuted when the output
       buffer ran empty, so from the ninth sample on every word differed from
       the model. The first sample after reset returned an unpermuted zero.
     - high
     - An observe clears the output buffer. A sample permutes when the input
       buffer holds words or the output buffer is empty, and a permutation
       overwrites only the pending rate words.
     - ``tb/monal_fst_tb.sv +test=duplex``, which samples in the first cycle
       after reset, draws 8, 9 and 100 samples in a row, three challenges
       after one commitment, and 40 query indices after a grind.
   * - DR-2
     - Tile flip-flops reset synchronously (``SDFHx1`` has no asynchronous
       reset) and the root gates reset closed. A core reset of any length
       gave the tiles no clock edge, so counters, contexts and chain bits
       kept stale values and the next grind could report a stale nonce.
     - high
     - Every root gate is forced open during the synchronized core reset and
       for two cycles after the tiles receive its release. The minimum core
       reset covers the synchronizer, both pipelines and those two cycles.
     - ``tb/monal_fst_tb.sv +test=reset_core`` (core resets at several
       points of a grind, then grinds with known winners in every tile), and
       ``scripts/four_state.sh monal_fst``, which starts the synthesized top
       and all 16 tiles with every flip-flop unknown, offers a GRIND from
       the first cycle after the core reset's release and checks the
       model's nonce (5), challenge and status, with no control output
       unknown in the 1,808 cycles after release. It takes about 25 minutes
       in Icarus.
   * - DR-3
     - ``core_rst_n`` falls just before an edge with ``cmd_valid`` and
       ``cmd_ready`` high. A synchronously reset ``cmd_ready`` is still 1, so
       the sender counts a command that the sequencer then clears. The same
       holds for ``cmt_ready``, ``chl_valid`` and ``qry_valid``.
     - medium
     - The four outputs are forced low in the cycle in which the logic sees
       the reset. The first fix, gating them with the raw reset, was replaced
       as described in S-4.
     - ``tb/monal_fst_tb.sv +test=reset_edge``, which asserts each reset
       50 to 300 ps before an edge with valid and ready high and compares the
       transfers with the model's.
   * - DR-4
     - ``SAMPLE_QUERIES`` with k = 31 or 32 has a threshold of 0, rejects
       every word and never ends.
     - medium
     - k is 1 to 30. Any other k sets an error and ends the command before
       any squeeze.
     - ``tb/monal_fst_tb.sv +test=queries``, with k = 1, 24, 25 and 30
       against the model and k = 0, 31 and 32 expecting the error within a
       bounded time.
   * - DR-5
     - A core reset that arrived after the configuration side had sampled a
       request cleared the crossing's data register, so a register read
       returned 0.
     - medium
     - The crossing's data registers have no reset and load only on a
       request. A transfer under way completes with its value from before
       the reset.
     - ``tb/monal_fst_tb.sv +test=reset_crossing``, which applies each reset
       alone at its minimum length in each cycle of a register access.
   * - DR-6
     - Context 3 finishes the external layer of the fourth full round at
       about cycle 265 of a batch, but the first partial round issued it at
       cycle 259.
       One nonce in four was tested on a stale state.
     - medium
     - A gap of L_E - 4 cycles precedes the first partial round, and the
       batch is 8 x 64 + (L_E - 4) + 20 x L cycles.
     - ``tb/fst_tile_tb.sv +test=contexts``, with four different inputs per
       batch, and assertions in the tile's RTL that no context word is read
       between its entry into the S-box and its write-back.
   * - DR-7
     - A diagonal of signed powers of two cannot hold the usual KoalaBear
       diagonal, whose entries include 3, -3 and 1/2^k. 1/2^24 is -127 mod p,
       not a shift.
     - medium
     - The usual diagonal is used, with 3x as 2x + x and x/2^k as
       (x + p ((-x) mod 2^k)) / 2^k and one conditional subtract. The depth
       counts in L.
     - ``tb/fst_tile_tb.sv +test=edges``, single permutations with 0, 1 and
       p - 1 in every lane.
   * - DR-8
     - A 12 um strip offers about 220 pin slots on M4 and M6 at two tracks
       apart, against 367 west-edge pins.
     - high
     - The west pins are spread over 60 um of edge on M6, centred on the
       strip, and reach it over the row's end tile. The east pins are
       placed likewise.
     - ``make top-place``, whose trial global route reports the overflow,
       and ``scripts/check_floorplan.py`` on the placed top. After the clock
       tree the ports' buffers and hold cells crowded the strip's west end
       and global routing overflowed there on 1,988 edges (run top-05). The
       pins are now on M6 only, the strip rows start 30 um from the west
       edge, and the input buffers carry the hold delay, which left 11
       overflowing edges after the tree (run top-06).
   * - DR-9
     - Chain ports registered on both sides of a tile make a hop two cycles,
       while the nonce report and the clock-gate window were counted with
       one.
     - high
     - Each tile registers the chain once, at its output. The report ends in
       the winning-nonce register, 10 cycles at 16 tiles, and the gate window
       is counted with the real hop count.
     - ``scripts/check_nonce_latency.sh``, with the first pass at tile 0
       and at tile 8, failing above 24 cycles.
   * - DR-10
     - A tile using its full 350 ps leaves the top 245 ps, but the far tiles'
       clock pins are about 460 um from the port, which costs about 250 ps.
     - medium
     - The tile's insertion is designed to 280 ps at SS, and the top's trunk
       runs on M6 and M7 at double width and double spacing.
     - The clock-tree stages of both levels and ``scripts/check_clock_tree.sh``.
       The routed tile reads 250 ps and 69.5 ps of skew (run tile-07). On
       the routed top the tile pins arrive at 390 to 423 ps, because the die
       is 757 um wide, and the latest register at 617.0 ps with 51.8 ps of
       skew (run top-08), so the 595 ps stays missed. The trunk's layers
       are left to the router.
   * - S-1
     - The plan never said that a grind puts the winning nonce into the
       transcript, so the prover's transcript would part from the
       verifier's after every grind.
     - high
     - A successful grind observes the nonce and samples, consuming the
       tested word. An exhausted grind leaves the transcript unchanged.
     - ``tb/monal_fst_tb.sv +test=grind``, which compares the samples after
       a successful and after an exhausted grind with the model.
   * - S-2
     - No stop or drain was defined for a grind, so a slot packet of an old
       job could be taken for the result of the next one.
     - high
     - The dispatch sends ``STOP`` into both rows, discards packets until
       ``STOP`` returns from both rows, and gates the clocks only after that.
     - ``tb/monal_fst_tb.sv +test=grind_drain``, with back-to-back grinds
       whose first result is decided early in a batch.
   * - S-3
     - The I/O budgets had no stated clock reference and could not be met
       from the clock port.
     - medium
     - The budgets count from the mean clock arrival at the port registers.
       The integration notes give that latency per corner, which the
       integrator must match.
     - ``signoff run signoff/monal_fst.toml --early`` in CI reads the budgets
       against the mean clock arrival. The latency per corner and the timing
       of the routed top wait for the clock tree, which is not built yet.
   * - S-4
     - Ready and valid gated by the raw asynchronous reset switch without
       relation to the clock and could upset running neighbours.
     - medium
     - The assertion of each reset is synchronized as well, and the
       handshake outputs are forced low by the synchronized reset in the
       cycle in which the logic sees it.
     - ``tb/monal_fst_tb.sv +test=reset_edge``.
   * - S-5
     - For k up to 24 the threshold T is p - 1, so the sampler must reject
       exactly the word p - 1 and accept p - 2. No port can steer a squeeze
       to p - 1, so the top testbench cannot tell a threshold or compare
       that is off by one from the correct one.
     - low
     - None in the RTL, which takes the threshold as p - 1 with its low k
       bits cleared, equal to T for every k from 1 to 30. The missing test
       is added at the sampler's own ports.
     - ``tb/fst_query_sampler_tb.sv`` (``tb/run_sampler.sh``, run in CI).
       For every k from 1 to 30 it sends p - 1, p - 2, T - 1, T, 0, p,
       2^31 - 1, twelve words around T and 40 random words, and checks each
       verdict and each index (the word mod 2^k). For k = 0 and 31 it sends
       no word and expects no verdict or index. The bench fails with its own
       threshold one above or one below T, and on a copy of the sampler
       whose compare includes T.
   * - ER-1
     - A clean ``make signoff`` rebuilds the tile, whose clock-tree stage
       mirrors one instance differently from build to build, so 1.1's tile
       copies would differ from 1.0's base layers while the top's frozen
       check, which sees the tile as a macro, still passes.
     - high
     - The metal-only stage starts from release 1.0's archived databases
       and prints the SHA-256 of each database, GDS and view it starts from.
       The mirroring tie is found and listed (integration notes, section
       10).
     - Runs top-eco-1 and top-eco-2, whose start checksums equal release
       1.0's; the release 1.1 run on those databases (run top-eco-2,
       section 5).
   * - ER-2
     - ``CONFIG`` reads 0x10, which equals other registers' bits and the
       unmapped default, so the netlist may hold no ``CONFIG`` decode, and
       an OR at the D input of ``cross_rdata_q[8]`` without the access and
       write terms breaks its load rule.
     - high
     - The gates were counted from the 1.0 netlist: the read decode is
       reused, the select with access and write takes 4 gates and each bit
       3. ``files.synth`` is the netlist of the patched copy.
     - Top bench on the patched copy (reads ``ID`` and ``CONFIG``, writes
       ``CONFIG`` four times and expects 0 back), passed in runs top-eco-1
       and top-eco-2. The ``rtl`` (7 of 7) and ``equiv`` (6 of 6) checks of
       the changed top passed in the release 1.1 run against the netlist
       synthesized from the patched copy (run top-eco-2, section 5).
   * - ER-3
     - The project checks default to release 1.0's folder and RTL, so on
       the changed top they fail or report 1.0's figures as 1.1's.
     - high
     - ``scripts/signoff.sh`` passes each check its folder, netlist, SPEF,
       RTL and sources, and each log begins with the files it read.
     - The checks on release 1.0's files gave the recorded results with the
       explicit options. On the changed top, run top-eco-2 (section 5)
       tables what each check read; all pass but the routed trunk. The
       idle-power check first stopped on the patched copy's design file,
       and was fixed and run again.
   * - ER-4
     - The control patch holds every other net, so the tile's 45 markers
       cannot appear in it, and turning the tile's repair on would change a
       frozen script and the tile's base layers.
     - medium
     - The unchanged tile was routed again by the ECO stage's commands with
       its markers written. Their cause is the clock rule's double spacing
       applied to read-back tapered pin shapes. The tile's repair stays off.
     - Run tile-eco-4 and the ``eco_repair`` row.
   * - ER-5
     - A control's sign-off under the level's name empties
       ``build/signoff/NAME``, which the release's ``levels`` and ``record``
       checks read.
     - medium
     - Controls and trials run with ``--only`` and an ``--out`` of their
       own, and names and folders were settled with ``signoff validate`` and
       an ``--only lock,record`` trial.
     - ``make eco-control`` (frozen only, own folders), and the release 1.1
       ``make signoff`` run, whose ``levels`` and ``record`` checks passed
       (run top-eco-2, section 5). A ``--record`` trial made while an
       earlier release make's tile run was emptying
       ``build/signoff/fst_tile`` lost the tiles' power (4.8 mW); its
       figures were dropped and the record was made again after the tile's
       run (run top-eco-2, section 3).
   * - BR-1
     - Spare flip-flops placed outside the scan chains, as the first plan
       for them had it, are scan flops on no chain. The scan shift trace
       stops with a fault on such a flop, and the floorplan check's chain
       test fails too.
     - high
     - Each spare flip-flop is stitched into the nearest chain on
       ``core_clk``, with SI and SE on the chain and D on its group's low
       tie net. A later change moves only D, and the chain lengths count the
       spares.
     - Trial placements of both levels: scan shift passes at both levels
       (8,590 tile flops on four chains, 18 of them spares) and the
       floorplan check passes (specification, section 12). The scan shift of
       the routed 2.0 netlists and the spare flip-flop control patch through
       the metal-only stage are still to run.
   * - BR-2
     - Two builds with the mirroring settled still differ in every GDS (a
       time stamp in the header) and every SPEF (a ``*DATE`` line), and a
       second build in the same sign-off, ECO and view folders overwrites
       the first's reports.
     - high
     - The GDS is written without time stamps, SPEF is compared without its
       date line (``scripts/compare_builds.sh``), the mirroring is made in
       database order, the thread count is pinned and recorded, and the
       second build has folders of its own.
     - Two clock-tree runs from one placement at eight threads gave
       byte-identical databases, and two streams of one DEF byte-identical
       GDS. Two full builds compared file by file are still to run.
   * - BR-3
     - A 10% cut of the tile's synthesized cell area (9,065 to 8,158 um^2)
       gives a die of about 253,100 um^2, over the 250,300 um^2 target,
       because the channels, ends and strip stay and the strip gains rows as
       the die narrows. Repair buffers added after synthesis do not move the
       outline.
     - medium
     - The budget is a synthesized tile cell area of about 8,040 um^2 or
       less, judged at the floorplan. Repair buffers are not a lever.
     - Run tile-12's floorplan: 7,585 um^2 with the scan flops, a tile of
       81.216 x 162.540 um. Run top-15's floorplan on that tile: a die of
       698.112 x 338.850 um, 236,555 um^2.
   * - BR-4
     - A die target held as a sign-off goal would, if missed, leave a
       pending row that fails a ``--release`` run, although a thrice-missed
       target may stand.
     - medium
     - The die target is a project check (``die_area``, no colon in the
       key), and the goal joins the 2.0 configuration only once met.
     - ``scripts/check_die_area.py`` fails on release 1.0's top (278,125
       um^2) and passes on run top-15's floorplan (236,555 um^2). The check
       on the routed 2.0 top is still to run.
   * - BR-5
     - A worktree of a release commit under the build folder finds no lock
       folder, so its sign-off reports the lock check N/A, and a relative
       archive path resolves inside the worktree, so release 1.0's tile is
       rebuilt with the other mirroring.
     - medium
     - ``make signoff-1.0`` and ``make signoff-1.1`` place the worktrees
       beside the checkout and pass the archive by absolute path.
     - In the 1.1 worktree the lock check passed (3 of 3) and the metal
       stage printed the start checksums of the release 1.1 note
       (``bc0c8ed3`` for the top, ``3f1e609d`` for the tile's GDS). A
       worktree under the build folder gave the lock check N/A. A full
       ``make signoff-1.1`` was not run.
