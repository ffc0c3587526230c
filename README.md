# Pelmo-CPE

Pelmo-CPE is the carrier phase estimator of one polarization of one
subcarrier in a 400G digital-subcarrier coherent DSP, hardened as an
arrayable ASAP7 macro at 1.125 GHz. Each cycle it takes four 8-bit I/Q
symbols from the equalizer on its west edge, removes the laser phase noise
with a pilot-aided stage and two decision-directed maximum-likelihood
stages, and hands the four derotated symbols with their format tags to the
demapper on its east edge 92 cycles later. Thirty-two copies abut in a
column and share a configuration ring from north to south. The block holds
about 52,500 standard cells and four SRAM macros.

The block comes in two speed grades with the same function, pins and
outline, so either drops into the same column:

- Release 1.1, the 1.125 GHz part, is the release 1.0 database with a
  functional ECO of 24 cells, after which every component of `e_data` lies
  in -127 to 127 (specification, section 9.2).
- Release 2.0, the 1.2 GHz grade (period 0.8333 ns), is a new base of the
  1.1 function, synthesized and laid out at the new period with 798 spare
  cells for later fixes in metal only (specification, section 17).

![Routed pelmo_cpe of the 1.2 GHz grade, run G4](doc/images/pelmo_cpe_1200_routed.png)

The release 1.1 block is pictured in `doc/images/pelmo_cpe_routed.png` (run
E1).

## Releases

Each release is named by its commit and its release run. No release tag is
kept in the repository.

| Release | Commit | Release run | What changed |
|---|---|---|---|
| 1.0 | `1ab0c6c` | R1 (`runs/release-1.0.rst`) | first release: block signed off, pair open on faults of the sign-off command |
| 1.1 | `0e0759b` | R3 (`runs/release-1.1.rst`) | east components limited to -127 to 127 by a functional ECO; stand-alone hand-off SDC; sign-off's parasitics in the package; the views netlist without fill and taps |
| 2.0 | `3b12cb5` | R4 (`runs/release-2.0.rst`) | the 1.2 GHz grade: a new base of the 1.1 function at 0.8333 ns with spare cells; same pins, outline and latency |

