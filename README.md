# MONAL-FST

MONAL-FST is the Fiat-Shamir transcript and proof-of-work grinding engine of
one proof pipeline of a STARK prover, hardened as one ASAP7 macro at 941 ps
(1.0625 GHz, SS). Sixteen copies of a Poseidon2 tile (`fst_tile`, KoalaBear,
width 16, four interleaved contexts) test nonces in parallel, and the top
(`monal_fst`) runs the 16-bit command stream against a duplex transcript,
dispatches grinding jobs, reports the lowest passing nonce and emits
challenges and query indices.

![Routed top, run top-18: 698.1 x 338.9 um, 16 tiles in two rows, M1 to M7](runs/top-18.png)

Release 2.0, base-layer revision 1, is being built from this tree and is not
signed off. It recovers area at the same clock and targets: the tile maps
with the kit's weakest drives and Han-Carlson carry trees, and clock gates
replace 589 hold multiplexers, so its synthesized area falls from 9,065
to 7,585 um2 (scan flops counted) and its outline from 88.56 x 177.12 to
81.216 x 162.540 um (runs tile-11 and tile-12). The top's floorplan on that tile gives a
die of 698.112 x 338.850 um, 236,555 um2 against the 250,300 um2 target and
release 1.0's 278,125 um2 (run top-15). Release 2.0 also reads base-layer
revision 1 in `CONFIG` (0x0001_0010, with metal revision bits 8 to 10 from
NOR2 gates on tie nets), adds spare flip-flops stitched into the scan
chains, mirrors placed cells in database order so that two builds agree,
writes GDS without time stamps, and moves the metal-only stage onto its own
databases. The state of each part is given under Status.

Release 1.0 is built from commit `a57ddd2`. One `make -j3 signoff
NUM_CORES=8` in a clean clone with an empty build folder, completed at
that commit, built both levels from synthesis to GDS and views (runs
tile-10 and top-14) and signed them off. The tile and the top each give
SIGNOFF PASS with the release bars (28 and 30 checks passed, none open).
Every check of the project's own passes except the routed-trunk check,
which finds six jogs of the detailed router, 3.0 um in all, where the
top's clock trunk leaves M6 and M7. That target is not met. The release
note (MONAL-FST Release 1.0) gives the verdicts, the views with their
checksums and the open items.

Release 1.1, the first metal-only change, is built from commit `31e4a72`
and signed off at both levels. It adds the layout revision to `CONFIG`
(metal revision 1, reading 0x0000_0110) with 13 spare gates on release
1.0's top, whose other wires, cells and fill stay as released (run
top-eco-2, `make -j3 signoff NUM_CORES=8` in the working clone in two
parts, at `d629459` and `31e4a72`). The release note (MONAL-FST Release
1.1) gives the verdicts, the start checksums, the views and the open items.

Both earlier releases stay buildable from their own commits by `make -j3
signoff-1.0 NUM_CORES=8` and `make -j3 signoff-1.1 NUM_CORES=8`. Each
target makes a worktree of its commit beside this checkout, where its
sign-off finds the same lock folder, and runs that commit's `make signoff`
there with its own build folder and release 1.0's archived databases
passed by absolute path. Release 1.0's commit always rebuilds both levels,
and its tile's clock-tree stage settles one mirroring tie (`hold6604`)
differently from run to run, so a rebuild matches the recorded figures but
not the released masks. With the archive, release 1.1's metal-only stage
starts from the released databases and prints the start checksums of its
release note; without it, 1.1 stands on a rebuilt 1.0 and gives the same
figures on other masks.

## Targets and results

