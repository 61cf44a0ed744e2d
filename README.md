# MONAL-FST

MONAL-FST is the Fiat-Shamir transcript and proof-of-work grinding engine of
one proof pipeline of a STARK prover, hardened as one ASAP7 macro at 941 ps
(1.0625 GHz, SS). Sixteen copies of a Poseidon2 tile (`fst_tile`, KoalaBear,
width 16, four interleaved contexts) test nonces in parallel, and the top
(`monal_fst`) runs the 16-bit command stream against a duplex transcript,
dispatches grinding jobs, reports the lowest passing nonce and emits
challenges and query indices.

![Placed top, run top-04: sixteen tiles in two rows, the strip between them](runs/top-04.png)

The design is not signed off. This landing covers the specification, the
reference model, the RTL of both levels, both testbenches, the constraints,
and the flow through global placement. Clock trees, routing, GDS and the full
sign-off run are not built yet.

## Targets and results

The figures below come from commit `af7bbf5` (RTL of `fb4f5a8`) and the runs
named in the last column, recorded under `runs/`. Placement figures are at SS
with ideal clocks, 5% derates and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, tile placed (SS, ideal clock) | 941 ps, slack >= 0 | WNS -0.3 ps (one output port) | tile-05 |
| Core clock, top placed (SS, ideal clock) | 941 ps, slack >= 0 | WNS +7.3 ps | top-04 |
| Tile throughput | <= 192 cycles per permutation | 190 | tile bench `workload` |
| Array throughput | <= 12 cycles per nonce | 11.875 | top bench `workload` |
| Winning-nonce report | <= 24 cycles | 10 | `scripts/check_nonce_latency.sh` |
| Tile cells (planned 26,000) | synthesis <= 78,000 | 66,234 | tile-05 |
| Top's own cells (planned 12,000) | synthesis <= 36,000 | 9,221 | top-04 |
| Whole macro cells (planned 430,000) | estimate | about 1.07 million | tile-05, top-04 |
| SLVT share, tile | <= 32% | 20.9% (placed) | tile-05 |
| Tile shape | 1:2, 60% start | 88.56 x 177.12 um, 60.0% | tile-05 |
| Top shape | two rows, strip, channels <= 12 um | 756.9 x 364.2 um, 4.0 um channels, 10.1 um ends, 5.4 um strip | top-04 |
| Mutants, tile | >= 26/30, 14/20 | 28/30, 19/20 | CI |
| Mutants, top | >= 26/30, 14/20 | 27/30, 15/20 | CI |
| Tile insertion and skew | <= 350 ps, 80 ps | not built | |
| Top insertion and skew | <= 595 ps, 100 ps | not built | |
| Setup and hold, every mode and corner | >= 0 | not routed | |
| Static IR drop | <= 1.5% per level | not run | |
| Idle power | <= 15% of grinding | not run | |
| Flat against Liberty timing | within 10 ps | not run | |

The whole macro is about 2.5 times the planned cell count, because the tile
maps to about 66,000 cells against the 26,000 of the plan (its 8,572 flip-flops
and the delay-oriented mapping that 941 ps needs). `TILES` stays at 16, since
twelve tiles would test a nonce only every 15.8 cycles against the 12-cycle
target. The specification records the counts.

## Status

Closed: the specification and interface documents with the design-review
table, the reference model, the RTL of both levels, both self-checking
testbenches (lock, design, bench, coverage and mutants pass at both levels),
the winning-nonce latency check, both levels placed at full size on their
floorplans with setup met within 1 ps at placement, and early sign-off of both
levels' constraints.

Open, each in `signoff/pending` with its figure: the clock trees, routing, GDS,
hand-off views and the full `signoff run` at both levels; the top's starting
utilization (30% against the plan's 60%, since the strip is sized for
placement and routing) and its trial-route overflow (24 gcell edges); the
four-state reset simulation, the scan shift simulation, the flat-timing
comparison and the insertion-delay, SLVT, IR-drop and idle-power scripts, none
of which is written yet. `make` (all) stops at the top's floorplan check on the
utilization miss. The top's worst placed path is the sample handshake, whose
ready returns from the east end of the strip within one cycle (+7.3 ps).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys 0.69 with `read_slang`, Verilator 5, Icarus Verilog and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, both benches with coverage and mutants, the latency check, the tile through global placement with the floorplan check, and early sign-off of both levels. `.ci/run` calls it. |
| `make tile-place` | Tile synthesis, floorplan, power grid and placement under `build/flow/fst_tile` |
| `make top-place` | The same for the top, on the tile's placed abstract |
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
