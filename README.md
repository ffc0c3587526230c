# Pelmo-CPE

Pelmo-CPE is the carrier phase estimator of one polarization of one
subcarrier in a 400G digital-subcarrier coherent DSP, hardened as an
arrayable ASAP7 macro at 1.125 GHz. Each cycle it takes four 8-bit I/Q
symbols from the equalizer on its west edge, removes the laser phase noise
with a pilot-aided stage and two decision-directed maximum-likelihood
stages, and hands the four derotated symbols with their format tags to the
demapper on its east edge 92 cycles later. Thirty-two copies abut in a
column and share a configuration ring from north to south. The block holds
about 51,000 standard cells and four SRAM macros.

![Routed pelmo_cpe, run S6](doc/images/pelmo_cpe_routed.png)

## Status

Release 1.0 is commit `1ab0c6c`, tagged `v1.0`. Its release run R1, `make
release RELEASE_RUN=R1` on a clean clone of that commit, ran CI, both
levels' sign-off, the hand-off package and its checks in one piece in 98
minutes and passed (`runs/release-1.0.rst`). The commit after the tag changes
only documents: the run's record and the lines that name it.

**The design is not signed off at every level.** The block `pelmo_cpe` is
signed off: run S6 (`signoff run signoff/pelmo_cpe.toml --record`) gave
`SIGNOFF PASS`, and every own check passes on its layout. The two-copy level
`pelmo_pair` gives `SIGNOFF OPEN`: only rows of `signoff/pending` that name a
fault of the sign-off command (`tool:`) and its record stay open (run Q5).
Block figures below come from run S6 on the RTL of commit `93250e7`, pair
figures from run Q5 (commit `9a067cd`), power per corner from run W1 and the
hand-off checks from run H1, each listed in `runs/runs.rst`. Release run R1
reproduced every one of them on `1ab0c6c`.

## Targets and results

The table compares the specification's targets with the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C with 5% OCV | 0.8888 ns | setup slack +14.3 ps | S6, sign-off |
| Hold at FF | 0 ps | +5.5 ps | S6, sign-off |
| Scan shift mode (100 MHz) | met | setup +4,564 ps, hold +5.5 ps | S6, sign-off |
| Throughput | 4 symbols/cycle | 4.000 | S6, bench |
| Latency, every format and window | at most 96, fixed | 92 in every run, spread 0 | S6, bench |
| Insertion delay at SS | at most 350 ps | 245.1 ps (own check), 205.1 ps mean arrival (sign-off) | S6 |
| Clock skew | at most 80 ps | 29.2 ps over registers and memories (own check) | S6 |
| SLVT share | at most 35% | 11.1% | S6, own check |
| Outline | 1.4 : 1 at 52% | 157.248 x 112.320 um, fixed at RTL freeze; 52.38% after the scan swap | S6 |
| Static IR drop | at most 1.5% per rail in the block | 0.84% (5.87 mV) | S6, sign-off |
| Power on the workload | reported | 35.5, 41.9, 52.3 mW at SS, TT, FF (estimates, see below) | W1 |
| Routing | M1 to M7, M7 bands free | 0 router violations, bands free | S6 |
| DRC and LVS | clean | 0 markers beyond stock, LVS pass | S6, sign-off |
| Cells | estimate 50,000 | 51,098 synthesized (2 estimate points) | S6 |
| Mutants | 85% and 70% | 90.0% and 100% | S6, sign-off |
| Coverage | 90% lines and branches | 99.8% and 99.2% | S6, sign-off |
| No input-to-output path | none | 0 arcs in every model | S6, own check |
| Views against the routed block | within 3% | within 0.56% at SS, TT and FF, 199 LEF pins equal | S6, own check |
| Pin mates | within one track | 93 pairs, offset 0 | S6, own check |
| Pair: ring from copy 0 into copy 1 | setup and hold met | +211.1 ps setup at SS and +78.8 ps hold at FF from the models; met flat too | Q5, own check |
| Pair: port budgets | met | met flat (+68.1 ps setup, +54.0 ps hold at SS); from the models open (`tool:`) | Q5 |
| Pair: IR drop share | at most 0.5% per rail | 0.20% on VDD, 0.21% on VSS | Q5, sign-off |

The power figures count the memories at the 2.0 mW and 1.5 mW that the
specification assumes, and every figure that touches a memory rests on its
typical-only model, so it is an estimate. Sign-off's own power check gives
63.39 mW at TT, because it adds the memories' typical Liberty power to those
assumptions.

## Use