Release 1.1's run R3, `make release RELEASE_RUN=R3` on a clean clone of
`0e0759b` with an empty HOME, ran CI, the sign-off of the ECO block and the
1.1 pair, every own check, and the package of the ECO block with its checks
in one piece in 113 minutes, and passed. Release 2.0's run R4, `make
release RELEASE_RUN=R4` on a clean clone of `3b12cb5` with an empty HOME,
rebuilt every release, signed off the 1.0, 1.1 and 2.0 blocks (`SIGNOFF
PASS`) and both pairs (`SIGNOFF OPEN` on their listed items), ran every own
check and built and checked both packages in one piece in 190
minutes, and passed. CI (`.ci/run`) passed on a second clean clone of the
same commit in 750 s. The commits after `3b12cb5` change only documents:
a corrected ring hold figure and the run's record.

## Status

**The design is not signed off at every level.** The blocks of releases
1.1 and 2.0 are signed off, and release run R4 signed off the release 1.0
block again. Release 2.0's `pelmo_cpe_1200` gave `SIGNOFF PASS` in run G4 (`signoff
run signoff/pelmo_cpe_1200.toml --record`), including the planted fault
that removes the east clamp, and every own check passes on its layout (run
F2). Release 1.1's `pelmo_cpe_eco` gave `SIGNOFF PASS` in run E1, with
equivalence of the ECO's routed netlist with the patched RTL and the frozen
items against the release 1.0 database, and every own check passes on the
ECO layout (run F1). The pairs `pelmo_pair_1200` (run Q7) and
`pelmo_pair_eco` (run Q6) give `SIGNOFF OPEN`: only rows of
`signoff/pending` that name a fault of the sign-off command (`tool:`) and
their records stay open.

The 2.0 figures below come from G4 on the tree of commit `d4aecd3`, the own
checks from F2 (`f487b48`) and the pair from Q7, all listed in
`runs/runs.rst` with the run record `runs/grade-1200.rst`, and release run
R4 reproduced every one of them on `3b12cb5`. The 1.1 figures
come from E1 (`b03ccf1`), F1, Q6 and H2 (`runs/eco-east-clamp.rst`), which
release run R3 reproduced on `0e0759b`. Release 1.0's figures are those of
S6, Q5, W1 and H1 (`runs/release-1.0.rst`).

## Targets and results

The table compares the specification's targets with the measured results
of the two grades. Where a target differs by grade, the 2.0 limit is given
after the 1.1 one.

| Target | Limit | 1.1, 1.125 GHz | 2.0, 1.2 GHz |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C with 5% OCV | 0.8888 ns / 0.8333 ns | setup +14.3 ps (E1) | setup +32.5 ps (G4) |
| Hold at FF | 0 ps | +5.4 ps (E1) | +10.1 ps (G4) |
| Scan shift mode (100 MHz) | met | setup +4,563 ps, hold +5.4 ps (E1) | setup +4,564 ps, hold +10.1 ps (G4) |
| Throughput | 4 symbols/cycle | 4.000 (E1) | 4.000 (G4) |
| Latency, every format and window | at most 96, fixed | 92, spread 0 (E1) | 92, spread 0 (G4) |
| East range | -127 to 127 | every component (K1, E1) | every component (G4); the clamp's removal fails the bench (G4) |
| ECO frozen items and cells | unchanged; at most 24 added | unchanged; 24 added, none moved, removed or resized (E1) | n/a (new base) |
| Insertion delay at SS | at most 350 ps | 245.1 ps (F1) | 256.0 ps (F2) |
| Clock skew | at most 80 ps | 29.2 ps (F1) | 35.5 ps (F2) |
| SLVT share | at most 35% | 11.1% (F1) | 13.2% (F2) |
| Outline | 157.248 x 112.320 um | kept (E1) | kept; LEF outline, pins and bands equal 1.1's (F2) |
| Utilization after the scan swap | 51.5% to 53.0% / at most 56% | 52.38% (S6) | 53.07%, 53.57% with the spares (F2) |
| Spare cells | none / about 1.5%, every logic cell within about 20 um | none | 798 cells in 42 groups, 1.52% of the synthesized cells, coverage 18.18 um (F2) |
| Static IR drop | at most 1.5% per rail in the block | 0.84% (E1) | 0.89%, 6.23 mV (G4) |
| Power on the workload | reported | 35.5, 41.9, 52.3 mW at SS, TT, FF (F1) | 39.2, 46.0, 57.6 mW at SS, TT, FF; 1.47 W a column at TT (F2) |
| Routing | M1 to M7, M7 bands free | bands free (E1, F1) | bands free (G4, F2) |
| DRC and LVS | clean | clean (E1) | clean (G4) |
| Cells | estimate 50,000; at most 100,000 | 51,128 synthesized (E1) | 52,549 synthesized, 57,758 placed (G4) |
| Mutants | 85% and 70% | 90.0% and 100% (E1) | 90.0% and 100% (G4) |
| Coverage | 90% lines and branches | 99.8% and 99.2% (E1) | 99.8% and 99.2% (G4) |
| No input-to-output path | none | 0 arcs (F1) | 0 arcs (F2) |
| Views against the routed block | within 3% | within 0.56% (F1) | within 0.88% (F2) |
| Pin mates | within one track | 93 pairs, offset 0 (F1) | 93 pairs, offset 0 (F2) |
| Package SDC against sign-off | port slacks within 1 ps | within 0.59 ps (H2) | within 0.37 ps (H3) |
| Pair: ring between copies | setup and hold met | +211.1 ps setup, +78.8 ps hold (Q6) | +201.6 ps setup at SS, +77.4 ps hold at FF from the models (scan path); met flat too (Q7) |
| Pair: port budgets | met | met flat (+56.8 ps setup, +54.5 ps hold at SS); from the models open (`tool:`) (Q6) | met flat (+8.7 ps setup, +58.8 ps hold at SS); from the models open (`tool:`) (Q7) |
| Pair: IR drop share | at most 0.5% per rail | 0.20% and 0.21% (Q6) | 0.21% and 0.23% (Q7) |

The power figures count the memories at the power that the specification
assumes at each clock (2.0 and 1.5 mW at 1.125 GHz, 2.14 and 1.6 mW at
1.2 GHz), and every figure that touches a memory rests on its typical-only
model, so it is an estimate. Sign-off's own power check gives 63.41 mW (E1)
and 68.80 mW (G4) at TT, because it adds the memories' typical Liberty power
to those assumptions.

## Use

| Command | What it does |
|---|---|
| `make test` | sign-off of the release 1.0 RTL: lock, design description, the twelve bench runs, mutants and coverage |
| `make test-1200`, `make test-eco`, `make test-pair-eco` | the same on the patched RTL that releases 1.1 and 2.0 share, with its regenerated cases, under the 2.0 or the 1.1 configuration, and the 1.1 pair's bench |
| `make ci` | what CI runs (`.ci/run`): `test` and `test-1200`, then the 2.0 base through synthesis and global placement with its spares, equivalence of the placed netlist, the early constraint checks of the 2.0 block and pair, and the floorplan, chain, pin-mate and spare checks |
| `make backend` | synthesis to routed GDS, timing reports and views of release 1.0 |
| `make eco-layout`, `make eco-backend` | the ECO stage on the routed release 1.0 database, then GDS, timing, views and picture of the ECO block |
| `make g2-backend` | the 2.0 base from synthesis at 0.8333 ns to GDS, timing and views |
| `make eco-checks`, `make g2-checks`, `make pair-eco-checks`, `make pair-1200-checks` | every own check on the 1.1 or 2.0 layout, and each pair's flat timing and pad checks |
| `make signoff` | every release from a clean checkout: release 1.0's database, the 1.1 ECO block and pair, the 2.0 block and pair; the sign-off command on the 1.1 and 2.0 blocks (with `--record`) and pairs, and every own check |
| `make eco-handoff RUN_NAME=...`, `make g2-handoff RUN_NAME=...` | the 1.1 or 2.0 hand-off package in `build/handoff/` with its manifest; the 2.0 package adds the spare list |
| `make eco-handoff-checks`, `make g2-handoff-checks` | views, constraint files against sign-off, pin mates, two-copy timing from the package's models, and sign-off's timing with the package's constraints |
| `make release RELEASE_RUN=...` | `make ci`, `make signoff`, and both packages with their checks, in one piece |
| `make mutant-proofs`, `make mutant-proofs-eco` | equivalence runs of the mutants that change nothing at the ports, on the 1.0 or the patched sources |
| `make g2-doc` | the committed 2.0 picture and spare list |
| `python3 model/gen_cases.py` | regenerates the release 1.0 bench vectors from the reference model |

CI places the release 2.0 flow: synthesis of the patched RTL at 0.8333 ns
and its placement with spares. The 1.0 and 1.1 layouts are built by `make
signoff` only.

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff` (run `signoff help`), installed on the build machine,
which judges every level. Only its `SIGNOFF PASS` counts as signed off.
Build results go to `build/`. The integration notes for the chip team are
`doc/integration.rst`, with the 1.2 GHz grade in section 14.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, the 2.0 spare list |
| `rtl/` | SystemVerilog of both levels as released in 1.0, one module per file |
| `eco/` | the release 1.1 patches to the RTL, model and cases, which release 2.0 shares, and the make include that applies them to a copy in `build/eco` |
| `model/` | bit-exact reference model and vector generators |
| `tb/`, `tests/cases/` | self-checking benches, memory models and generated vectors |
| `tests/faults/` | the planted fault of the east clamp |
| `constraints/` | SDC for the functional and scan shift modes of each level and grade |
| `flow/` | layout scripts by stage: floorplan, scan, power grid, placement, spare cells, clock tree, routing, ECO rounds, the release 1.1 ECO, extraction, views |
| `tools/` | the tool-specific make includes and scripts (see `tools/README.rst`) |
| `scripts/` | the project's own checks, the power report, the hand-off constraints and manifest, the path list and the mutant proofs |
| `designs/` | design descriptions of each level and release for the sign-off command |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | run table, run records and the 2.0 path list |