The first table holds the signed-off figures of releases 1.0 and 1.1. They
come from release 1.1's run (run top-eco-2, section 5, commit `31e4a72`),
whose tile is release 1.0's (run tile-10), unless a row names another run.
Each top figure equals release 1.0's (run top-14) except the top's
synthesized cell count (8,367 against 8,371) and the earliest tile clock
pin (0.1 ps later). Timing is at SS for setup and FF for hold, with 5%
derates and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile (signoff, every mode and corner) | 941 ps, slack >= 0 | setup +18.7 ps, hold +6.0 ps | tile-10 |
| Core clock, top (signoff, every mode and corner) | 941 ps, slack >= 0 | setup +6.7 ps, hold +19.3 ps | top-eco-2 |
| Slew and capacitance (signoff) | <= 320 ps | every pin within its limits, both levels | tile-10, top-eco-2 |
| Tile throughput | <= 192 cycles per permutation | 190 | tile-10 (tile bench `workload`) |
| Array throughput | <= 12 cycles per nonce | 11.875 | top-eco-2 (top bench `workload`) |
| Winning-nonce report | <= 24 cycles | 10 | top-eco-2 (`scripts/check_nonce_latency.sh`) |
| Tile cells (planned 26,000) | synthesis <= 78,000 | 65,958 synthesized, 70,886 routed (180 of them spares) | tile-10 |
| Top's own cells (planned 12,000) | synthesis <= 36,000 | 8,367 synthesized from the patched sources (sign-off's count), 11,686 routed (300 spares, 13 of them used by release 1.1) | top-eco-2 |
| SLVT share | <= 32% | tile 21.1%; top 14.4% (21.0% flat) | tile-10, top-eco-2 |
| Tile insertion and skew (SS) | <= 350 ps (215 budgeted), 80 ps | 214.6 ps late, 56.0 ps (own check) | tile-10 |
| Top insertion and skew (SS) | <= 595 ps (570 budgeted), 100 ps | 505.0 ps late, 36.3 ps on the views, tile pins 315.0 (314.9 in 1.0) to 331.2 ps late; flat 483.1 ps, skew 66.1 ps (own checks) | top-eco-2 |
| Clock trunk on M6 and M7 (own check) | no piece below M6 but the via stacks at its pins | six jogs of the router, 3.0 um in all (pending after three attempts) | top-eco-2 |
| Tile shape | 1:2, 60% start | 88.56 x 177.12 um, 59.8% | tile-10 |
| Top shape | two rows, strip, channels <= 12 um | 756.9 x 367.5 um, 4.0 um channels, 10.1 um ends, 8.1 um strip (21% start, not a target) | top-11 |
| Scan chains | every chain returns its pattern | tile 4 chains pass; top 10 chains pass | tile-10, top-eco-2 |
| Four-state reset, grind after reset | no unknown control output | tile and top pass, grind outcome as the model | tile-10, top-eco-2 |
| Coverage, lines and branches | >= 90% | tile 99.6%, 99.4%; top 98.4%, 96.1% | tile-10, top-eco-2 |
| Mutants | >= 85% of 30, 70% of 20 | tile 28/30, 19/20; top 28/30, 14/20 (29/30 with the tile-clock watch, run top-13) | tile-10, top-eco-2 |
| Static IR drop | <= 3% in all (1.5% a level) | tile 0.48%; top 1.27% with each tile at the 20.79 mW of its own run; 1.75% in all | tile-10, top-eco-2 |
| Idle power | <= 15% of grinding | 2.71%: 9.18 mW idle against 338.4 mW grinding at TT | top-eco-2 |
| Flat against Liberty timing | within 10 ps | 0 of 4,928 tile-pin checks apart, worst 6.61 ps at SS setup and 4.38 ps at FF hold | top-eco-2 |

The second table holds release 2.0's figures so far, from sign-off and the
project's own checks unless a row names the flow. None of them is signed
off. The tile's figures are those of run tile-14 and the top's those of run
top-18, built on tile-14's views in one `make -j3 signoff` at commit
`20a87fd` and again, with the same figures, at `b4f2415`.

