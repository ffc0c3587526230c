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

![Routed pelmo_cpe with the release 1.1 ECO, run E1](doc/images/pelmo_cpe_routed.png)

In release 1.1 every component of `e_data` lies in -127 to 127: a component
that the output rotator gives as -128 leaves as -127 (specification, section
9.2). The change was made as a functional ECO on the routed release 1.0
database, and the release 1.1 block is that database with 24 cells added.

## Releases

Each release is named by its commit and its release run. No release tag is
kept in the repository.

| Release | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | `1ab0c6c` | R1 (`runs/release-1.0.rst`) | first release: block signed off, pair open on faults of the sign-off command |
| 1.1 | `0e0759b` | R3 (`runs/release-1.1.rst`) | east components limited to -127 to 127 by a functional ECO; stand-alone hand-off SDC; sign-off's parasitics in the package; the views netlist without fill and taps |

Release 1.1's run R3, `make release RELEASE_RUN=R3` on a clean clone of
`0e0759b` with an empty HOME, ran CI, the sign-off of the ECO block and the
1.1 pair, every own check, and the package of the ECO block with its checks
in one piece in 113 minutes, and passed. CI (`.ci/run`) passed on a second
clean clone of the same commit in 836 s. The commits after `0e0759b` change
only documents: the run's record and the lines that name it.

## Status

**The design is not signed off at every level.** The release 1.1 block
`pelmo_cpe_eco` is signed off: run E1 (`signoff run
signoff/pelmo_cpe_eco.toml --record`) gave `SIGNOFF PASS`, including
equivalence of the ECO's routed netlist with the patched RTL resynthesized
and the frozen items against the release 1.0 database, and every own check
passes on the ECO layout (run F1). The release 1.1 pair `pelmo_pair_eco`
gives `SIGNOFF OPEN`: only rows of `signoff/pending` that name a fault of
the sign-off command (`tool:`) and its record stay open (run Q6).

Block figures below come from run E1 on the tree of commit `b03ccf1`, own
checks from F1, pair figures from Q6 and the hand-off constraint check from
H2, all on the ECO layout built from commit `b03ccf1`'s scripts and listed
in `runs/runs.rst` (run record `runs/eco-east-clamp.rst`). Release run R3
reproduced every one of them on `0e0759b`. Release 1.0's figures are those
of S6, Q5, W1 and H1 (`runs/release-1.0.rst`).

## Targets and results

The table compares the specification's targets with the measured results
of the release 1.1 block.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C with 5% OCV | 0.8888 ns | setup slack +14.3 ps | E1, sign-off |
| Hold at FF | 0 ps | +5.4 ps | E1, sign-off |
| Scan shift mode (100 MHz) | met | setup +4,563 ps, hold +5.4 ps | E1, sign-off |
| Throughput | 4 symbols/cycle | 4.000 | E1, bench |
| Latency, every format and window | at most 96, fixed | 92 in every run, spread 0 | E1, bench |
| East range | -127 to 127 | every component, in every format, from pass-through, rounding and saturation | K1 and E1, bench |
| ECO frozen items | unchanged | ports, pins, pin order, outline, placement and clock tree unchanged | E1, sign-off |
| ECO cells | at most 24 added, none moved, removed or resized | 24, 0, 0, 0; 88 nets routed again | E1, sign-off |
| Insertion delay at SS | at most 350 ps | 245.1 ps (own check), 205.1 ps mean arrival (sign-off) | F1, E1 |
| Clock skew | at most 80 ps | 29.2 ps over registers and memories (own check) | F1 |
| SLVT share | at most 35% | 11.1% | F1, own check |
| Outline | 1.4 : 1 at 52% | 157.248 x 112.320 um, fixed at RTL freeze; 52.38% after the scan swap | E1, F1 |
| Static IR drop | at most 1.5% per rail in the block | 0.84% (5.87 mV) | E1, sign-off |
| Power on the workload | reported | 35.5, 41.9, 52.3 mW at SS, TT, FF (estimates, see below) | F1 |
| Routing | M1 to M7, M7 bands free | bands free on the ECO's DEF and GDS | E1, F1 |
| DRC and LVS | clean | 0 markers beyond stock, LVS pass | E1, sign-off |
| Cells | estimate 50,000 | 51,098 in release 1.0 and 24 of the ECO; 51,128 for the patched RTL resynthesized | S6, E1 |
| Mutants | 85% and 70% | 90.0% and 100% | E1, sign-off |
| Coverage | 90% lines and branches | 99.8% and 99.2% | E1, sign-off |
| No input-to-output path | none | 0 arcs in every model | F1, own check |
| Views against the routed block | within 3% | within 0.56% at SS, TT and FF, 199 LEF pins equal | F1, own check |
| Pin mates | within one track | 93 pairs, offset 0 | F1, own check |
| Package SDC against sign-off | port slacks equal within 1 ps | within 0.59 ps at SS, TT and FF, both modes | H2, own check |
| Pair: ring from copy 0 into copy 1 | setup and hold met | +211.1 ps setup at SS and +78.8 ps hold at FF from the models; met flat too | Q6, own check |
| Pair: port budgets | met | met flat (+56.8 ps setup, +54.5 ps hold at SS); from the models open (`tool:`) | Q6 |
| Pair: IR drop share | at most 0.5% per rail | 0.20% on VDD, 0.21% on VSS | Q6, sign-off |