## Closed

- `pelmo_cpe_1200`, the release 2.0 block: `SIGNOFF PASS` in G4 with the
  locked 1.2 GHz limits, the outline goal included, and the planted clamp
  fault caught by the bench. No RTL change was needed for the shorter
  period (path list and runs in `runs/grade-1200.rst`).
- Every own check passes on the 2.0 layout (F2): floorplan and chains with
  the spare flops, pin mates, insertion and skew, SLVT share, free M7 bands,
  views with no input-to-output arc, scan shift through all eight chains,
  spare cells, the drop-in comparison with the 1.1 LEF, four-state reset and
  the power report at 1.2 GHz.
- The review of the 1.2 GHz grade, DR-25 to DR-29, each with its run
  (`doc/design_review.rst`).
- `pelmo_cpe_eco`, the release 1.1 block: `SIGNOFF PASS` in E1, with every
  own check passing on the ECO layout (F1) and release run R3 reproducing
  both. The planted clamp fault is now in its configuration too.
- The mutant proofs of the three survivors were repeated on the patched
  sources and decided equal (U6).
- `pelmo_pair_1200` and `pelmo_pair_eco`: the flat timing check passes
  every port and the ring, setup and hold, flat and from the models, in
  both modes at SS, TT and FF, and every DRC marker is a memory landing pad
  (Q7, Q6). The 2.0 pair's tightest port is `w1_sof` into copy 1's pattern
  memory, +8.7 ps of setup at SS, which the path list predicted at +1.3 ps.