| Target | Limit | Release 1.0 | Release 2.0 so far | Run |
|---|---|---|---|---|
| Die area (own check) | <= 250,300 um2 | 278,125 um2 | 236,555 um2 (698.112 x 338.850 um), PASS | top-18 |
| Tile shape | 1:2, 60% start | 88.56 x 177.12 um, 59.8% | 81.216 x 162.540 um, 59.8% | tile-12 |
| Tile cell area after synthesis, scan flops counted | sets the outline | 9,065 um2, 65,958 cells | 7,585 um2, 69,202 cells | tile-12 |
| Tile cells after routing (no fill) | not a target | 9,586 um2 | 8,462 um2, 79,161 cells | tile-14 |
| Top's own cells | synthesis <= 36,000 | 8,371 synthesized | 8,312 synthesized, 11,919 routed | top-18 |
| Strip | not a target | 30 rows, 8.10 um | 32 rows, 8.64 um | top-15 |
| Tile setup and hold (sign-off, every mode and corner) | >= 0 | +18.7 ps, +6.0 ps | +5.57 ps, +5.47 ps; shift setup of `scan_en` +594.5 ps at SS | tile-14 |
| Top setup and hold (sign-off, every mode and corner) | >= 0 | +6.7 ps, +19.3 ps | +5.9 ps, +16.1 ps; shift setup +417.0 ps at SS, `scan_en` at the tile pins +873.6 ps | top-18 |
| Tile slew and capacitance (sign-off) | <= 320 ps | pass | pass | tile-14 |
| Tile clock slew at TT (sign-off) | <= 60 ps | pass | fail: 8 sinks of one leaf net up to 62.8 ps | tile-14 |
| Tile insertion and skew (SS, own check) | <= 350 ps, 80 ps | 214.6 ps, 56.0 ps | 249.1 ps, skew 106.0 ps (fail) | tile-14 |
| Top insertion and skew (SS, own check) | <= 595 ps, 100 ps | 505.0 ps, 36.3 ps | 498.6 ps, 15.7 ps | top-18 |
| SLVT share (own check) | <= 32% | tile 21.1%, flat 21.0% | tile 29.16%, flat 29.03% | tile-14, top-18 |
| Scan chains (own check) | every chain returns its pattern | pass | tile 4 chains and top 10 chains pass (34,608 shift cycles) | tile-14, top-18 |
| Routed trunk (own check) | no piece below M6 but the via stacks at its pins | six jogs, 3.0 um | four nets leave M6 and M7, 0.1 to 2.9 um a jog | top-18 |
| Idle power (own check) | <= 15% of grinding | 2.71% | 3.23%: 8.652 mW idle against 267.663 mW grinding at TT | top-18 |
| Winning-nonce report (own check) | <= 24 cycles | 10 | 3 to 10 cycles, 6 reports | top-18 |
| Top sign-off with the release bars | SIGNOFF PASS | pass | FAIL: 27 passed; crossings (listed since), levels, record | top-18 |
| `CONFIG` | reads the layout revision | 0x0000_0010 (1.1: 0x0000_0110) | 0x0001_0010 in RTL, model and top bench | top bench in CI |

The whole macro is about 2.6 times the planned cell count, because the tile
maps to about 66,000 to 69,000 cells against the 26,000 of the plan (its 8,572
flip-flops and the delay-oriented mapping that 941 ps needs). `TILES` stays at 16, since
twelve tiles would test a nonce only every 15.8 cycles against the 12-cycle
target. The larger tile also makes the die 757 um wide in release 1.0 and 698 um
in release 2.0, so the clock trunk to the far column is about 700 um and
650 um. The trunk is one repeated line from the
west port with a tap at each column, and the tile's own tree starts from a
spine over its clock pin, which brings the far tile pins from about 400 ps
to about 300 ps (specification, section 14).

The tile's views carry each input's setup and hold check as a derated
table over the input transition, are written for the clock edge that the
top's root gates deliver, and give the early clock-to-output in the FF
view (integration notes, section 2).

## Status

Release 2.0 is not signed off: no level has passed `signoff` with the
release bars. What stands so far, at the commit that carries this README:

- Closed in the tree and shown by a run or test: the tile's area breakdown
  and the changes it justified (run tile-11); the tile's outline of 81.216 x
  162.540 um from 7,585 um2 of synthesized cells; the die of 698.112 x
  338.850 um, 236,555 um2, which the die-area check passes on the routed
  top (runs top-17 and top-18) and fails on release 1.0's top; `CONFIG` at 0x0001_0010
  with its revision gates kept by synthesis, through the model, the top
  bench and sign-off's `design` and `bench` checks; spare flip-flops on
  the scan chains at both levels; the metal-only stage on 2.0's databases
  with the spare flip-flop control patches, whose reader test runs in CI;
  GDS written without time stamps and mirroring in database order; `make
  signoff-1.0` and `make signoff-1.1` from their commits; coverage and
  mutants on the changed RTL at the bars of release 1.x; the STATUS and
  ERROR bits of a command that ends at once (`tb/run_status.sh`); the
  scan enable timed in the shift mode at both levels.
- Routed and signed off without a pass (run tile-14, commit `20a87fd`):
  the tile routes with no violation, and its scan enable is now a
  balanced tree that the flow builds (`flow/common/enable_tree.tcl`).
  `signoff` with the release bars, on the tile built again from an empty
  build folder at commit `b4f2415` with the same figures, passes 26 checks
  and fails two: the clock slew at TT, 8 sinks of one leaf net at up to
  62.8 ps against 60 ps, and the record, which still holds release 1.x's
  figures. The shift setup of `scan_en` is met by +594.5 ps at SS, and every slew is
  within its limit. The own clock-tree check fails on skew, 106.0 ps
  against 80 ps at SS.
