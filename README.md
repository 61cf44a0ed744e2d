# MONAL-FST

MONAL-FST is the Fiat-Shamir transcript and proof-of-work grinding engine of
one proof pipeline of a STARK prover, hardened as one ASAP7 macro at 941 ps
(1.0625 GHz, SS). Sixteen copies of a Poseidon2 tile (`fst_tile`, KoalaBear,
width 16, four interleaved contexts) test nonces in parallel, and the top
(`monal_fst`) runs the 16-bit command stream against a duplex transcript,
dispatches grinding jobs, reports the lowest passing nonce and emits
challenges and query indices.

![Routed top, run top-11: 756.9 x 367.5 um, 16 tiles in two rows, M1 to M7](runs/top-11.png)

The design is not signed off. The tile, rebuilt by make on calibrated
wire parasitics with a new clock tree (run tile-09), passes its whole
sign-off: SIGNOFF PASS. The top has not been signed off on the tile's
final views. Rebuilt on them (run top-12), it passes sign-off's
electrical and clocks checks and the project's clock-tree check, misses
setup on four east-input paths (-27.2 ps), and its routed trunk has four
short pieces below M6. Its flat check finds the tile-09 views up to
110 ps optimistic at the tile inputs at SS (cause not found), so its
slack at those pins is not yet trusted. The whole sign-off of the top is
still that of run top-08. Every miss found is listed with its figure in `signoff/pending`.

## Targets and results

The tile's figures come from run tile-09 (flow of `80fc0c3`, tile RTL
unchanged since `a4d2d82`). The top's figures come from run top-12 (flow
and RTL of `5177647`, on the tile-09 views) or from its trial on the
tile-08 views, run top-11, where the row says so; the top's last whole
sign-off is that of run top-08 (flow of `844583a`). Timing is at SS for
setup and FF for hold, with 5% derates and the specification's
uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile (signoff, every mode and corner) | 941 ps, slack >= 0 | setup +18.7 ps, hold +6.0 ps (SIGNOFF PASS) | tile-09 |
| Core clock, top (signoff slack) | 941 ps, slack >= 0 | setup -27.2 ps on 4 of 4,638 endpoints (east inputs into the sampler and packer); hold +19.3 ps | top-12 |
| Slew and capacitance (signoff) | <= 320 ps | every pin within its limits, both levels | tile-09, top-12 |
| Tile throughput | <= 192 cycles per permutation | 190 | tile bench `workload` |
| Array throughput | <= 12 cycles per nonce | 11.875 | top bench `workload` |
| Winning-nonce report | <= 24 cycles | 10 | `scripts/check_nonce_latency.sh` |
| Tile cells (planned 26,000) | synthesis <= 78,000 | 65,958 synthesized, 70,886 routed (180 of them spares) | tile-09 |
| Top's own cells (planned 12,000) | synthesis <= 36,000 | 8,317 synthesized, 11,686 routed (300 spares) | top-12 |
| SLVT share | <= 32% | tile 21.1%; top 14.3% (21.7% flat) | tile-09, top-08 |
| Tile insertion and skew (SS) | <= 350 ps (215 budgeted), 80 ps | 214.6 ps late, 56.0 ps (own check) | tile-09 |
| Top insertion and skew (SS) | <= 595 ps (570 budgeted), 100 ps | 505.0 ps late, 36.3 ps on the views, tile pins 314.9 to 331.2 ps late; flat 483.1 ps, skew 66.1 ps (own checks) | top-12 |
| Tile shape | 1:2, 60% start | 88.56 x 177.12 um, 59.8% | tile-09 |
| Top shape | two rows, strip, channels <= 12 um | 756.9 x 367.5 um, 4.0 um channels, 10.1 um ends, 8.1 um strip (21% start, not a target) | top-11 |
| Scan chains | every chain returns its pattern | tile 4 chains pass; top 10 chains pass | tile-09, top-08 |
| Four-state reset, grind after reset | no unknown control output | tile and top pass, grind outcome as the model | top-07, top-08 |
| Coverage, lines and branches | >= 90% | tile 99.6%, 99.4%; top 98.4%, 96.1% | tile-09, CI |
| Mutants | >= 85% of 30, 70% of 20 | tile 28/30, 19/20; top 28/30, 14/20 (29/30 with the tile-clock watch) | tile-09, CI |
| Static IR drop | <= 3% in all (1.5% a level) | tile 0.48%; top 1.28% with the tiles' power (top-08 counted none) | tile-09, top-10 |
| Idle power | <= 15% of grinding | 2.69%: 9.17 mW idle against 341.4 mW grinding at TT | top-08 |
| Flat against Liberty timing | within 10 ps | top-12: 2,168 of 4,928 SS setup checks apart, the tile-09 views up to 110.4 ps better than flat at the tile inputs (cause not found); FF hold within 4.38 ps. top-11 (tile-08 tile): 0 apart, worst 5.25 ps | top-12, top-11 |