- `pelmo_cpe` release 1.0 stays buildable: `make backend` rebuilds its
  routed database from the committed RTL and scripts, and the ECO starts
  from it.

## Open

Each open item has its row in `signoff/pending`.

- `pelmo_pair_1200` and `pelmo_pair_eco` hold on their inputs in every
  mode and corner, and setup on outputs at SS (`tool:`). The sign-off
  command counts port budgets from the mean clock arrival at the registers
  but leaves hardened blocks out, so at a pair, whose registers all lie
  inside the copies' models, it counts from the `clk` port, ahead of the
  copies' registers by their clock insertion. Hold then misses by up to
  165.2 ps (Q7) and 165.7 ps (Q6) at SS, and output setup by 83.1 ps (Q7)
  and 45.1 ps (Q6). Run Y1 repeated the 1.1 rows with the installed command
  and found the same figures. Flat timing of both routed netlists, which
  counts from the copies' registers, stands in and passes.
- `pelmo_pair_1200` and `pelmo_pair_eco` DRC M4.W.3 (`tool:`): 97 markers
  each, on the edges of the memories' M4 landing pads inside the copies.
  The block's own sign-off merges the pads with the memories' LEF pins and
  the pair's draws no pin for memories inside a hardened block. The pad
  check (`make pair-1200-checks`, `make pair-eco-checks`) stands in and
  passes.
- Neither pair has a recorded row in `runs/signoff.csv`, as neither is
  signed off.
- The same rows stand for the release 1.0 pair `pelmo_pair` (Q5).

## Weaknesses

- Block mutant 23 (bit 8 of an operand in ML2's last arctangent step held
  at 1) survives in every release. It can change the phase only for a
  window sum above about 79,600, and a window of at most 33 products stays
  below 59,136, so it is reasoned equal at the ports. Neither PDR nor
  induction decided it in the time, so it is neither killed nor proved.
- The mutant proofs start from zeros with scan enable low, so scan shift is
  not covered by them.
- The power report reads the sign-off run's workload activity, because a
  trace of the project's own bench on the RTL annotates only the ports of
  the flat netlist.
- The hand-off constraint files refer to one register whose arrival lies
  within 0.75 ps of sign-off's reference at every corner (0.59 ps in 1.1,
  0.37 ps in 2.0). A later layout may need one file a corner, which the
  sign-off command cannot take as a mode's constraints.
- The block bench is at the sign-off command's maximum of twelve runs, so
  the release 1.1 cases share the `saturation` run.
- The sign-off DRC deck runs on 39 of the die's 192 windows.