- The top routes with no violation on tile-14's views (run top-18, built
  again from an empty build folder at `b4f2415` with the same figures).
  `signoff` with the release bars passes 27 checks, among them slack
  (setup +5.9 ps at SS, hold +16.1 ps at FF; the shift setup of `scan_en`
  +417.0 ps, +873.6 ps at the tile pins), clocks, electrical, drc, lvs,
  equiv, ir and power, and fails three: crossings, on the reset ports'
  test-mode bypass in the shift mode, which the configuration now lists
  (commit `1b7055b`; the crossings check alone then passes, the full run
  was not repeated); levels, because the tile's run fails; and the
  record. The own checks of die area, SLVT, scan shift, four-state reset,
  the top's clock tree, idle power (3.23%) and winning-nonce latency pass;
  flat timing fails on skew (105.7 ps against 100 ps) and the routed trunk
  on four nets.
- The ECO stage's settings that routed again named nets of run tile-12
  (`eco_reroute_nets {_027295_ _000058_}`, the clock leaf reroute of
  `flow/common/eco_clock_slew.tcl` and the held route of their round) run
  at commit `ac89823`; the scripts stay in the tree and the tile's
  settings no longer use them. The ECO stage's split of a net over the
  slew limit (`eco_split_nets`) was tried on run tile-13's database and
  dropped there, because its held route left 16 markers. The step stays
  on in both levels' settings and did nothing in tile-14 and top-18, which
  had no slew miss after routing.
- Open: the tile's clock slew at TT, its skew and the flat skew (all need
  the tile's tree rebuilt and the tile and the top routed again), the
  record of both levels, the top's release run repeated with the shift
  mode's reset crossing listed, the routed trunk, two full builds compared file by file, the
  clean-checkout release run, the release note and the integration
  notes' 2.0 outline and pins. The top's Liberty views keep `scan_en`
  held low, since its checks there relate to both clocks and the view
  writer takes one clock an arc; only the tile's views carry `scan_en`'s
  checks.
- CI ran on a clean clone of `cda0b2c` with an empty environment in
  about 24 min (16 passed, the STATUS and ERROR bench among them); the
  later commit changes only this line.

Release 1.0 (runs tile-10 and top-14): a clean clone ran `make -j3
signoff NUM_CORES=8`, started at commit `85561ab` and completed at
`a57ddd2` after it was stopped in the top's routing. Make resumed from the
stages it had finished, since its stamps hold the content hash of every
input, and the placements that ran again came out byte-identical. The tile
gives SIGNOFF PASS with the release bars, 28 checks passed, none open
(`--release -j 6`, 1,336 s). The top gives SIGNOFF PASS with the release
bars, 30 checks passed, none open, with setup +6.7 ps, hold +19.3 ps and
1.27% of IR drop (`--release -j 10`, 7,357 s, most of it in drc). The
project's own checks pass but the routed trunk, and the summary reads
`failed: trunk_layers` and `13 passed, 1 failed`. The second part took
195 min on 8 flow threads. The top's routed and repaired databases are
byte-identical to runs top-12 and top-13, and the tile's differ from run
tile-09's in one instance, which the clock-tree stage's
`optimize_mirroring` mirrors in one run and not in the other, with every
view but the GDS and every figure equal.