The whole macro is about 2.6 times the planned cell count, because the tile
maps to about 66,000 cells against the 26,000 of the plan (its 8,572 flip-flops
and the delay-oriented mapping that 941 ps needs). `TILES` stays at 16, since
twelve tiles would test a nonce only every 15.8 cycles against the 12-cycle
target. The larger tile also makes the die 757 um wide, so the clock trunk to
the far column is about 700 um. The trunk is now one repeated line from the
west port with a tap at each column, and the tile's own tree starts from a
spine over its clock pin, which brings the far tile pins from about 400 ps
to about 300 ps (specification, section 14).

The tile's views carry each input's setup and hold check as a derated
table over the input transition, are written for the clock edge that the
top's root gates deliver, and give the early clock-to-output in the FF
view (integration notes, section 2).

## Status

Closed: the specification and interface documents with the design-review
table, the reference model, the RTL of both levels (frozen, see below), both
self-checking testbenches with coverage and mutants in CI, the sampler's
directed bench, the winning-nonce latency check, both levels through clock
tree, routing, GDS and views (LEF, netlist, SS, TT and FF Liberty, each
corner in a session of its own), the scan shift simulation of both routed
netlists, the four-state simulation with a grind in the first cycle after
reset, the idle-power check on the routed top, and the SLVT check.

Sign-off of the tile (run tile-09, `signoff run signoff/fst_tile.toml -j 4
--record`): SIGNOFF PASS, 27 checks passed, none open. Its slack is
+18.7 ps setup and +6.0 ps hold, and every slew and capacitance limit is met, after the estimate was
calibrated against the extraction of runs tile-08 and top-10 (wire
capacitance per layer fitted, resistance the deck's raised by 20%).

The top's fixes were judged in run top-11, on the tile-08 views. The
per-edge reset copies and the one-hot job select turned the misses of run
top-10 into +171.6 ps at `cmt_ready` and +152.0 ps at the row heads, and
hold passes at +14.7 ps. Six paths from the sequencer to the east column's
registers miss setup by up to 42.4 ps, because the global-route estimate
reads the double-spaced trunk about 59 ps slower than extraction and the
long mux wires 56 ps faster, so repair did not see them (runs/top-11.rst).
Rebuilt by make on the tile-09 views (run top-12), the top misses setup
by up to 27.2 ps on four east-input paths, whose hold cells were sized
under the route stage's 25 ps hold margin for the top, and passes hold,
electrical and clocks. The ECO stage's repair, which works on the
extracted parasitics, is still off. A reworked round, not yet in the repository, repaired a copy of run
top-10's routed database to +5.3 ps setup and +3.6 ps hold, on which
sign-off's slack and electrical checks passed. The top's whole sign-off of record is still that of run top-08
(SIGNOFF FAIL on drc, built on optimistic scalar tile views).

Open, each in `signoff/pending` with its figure: the top's slack, its
drc on the current trunk, its levels check against the tile-09 views,
the trunk's short pieces below M6, the flat checks, and the ECO stage.
The rtl check of the tile is not a full proof: 90 of its 26,295 compare
points rest on 20,000 random cycles. The route stage's margins for the top
(30 ps setup, 25 ps hold) still carry the triple-width trunk's share of
the estimate gap; they were left, since changing `route.tcl` would have
routed the tile of run tile-09 again.

## RTL freeze

The RTL is frozen from commit `a4d2d82`. A later change to `rtl/` needs a
reason from a report, a review or a failing test, given in its commit.
Since the freeze, `89f52f5` arms the tile's assertions at its first reset,
because the sign-off's gate-level runs of the top start from random states
and the assertions fired before any reset had acted. The tile's
synthesized netlist is byte-identical, and the top's has the same 8,551
cells. Commit `6757dda` changes the top only, for two sign-off misses of
run top-10: each edge's handshake outputs are forced by their own copy of
the synchronized core reset, and the job mux takes a registered one-hot
select (top synthesis 8,317 cells).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys 0.69 with `read_slang`, Verilator 5, Icarus Verilog and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, both benches with coverage and mutants, the latency check, the tile through global placement with the floorplan check, and early sign-off of both levels. `.ci/run` calls it. |
| `make tile-place`, `make top-place` | Synthesis, floorplan, power grid and placement of one level under `build/flow/` |
| `make tile-route`, `make top-route` | The same through clock tree and routing |
| `make tile-final`, `make top-final` | The ECO stage, extraction, final netlist and GDS |
| `make top-check-routed` | The routed clock trunk held to M6 and M7 |
| `make views` | GDS, LEF, netlist, Liberty and SPEF per corner, and SDC of both levels, under `build/views/` |
| `make signoff` | `make views`, then `signoff` on the tile and the top and every check of the project's own (`scripts/signoff.sh`) |
| `bash tb/run_tile.sh`, `bash tb/run_top.sh`, `bash tb/run_sampler.sh` | The benches alone |
| `signoff run signoff/fst_tile.toml --only bench` | One sign-off check |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `model/` | Python reference model and the round-constant generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Testbenches, generated vectors in `tests/cases/`, own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Stage scripts per level |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `runs/` | Run table, run records and layout pictures |
