# MONAL-FST

MONAL-FST is the Fiat-Shamir transcript and proof-of-work grinding engine of
one proof pipeline of a STARK prover, hardened as one ASAP7 macro at 941 ps
(1.0625 GHz, SS). Sixteen copies of a Poseidon2 tile (`fst_tile`, KoalaBear,
width 16, four interleaved contexts) test nonces in parallel, and the top
(`monal_fst`) runs the 16-bit command stream against a duplex transcript,
dispatches grinding jobs, reports the lowest passing nonce and emits
challenges and query indices.

![Routed top, run top-07: 756.9 x 366.9 um, 16 tiles in two rows, M1 to M7](runs/top-07.png)

The design is not signed off. Both levels are routed with no detailed-route
violation, streamed to GDS and have their views (runs tile-07 and top-07).
The tile's whole sign-off run ended SIGNOFF FAIL, partly because it read the
open-item list of the previous pass. The top's whole run had judged every
check but drc, goals, levels and record when this pass ended, and its drc
had not finished. Every miss found is listed with its figure in
`signoff/pending`.

## Targets and results

The figures below come from the flow of commit `1e658bd` with the RTL of
`a4d2d82`, and the runs named in the last column, recorded under `runs/`.
Timing is at SS for setup and FF for hold, with 5% derates and the
specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile (signoff, every mode and corner) | 941 ps, slack >= 0 | setup +8.9 ps; hold -3.6 ps at FF on 1 of 17,139 endpoints | tile-07 |
| Core clock, top (signoff) | 941 ps, slack >= 0 | func setup -22.1 ps (4 endpoints), outputs -20.4 ps; shift setup -694 ps (683 endpoints from `core_rst_n`) | top-07 |
| Tile throughput | <= 192 cycles per permutation | 190 | tile bench `workload` |
| Array throughput | <= 12 cycles per nonce | 11.875 | top bench `workload` |
| Winning-nonce report | <= 24 cycles | 10 | `scripts/check_nonce_latency.sh` |
| Tile cells (planned 26,000) | synthesis <= 78,000 | 65,958 synthesized, 70,252 routed | tile-07 |
| Top's own cells (planned 12,000) | synthesis <= 36,000 | 8,551 synthesized, 9,968 routed | top-07 |
| SLVT share | <= 32% | tile 21.8%, top 14.5% (21.7% of the 1,134,000 cells flat) | tile-07, top-07 |
| Tile insertion and skew (SS) | <= 350 ps (280 designed), 80 ps | 250 ps late, 69.5 ps (own check); 204 ps mean, 64 ps (signoff) | tile-07 |
| Top insertion and skew, flat (SS) | <= 595 ps, 100 ps | 623.9 ps, 77.3 ps flat (mean of early and late); 642.6 ps late, 44.5 ps on the tile's views | top-07 |
| Tile shape | 1:2, 60% start | 88.56 x 177.12 um, 60.0% | tile-07 |
| Top shape | two rows, strip, channels <= 12 um | 756.9 x 366.9 um, 4.0 um channels, 10.1 um ends, 8.1 um strip (21% start) | top-07 |
| Scan chains | every chain returns its pattern | tile 4 chains pass; top all chains pass (routed netlists) | tile-07, top-07 |
| Four-state reset, grind after reset | no unknown control output | tile and top pass, grind nonce 5 as the model | top-07 |
| Coverage, lines and branches | >= 90% | tile 99.6%, 99.4%; top 98.4%, 96.1% | tile-07, CI |
| Mutants | >= 85% of 30, 70% of 20 | tile 28/30, 19/20; top 28/30, 14/20 | tile-07, CI |
| Static IR drop | <= 3% in all (1.5% a level) | tile 0.35%; top VSS 33.2% at one site of the strip's west end (not diagnosed) | tile-07, top-07 |
| Idle power | <= 15% of grinding | 2.71%: 9.26 mW idle against 341.5 mW grinding at TT, routed top and tiles | top-07 |
| Flat against Liberty timing | within 10 ps | 3,484 of 4,928 tile-pin checks differ by more than 10 ps, up to 93.5 ps | top-07 |

The whole macro is about 2.6 times the planned cell count, because the tile
maps to about 66,000 cells against the 26,000 of the plan (its 8,572 flip-flops
and the delay-oriented mapping that 941 ps needs). `TILES` stays at 16, since
twelve tiles would test a nonce only every 15.8 cycles against the 12-cycle
target. The larger tile also makes the die 757 um wide, so the clock trunk to
the far column is about 700 um, and the flat insertion misses 595 ps
(specification, section 14.3).

## Status

Closed: the specification and interface documents with the design-review
table, the reference model, the RTL of both levels (frozen, see below), both
self-checking testbenches with coverage and mutants in CI, the winning-nonce
latency check, both levels through clock tree, routing, GDS and views (LEF,
netlist, SS, TT and FF Liberty, each corner in a session of its own), a whole
sign-off run of each level, the scan shift simulation of both routed
netlists, the four-state simulation with a grind in the first cycle after
reset, the idle-power check on the routed top, and the SLVT and clock-tree
checks.

Open, each in `signoff/pending` with its figure: the ECO stage, which only
reports and passes the routed database on (its repair stopped in detailed
routing on the tile), and with it the tile's 20 slew pins and one hold
endpoint; at the top, the unbuffered `test_mode` net to the root gates'
test enables (18 ns of slew), the setup misses between column register trees
that routing has pulled apart, the shift-mode reset paths, the flat
insertion delay, and the checks listed there. The rtl check of the tile is
not a full proof: 90 of its 26,295 compare points rest on 20,000 random
cycles.

## RTL freeze

The RTL is frozen from commit `a4d2d82`. A later change to `rtl/` needs a
reason from a report, a review or a failing test, given in its commit.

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