| Command | What it does |
|---|---|
| `make test` | sign-off of the RTL: lock, design description, the twelve bench runs, mutants and coverage |
| `make ci` | what CI runs (`.ci/run`): the test, synthesis to global placement, equivalence of the placed netlist, the early constraint checks of both levels and the floorplan checks |
| `make backend` | synthesis to routed GDS, timing reports and views of `pelmo_cpe` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each (the block's with `--record`), and the project's own checks |
| `make handoff RUN_NAME=...` | the hand-off package in `build/handoff/pelmo_cpe` with its manifest |
| `make handoff-checks` | views, pin mates and two-copy timing on the package |
| `make release RELEASE_RUN=...` | `make ci`, `make signoff`, the package and its checks in one piece |
| `make mutant-proofs` | equivalence runs of the mutants that change nothing at the ports |
| `python3 model/gen_cases.py` | regenerates the bench vectors from the reference model |

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff` (run `signoff help`), installed on the build machine,
which judges every level. Only its `SIGNOFF PASS` counts as signed off.
Build results go to `build/`. The integration notes for the chip team are
`doc/integration.rst`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model and vector generators |
| `tb/`, `tests/cases/` | self-checking benches, memory models and generated vectors |
| `constraints/` | SDC for the functional and scan shift modes of each level |
| `flow/` | layout scripts by stage: floorplan, scan, power grid, placement, clock tree, routing, ECO, extraction, views |
| `tools/` | the tool-specific make includes and scripts (see `tools/README.rst`) |
| `scripts/` | the project's own checks, the power report, the hand-off manifest and the mutant proofs |
| `designs/` | design descriptions of both levels for the sign-off command |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | run table and run records |

## Closed

- `pelmo_cpe`: `SIGNOFF PASS` in S6 with the outline goal of the locked
  limits. Every own check passes on the S6 layout: floorplan and pin mates,
  insertion and skew, SLVT share, free M7 bands, views (with no arc from an
  input to an output), scan shift through all eight chains, four-state
  reset, and the power report.
- The registered valid outputs: neither copy has a path from an input port
  to an output port. The slowest output path gained 248 ps at SS (S6).
- The cases of the review of that change, DR-14 to DR-18, each with a
  passing run (run J1, `doc/design_review.rst`).
- `pelmo_pair`: the flat timing check (`make pair-timing`) passes every
  port and the ring, setup and hold, flat and from the models, in both modes
  at SS, TT and FF (Q5).
- Surviving mutants of S5 and Q4: pair survivors 12 and 106 are killed by
  the new pair runs `slip` and `grid`. Block survivors 13 and 21 and pair
  survivor 13 are proved equal to the design at the ports by `make
  mutant-proofs` (runs U1 to U3, and U5 on the RTL of S6,
  `runs/mutant-survivors.rst`).
- The hand-off package and its two checks (H1, and again in R1).
- `make signoff` in one piece on a clean clone, as part of R1: `SIGNOFF
  PASS` for `pelmo_cpe` with `--record`, `SIGNOFF OPEN` for `pelmo_pair`
  with only the items below open, and every own check passing.

## Open

Each open item has its row in `signoff/pending`.

- `pelmo_pair` hold on its inputs in every mode and corner, and setup on
  some outputs at SS (`tool:`). The sign-off command counts port budgets
  from the mean clock arrival at the registers but leaves hardened blocks
  out, so at the pair, whose registers all lie inside the copies' models,
  it counts from the `clk` port, ahead of the copies' registers by their
  clock insertion. Hold then misses by up to 165.8 ps and setup by 43.5 ps
  at SS (Q5). Flat timing of both routed netlists, which counts from the
  copies' registers, stands in and passes.
- `pelmo_pair` DRC M4.W.3 (`tool:`): 97 markers, each an edge of a memory's
  M4 landing pad inside a copy. The block's own sign-off merges the pads
  with the memories' LEF pins and the pair's draws no pin for memories
  inside a hardened block. `make pair-pads` stands in and passes.
- `pelmo_pair` has no recorded row in `runs/signoff.csv`, as it is not
  signed off.

## Weaknesses

- Block mutant 23 (bit 8 of an operand in ML2's last arctangent step held
  at 1) survives. It can change the phase only for a window sum above about
  79,600, and a window of at most 33 products stays below 59,136, so it is
  reasoned equal at the ports. Neither PDR nor induction decided it in the
  time, so it is neither killed nor proved.
- The mutant proofs start from zeros with scan enable low, as the sign-off
  command's own proofs do. Scan shift is not covered by them.
- The power report reads the sign-off run's workload activity, because a
  trace of the project's own bench on the RTL annotates only the ports of
  the flat netlist.
- The hand-off SDC files source the sign-off installation's `sdc.tcl` for
  the mean clock arrival, as the block was signed off with them.
