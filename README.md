# MONAL-FST

MONAL-FST is the Fiat-Shamir transcript and proof-of-work grinding engine of
one proof pipeline of a STARK prover, hardened as one ASAP7 macro at 941 ps
(1.0625 GHz, SS). Sixteen copies of a Poseidon2 tile (`fst_tile`, KoalaBear,
width 16, four interleaved contexts) test nonces in parallel, and the top
(`monal_fst`) runs the 16-bit command stream against a duplex transcript,
dispatches grinding jobs, reports the lowest passing nonce and emits
challenges and query indices.

![Routed tile, run tile-06: 88.56 x 177.12 um, M1 to M5](runs/tile-06.png)

The design is not signed off. The tile is routed, streamed to GDS and has
its views; its whole sign-off run (SIGNOFF OPEN) is recorded in
`runs/tile-06.rst`, and each miss stands in `signoff/pending`. The top has its clock trunk and is globally
routed, but its detailed routing did not finish in this pass, so the top has
no GDS and no whole sign-off run yet.

## Targets and results

The figures below come from the flow of commits `0949933` (tile) and
`e0d53d6` (top), with the RTL of `a4d2d82`, and the runs
named in the last column, recorded under `runs/`. Timing is at SS for setup
and FF for hold, with 5% derates and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile routed (signoff, every mode and corner) | 941 ps, slack >= 0 | setup +2.7 ps, hold +4.1 ps | tile-06 |
| Core clock, top after clock tree (placement RC) | 941 ps, slack >= 0 | setup +2.4 ps, hold +1.3 ps | top-05 |
| Tile throughput | <= 192 cycles per permutation | 190 | tile bench `workload` |
| Array throughput | <= 12 cycles per nonce | 11.875 | top bench `workload` |
| Winning-nonce report | <= 24 cycles | 10 | `scripts/check_nonce_latency.sh` |
| Tile cells (planned 26,000) | synthesis <= 78,000 | 66,234 synthesized, 70,588 routed | tile-06 |
| Top's own cells (planned 12,000) | synthesis <= 36,000 | 9,221 synthesized, 10,179 after the tree | top-05 |
| Whole macro cells (planned 430,000) | estimate | about 1.14 million routed | tile-06, top-05 |
| SLVT share | <= 32% | tile 20.4% (routed), top 16.1% | tile-06, top-05 |
| Tile insertion and skew (SS) | <= 350 ps (280 designed), 80 ps | 266 ps late, 54 ps (own check); 222 ps mean, 50 ps (signoff) | tile-06 |
| Top insertion and skew, flat (SS) | <= 595 ps, 100 ps | not measured; about 650 ps expected (383 ps to the tile pins on placement RC, 266 ps in the tile) | top-05 |
| Tile shape | 1:2, 60% start | 88.56 x 177.12 um, 60.0% | tile-06 |
| Top shape | two rows, strip, channels <= 12 um | 756.9 x 364.2 um, 4.0 um channels, 10.1 um ends, 5.4 um strip | top-05 |
| Scan chains | every chain returns its pattern | tile 4 x 2,143 pass (routed); top 8 x 17,144, 90 and 1,636 pass (placed netlist) | tile-06, top-04 |
| Four-state reset | no unknown control output | tile and top pass | tile-06, top-05 |
| Coverage, lines and branches | >= 90% | tile passes; top 98.4% of lines, 96.1% of branches | CI |
| Mutants, tile | >= 26/30, 14/20 | 28/30, 19/20 | CI |
| Mutants, top | >= 26/30, 14/20 | 27/30, 14/20 | CI |
| Static IR drop | <= 1.5% per level | tile 0.39% (2.8 mV); top not run | tile-06 |
| Idle power | <= 15% of grinding | not run on a routed top; 1.97% on development inputs (routed tile, placed top, ideal clocks) | `scripts/idle_power.sh` |
| Flat against Liberty timing | within 10 ps | not run: no routed top | |

The whole macro is about 2.6 times the planned cell count, because the tile
maps to about 66,000 cells against the 26,000 of the plan (its 8,572 flip-flops
and the delay-oriented mapping that 941 ps needs). `TILES` stays at 16, since
twelve tiles would test a nonce only every 15.8 cycles against the 12-cycle
target. The larger tile also makes the die 757 um wide, so the clock trunk to
the far column is about 700 um, and the flat insertion is expected to miss
595 ps (specification, section 14.3).

## Status

Closed: the specification and interface documents with the design-review
table, the reference model, the RTL of both levels (frozen, see below), both
self-checking testbenches with coverage and mutants in CI, the winning-nonce
latency check, the tile through clock tree, routing, GDS and views (LEF,
netlist, SS, TT and FF Liberty, each corner in a session of its own), its
whole sign-off run, the scan shift simulation, the four-state reset
simulation, and the SLVT and clock-tree checks.

Open, each in `signoff/pending` with its figure: the tile's sign-off misses
(listed there); the top's detailed routing, GDS, views and whole sign-off run;
the flat-timing comparison and the idle-power check, which need the routed
top; the top's west end, where the input ports' hold buffers crowd the strip
and global routing overflows; and the flat insertion delay.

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
