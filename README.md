# MONAL-FST

MONAL-FST is the Fiat-Shamir transcript and proof-of-work grinding engine of
one proof pipeline of a STARK prover, hardened as one ASAP7 macro at 941 ps
(1.0625 GHz, SS). Sixteen copies of a Poseidon2 tile (`fst_tile`, KoalaBear,
width 16, four interleaved contexts) test nonces in parallel, and the top
(`monal_fst`) runs the 16-bit command stream against a duplex transcript,
dispatches grinding jobs, reports the lowest passing nonce and emits
challenges and query indices.

![Routed top, run top-10: 756.9 x 367.5 um, 16 tiles in two rows, M1 to M7](runs/top-10.png)

The design is not signed off. The tile was routed again in run tile-08 and
its whole sign-off ended SIGNOFF OPEN on 5 slew pins and one hold endpoint.
The top's last whole sign-off is that of run top-08, built on the tile's
earlier views, whose input arcs were optimistic: it ended SIGNOFF FAIL on
drc, and with the corrected views its setup at the tile inputs does not
stand. The top rebuilt on the tile-08 views (run top-10) is routed, with
GDS and views, and has had a partial sign-off only (see Status).
Every miss found is listed with its figure in `signoff/pending`.

## Targets and results

The tile's figures come from run tile-08 (flow of `72482ee`, RTL of
`a4d2d82`, whose synthesized netlist is the same at `89f52f5`). The top's
figures come from run top-08 (flow of `844583a`, RTL of `89f52f5`) on the
views of run tile-07, unless the row says otherwise. Timing is at SS for
setup and FF for hold, with 5% derates and the specification's
uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile (signoff, every mode and corner) | 941 ps, slack >= 0 | setup +4.2 ps; hold -4.8 ps at FF on 1 of 17,139 endpoints | tile-08 |
| Core clock, top (signoff, on the tile's scalar views) | 941 ps, slack >= 0 | setup +8.0 ps; hold -2.6 ps at FF on 1 of 4,594 endpoints | top-08 |
| Core clock, top-08 on the derated tile views | slack >= 0 at the tile pins | setup -20.0 ps on the views, -24.1 ps flat, at `core_rst_n` of tiles 0 and 8 | top-08 |
| Core clock, top on the derated tile views (signoff slack only) | 941 ps, slack >= 0 | setup -26.6 ps on 1 of 4,600 endpoints, output setup -21.4 ps on 2; hold -7.9 ps at FF on 11 of 4,594 | top-10 |
| Slew and capacitance, top (signoff) | <= 320 ps | every pin within its limits (22 pins up to 486.8 ps in top-08) | top-10 |
| Tile throughput | <= 192 cycles per permutation | 190 | tile bench `workload` |
| Array throughput | <= 12 cycles per nonce | 11.875 | top bench `workload` |
| Winning-nonce report | <= 24 cycles | 10 | `scripts/check_nonce_latency.sh` |
| Tile cells (planned 26,000) | synthesis <= 78,000 | 65,958 synthesized, 70,256 routed | tile-08 |
| Top's own cells (planned 12,000) | synthesis <= 36,000 | 8,551 synthesized, 9,978 routed | top-08 |
| SLVT share | <= 32% | tile 21.8%, top 14.3% (21.7% of the 1,134,010 cells flat) | tile-08, top-08 |
| Tile insertion and skew (SS) | <= 350 ps (280 designed), 80 ps | 249.9 ps late, 70.0 ps (own check) | tile-08 |
| Top insertion and skew, flat (SS) | <= 595 ps, 100 ps | 609.8 ps, 94.4 ps flat (mean of early and late); 617.0 ps late, 51.8 ps on the tile's views; top-10: 611.0 ps, 82.1 ps flat, 643.0 ps late, 43.9 ps on the views | top-08, top-10 |
| Tile shape | 1:2, 60% start | 88.56 x 177.12 um, 60.0% | tile-08 |
| Top shape | two rows, strip, channels <= 12 um | 756.9 x 367.5 um, 4.0 um channels, 10.1 um ends, 8.1 um strip (22% start) | top-08 |
| Scan chains | every chain returns its pattern | tile 4 chains pass; top 10 chains pass (routed netlists) | tile-08, top-08 |
| Four-state reset, grind after reset | no unknown control output | tile and top pass, grind outcome as the model | top-07, top-08 |
| Coverage, lines and branches | >= 90% | tile 99.6%, 99.4%; top 98.4%, 96.1% | tile-08, CI |
| Mutants | >= 85% of 30, 70% of 20 | tile 28/30, 19/20; top 28/30, 14/20 | tile-08, CI |
| Static IR drop | <= 3% in all (1.5% a level) | tile 0.35%; top 1.28% (top-08: 0.39% VDD, 0.32% VSS) | tile-08, top-10 |
| Idle power | <= 15% of grinding | 2.69%: 9.17 mW idle against 341.4 mW grinding at TT, routed top and tiles | top-08 |
| Flat against Liberty timing | within 10 ps | on the derated views: setup within 4.3 ps on every pin; 45 of 4,928 checks apart, all FF hold at the row-end tiles' outputs, up to 11.5 ps (3,427 up to 113.7 ps on the scalar views, top-08) | top-10 |

The whole macro is about 2.6 times the planned cell count, because the tile
maps to about 66,000 cells against the 26,000 of the plan (its 8,572 flip-flops
and the delay-oriented mapping that 941 ps needs). `TILES` stays at 16, since
twelve tiles would test a nonce only every 15.8 cycles against the 12-cycle
target. The larger tile also makes the die 757 um wide, so the clock trunk to
the far column is about 700 um, and the flat insertion misses 595 ps
(specification, section 14.3).

The tile's views now carry each input's setup and hold check as a derated
table over the input transition, and are written for the clock edge that
the top's root gates deliver (integration notes, section 2). The earlier
scalar views were computed for a sharp edge and without the 5% derates,
and were optimistic by 18 to 98 ps depending on the input slew, so run
top-08's sign-off read its slack at the tile pins too good.

## Status

Closed: the specification and interface documents with the design-review
table, the reference model, the RTL of both levels (frozen, see below), both
self-checking testbenches with coverage and mutants in CI, the winning-nonce
latency check, both levels through clock tree, routing, GDS and views (LEF,
netlist, SS, TT and FF Liberty, each corner in a session of its own), a whole
sign-off run of each level, the scan shift simulation of both routed
netlists, the four-state simulation with a grind in the first cycle after
reset, the idle-power check on the routed top, and the SLVT check.

Sign-off of the tile (run tile-08): SIGNOFF OPEN, 25 checks passed, open
on electrical (5 slew pins at FF up to 322.0 ps, 20 up to 340.4 ps in
run tile-07) and slack (hold -4.8 ps at FF). The route stage's second
electrical repair, after timing repair, removed most of the slew misses.
Sign-off of the top (run top-08): SIGNOFF FAIL, 25 checks passed, failed on
drc (2 M7.W.3 markers at the ends of one double-width piece of the clock
trunk), open on electrical (22 slew pins up to 486.8 ps), slack (hold
-2.6 ps at FF) and levels (the tile's own run is open). The trunk rule now
gives triple width, which the deck allows.

The top on the derated views (run top-09) missed setup by 105 ps at its
first global route, because the router put half of the clock trunk on M4
and long strip nets on M2. The top's route stage now chooses layers by
wire resistance. Rebuilt that way on the tile-08 views (run top-10), the
top routes with no violation and has its GDS and views. Partial
sign-off runs pass electrical, clocks, routing, corners, parasitics,
placement, grid, structure, crossings, lvs, equiv, size, power, ir (1.28%)
and the constraint checks, with every
slew and capacitance limit met, and leave slack open: setup -26.6 ps on
one register and -21.4 ps at two outputs, and hold -7.9 ps at FF on 11 of
the `cmt_data` input registers. Its whole
sign-off, with drc and the gate-level runs, has not been run.

Open, each in `signoff/pending` with its figure: the ECO stage's repair,
which is off in both blocks because its route did not come out clean, and
with it the slew and hold misses of both levels; a whole sign-off of the
top on the derated views; the flat insertion delay; the remaining flat
against Liberty differences; and the checks listed there. The rtl check of
the tile is not a full proof: 90 of its 26,295 compare points rest on
20,000 random cycles.

## RTL freeze

The RTL is frozen from commit `a4d2d82`. A later change to `rtl/` needs a
reason from a report, a review or a failing test, given in its commit.
Since the freeze, `89f52f5` arms the tile's assertions at its first reset,
because the sign-off's gate-level runs of the top start from random states
and the assertions fired before any reset had acted. The tile's
synthesized netlist is byte-identical, and the top's has the same 8,551
cells.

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
| `make views` | GDS, LEF, netlist, Liberty and SPEF per corner, and SDC of both levels, under `build/views/` |
| `make signoff` | `make views`, then `signoff` on the tile and the top and every check of the project's own (`scripts/signoff.sh`) |
| `bash tb/run_tile.sh`, `bash tb/run_top.sh` | The benches alone |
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