Release 1.1 (run top-eco-2, commit `31e4a72`): the metal-only stage
(`flow/common/metal_eco.tcl`, `make eco-top`) applies a readable patch of
spare-cell pin moves to a released database, routes only the patch's nets
in a scratch session with every other net held, checks the spliced result
with the router's own check and routes again around any marker on a patch
net, then writes the final netlist, SPEF, GDS and views in a folder of its
own. CI tries its patch reader on the placed tile with the control patch
and five bad patches. The control patches route clean at both levels with
only their one cell listed by the frozen check. The tile ECO route's 45
markers have their cause recorded (run tile-eco-4). The tile is signed off
in the same make on release 1.0's archived databases (28 checks, none
open) and the changed top with `[frozen]` (31 checks, none open, 6,957 s).
The project's own checks pass but the routed trunk (`13 passed, 1
failed`).

Open, each in `signoff/pending` with its figure: the routed trunk's six
jogs below M6 (pending after three attempts: layers by resistance, the
repeated line with the clock range from M6, and an ECO reroute with lower
layers blocked around each jog, which did not converge), and the ECO
stage's repair on the tile, which stays off (pending after three attempts:
run tile-08's repair and two trials on run tile-09's route, the last of
which left 45 spacing markers between the rails and the clock gates'
nets, run tile-eco-2, as does routing the unchanged database again, run
tile-eco-3; run tile-eco-4 found the cause in the clock rule's double
spacing applied to tapered pin shapes, and DRT-1231 is still unexplained).
A clean build without the archive of release 1.0's databases rebuilds the
tile, whose clock-tree stage mirrors one instance differently from run to
run, so a 1.1 built so does not stand exactly on the released masks
(integration notes, section 10). No spare flip-flop is placed, so no
metal-only change can add state. The rtl check of the tile is
not a full proof: 90 of its 26,295 compare points rest on 20,000 random
cycles (one of 6,731 at the top). The route stage's margins for the top
(30 ps setup, 25 ps hold) still carry the triple-width trunk's share of
the estimate gap; they were left, since changing `route.tcl` would route
the tile again. CI ran in 19 min 0 s on a clean clone of `951db93` with
an empty HOME on an otherwise idle machine (14 passed, the patch reader's
test among them), against its 20-minute aim. The tile's placement (968 s)
and the top's bench with mutants (934 s), which run side by side, bound it.

## RTL freeze

The RTL of releases 1.0 and 1.1 was frozen from commit `a4d2d82`; the
changes after the freeze, each with its reason, are in those releases'
commits. Release 2.0 changes `rtl/` for the reasons of run tile-11 (commit
`380eefe`): clock gates in place of the hold multiplexers of the job words
and of the external layer's buffers, the shared read select registered once
for each group of four lanes, and the layout revision in `CONFIG` with its
revision gates. The RTL is frozen again from the commit that the first full
pass of release 2.0 names here.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys 0.69 with `read_slang`, Verilator 5, Icarus Verilog and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, both benches with coverage and mutants, the latency check, the tile through global placement with the floorplan check, the metal-only stage's patch reader on good and bad patches, and early sign-off of both levels. `.ci/run` calls it. |
| `make tile-place`, `make top-place` | Synthesis, floorplan, power grid and placement of one level under `build/flow/` |
| `make tile-route`, `make top-route` | The same through clock tree and routing |
| `make tile-final`, `make top-final` | The ECO stage, extraction, final netlist and GDS |
| `make top-check-routed` | The routed clock trunk held to M6 and M7 |
| `make views` | GDS, LEF, netlist, Liberty and SPEF per corner, and SDC of both levels, under `build/views/` |
| `make eco-control` | The control patches of both levels (one spare flip-flop's D moved from its low to its high tie net) through the metal-only stage on release 2.0's databases, under `build/eco/control/` |
| `make eco-top ECO=NAME`, `make eco-handoff ECO=NAME` | A named metal-only change in `eco/NAME` on release 2.0's top, and its views with their manifest |
| `make -j3 signoff` | Release 2.0: both levels through views, then `signoff` with the release bars on the tile and the top and every check of the project's own (`scripts/signoff.sh`); with `-j3` the tile's sign-off runs beside the top's flow and the own checks beside the top's sign-off. It fails if any check fails or does not run |
| `make -j3 signoff-1.0`, `make -j3 signoff-1.1` | Release 1.0 or 1.1 built and signed off by `make signoff` at its own commit, in a worktree beside this checkout |
| `python3 scripts/area_breakdown.py NETLIST` | Cell area of a tile netlist by unit and by kind |
| `scripts/compare_builds.sh DIR_A DIR_B` | Two build folders compared file by file, SPEF without its date line |
| `bash tb/run_tile.sh`, `bash tb/run_top.sh`, `bash tb/run_sampler.sh`, `bash tb/run_status.sh` | The benches alone (the last reads STATUS and ERROR around commands that end at once, at core_clk 20 and 40 ns) |
| `scripts/boundary_latency.sh build/flow/monal_fst` | Clock arrival at the port budgets' reference registers, one corner a session, for the integration notes |
| `python3 scripts/pin_table.py build/flow/monal_fst/monal_fst.lef --into doc/integration.rst` | The pin tables of the integration notes, from the top's LEF |
| `signoff run signoff/fst_tile.toml --only bench` | One sign-off check |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes, release note |
| `model/` | Python reference model and the round-constant generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Testbenches, generated vectors in `tests/cases/`, own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Stage scripts per level |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `runs/` | Run table, run records and layout pictures |