The power figures count the memories at the 2.0 mW and 1.5 mW that the
specification assumes, and every figure that touches a memory rests on its
typical-only model, so it is an estimate. Sign-off's own power check gives
63.41 mW at TT, because it adds the memories' typical Liberty power to those
assumptions.

## Use

| Command | What it does |
|---|---|
| `make test` | sign-off of the release 1.0 RTL: lock, design description, the twelve bench runs, mutants and coverage |
| `make test-eco`, `make test-pair-eco` | the same on the patched release 1.1 RTL with its regenerated cases, and the 1.1 pair's bench |
| `make ci` | what CI runs (`.ci/run`): both tests, synthesis to global placement, equivalence of the placed netlist, the early constraint checks of both levels and the floorplan checks |
| `make backend` | synthesis to routed GDS, timing reports and views of release 1.0 |
| `make eco-layout`, `make eco-backend` | the ECO stage on the routed release 1.0 database, then GDS, timing, views and picture of the ECO block |
| `make eco-checks`, `make pair-eco-checks` | every own check on the ECO layout, and the 1.1 pair's flat timing and pad checks |
| `make signoff` | release 1.0, the ECO block and the 1.1 pair from a clean checkout to GDS, the sign-off command on the ECO block (with `--record`) and the 1.1 pair, and the own checks |
| `make eco-handoff RUN_NAME=...` | the release 1.1 hand-off package in `build/handoff/pelmo_cpe_eco` with its manifest |
| `make eco-handoff-checks` | views, constraint files against sign-off, pin mates, two-copy timing from the package's models, and sign-off's timing with the package's constraints |
| `make release RELEASE_RUN=...` | `make ci`, `make signoff`, the 1.1 package and its checks in one piece |
| `make mutant-proofs` | equivalence runs of the mutants that change nothing at the ports |
| `python3 model/gen_cases.py` | regenerates the release 1.0 bench vectors from the reference model |

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff` (run `signoff help`), installed on the build machine,
which judges every level. Only its `SIGNOFF PASS` counts as signed off.
Build results go to `build/`. The integration notes for the chip team are
`doc/integration.rst`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog of both levels as released in 1.0, one module per file |
| `eco/` | the release 1.1 patches to the RTL, model and cases, and the make include that applies them to a copy in `build/eco` |
| `model/` | bit-exact reference model and vector generators |
| `tb/`, `tests/cases/` | self-checking benches, memory models and generated vectors |
| `constraints/` | SDC for the functional and scan shift modes of each level |
| `flow/` | layout scripts by stage: floorplan, scan, power grid, placement, clock tree, routing, ECO rounds, the release 1.1 ECO, extraction, views |
| `tools/` | the tool-specific make includes and scripts (see `tools/README.rst`) |
| `scripts/` | the project's own checks, the power report, the hand-off constraints and manifest, and the mutant proofs |
| `designs/` | design descriptions of each level and release for the sign-off command |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | run table and run records |

## Closed

- `pelmo_cpe_eco`, the release 1.1 block: `SIGNOFF PASS` in E1 with the
  locked block limits, the outline goal included, and the ECO's own
  targets. Equivalence compared the ECO's routed netlist with the patched
  RTL resynthesized, and the frozen items (ports, pins, pin order, outline,
  placement, clock tree) are unchanged from release 1.0.
- Every own check passes on the ECO layout (F1): floorplan and pin mates,
  insertion and skew, SLVT share, free M7 bands on the ECO's DEF and GDS,
  views (with no arc from an input to an output), scan shift through all
  eight chains, four-state reset on the patched RTL, and the power report.
- The cases of the review of release 1.1, DR-19 to DR-24, each with its run
  (`doc/design_review.rst`). The release 1.0 RTL fails the regenerated
  cases and an RTL that clamps inside the shared rounding function fails ten
  of the twelve block runs (K1).
- The hand-off constraint files stand alone, and their port slacks equal
  sign-off's within 0.59 ps at SS, TT and FF (H2). A file with a wrong
  reference fails the check. Timed by sign-off as the modes' constraints,
  they pass its slack, sdc, constrained and exceptions checks (H2, R3).
- Release 1.1 in one piece: `make release` on a clean clone of `0e0759b`
  (R3), with the same figures as E1, F1, Q6 and H2.
- `pelmo_pair_eco`: the flat timing check passes every port and the ring,
  setup and hold, flat and from the models, in both modes at SS, TT and FF,
  and every DRC marker is a memory landing pad (Q6).
- `pelmo_cpe` release 1.0 stays buildable: `make backend` rebuilds its
  routed database from the committed RTL and scripts, and the ECO starts
  from it.

## Open

Each open item has its row in `signoff/pending`.

- `pelmo_pair_eco` hold on its inputs in every mode and corner, and setup on
  some outputs at SS (`tool:`). The sign-off command counts port budgets
  from the mean clock arrival at the registers but leaves hardened blocks
  out, so at the pair, whose registers all lie inside the copies' models,
  it counts from the `clk` port, ahead of the copies' registers by their
  clock insertion. Hold then misses by up to 165.7 ps and setup by 45.1 ps
  at SS (Q6). Flat timing of both routed netlists, which counts from the
  copies' registers, stands in and passes.
- `pelmo_pair_eco` DRC M4.W.3 (`tool:`): 97 markers, each an edge of a
  memory's M4 landing pad inside a copy. The block's own sign-off merges the
  pads with the memories' LEF pins and the pair's draws no pin for memories
  inside a hardened block. `make pair-eco-checks` runs the pad check on
  them, which stands in and passes.
- `pelmo_pair_eco` has no recorded row in `runs/signoff.csv`, as it is not
  signed off.
- The same rows stand for the release 1.0 pair `pelmo_pair` (Q5).

## Weaknesses

- Block mutant 23 (bit 8 of an operand in ML2's last arctangent step held
  at 1) survives in both releases. It can change the phase only for a window
  sum above about 79,600, and a window of at most 33 products stays below
  59,136, so it is reasoned equal at the ports. Neither PDR nor induction
  decided it in the time, so it is neither killed nor proved.
- The sign-off command's mutants did not land in the clamp logic. Four
  faults of it made by hand were each caught by the bench (K1), but they are
  not part of a repeatable check.
- The mutant proofs were not repeated on the patched RTL. They start from
  zeros with scan enable low, so scan shift is not covered by them.
- The power report reads the sign-off run's workload activity, because a
  trace of the project's own bench on the RTL annotates only the ports of
  the flat netlist.
- The hand-off constraint files refer to one register whose arrival lies
  within 0.59 ps of sign-off's reference at every corner. A later layout may
  need one file a corner, which the sign-off command cannot take as a mode's
  constraints.
- The block bench is at the sign-off command's maximum of twelve runs, so
  the release 1.1 cases share the `saturation` run.
