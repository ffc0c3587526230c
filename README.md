# Pelmo-CPE

Pelmo-CPE is the carrier phase estimator of one polarization of one
subcarrier in a 400G digital-subcarrier coherent DSP, hardened as an
arrayable ASAP7 macro at 1.125 GHz. Each cycle it takes four 8-bit I/Q
symbols from the equalizer on its west edge, removes the laser phase noise
with a pilot-aided stage and two decision-directed maximum-likelihood
stages, and hands the four derotated symbols with their format tags to the
demapper on its east edge 92 cycles later. Thirty-two copies abut in a
column and share a configuration ring from north to south. The block holds
about 52,000 standard cells and four SRAM macros.

![Routed pelmo_cpe](doc/images/pelmo_cpe_routed.png)

**Status: not signed off.** The block `pelmo_cpe` is signed off at its own
level: run S5 (`signoff run signoff/pelmo_cpe.toml --record` on the content
of commit `df57db5`) gave `SIGNOFF PASS`, and the project's own checks pass
on the same layout. The two-copy level `pelmo_pair` fails its port timing
and one DRC rule, so the design as a whole is not signed off; its items
stand in `signoff/pending`. Block figures below come from run S5, pair
figures from run Q4 (commit `a0d0aed`, see `runs/runs.rst`).

## Targets and results

The table compares the specification's targets with the measured results.
Each figure names the run that made it (`runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C with 5% OCV | 0.8888 ns | setup slack +13.3 ps | S5, sign-off |
| Hold at FF | 0 ps | +8.6 ps | S5, sign-off |
| Scan shift mode (100 MHz) | met | setup +4,532 ps, hold +8.6 ps | S5, sign-off |
| Throughput | 4 symbols/cycle | 4.000 | S5, bench |
| Latency, every format and window | at most 96, fixed | 92 in every run, spread 0 | S5, bench |
| Insertion delay at SS | at most 350 ps | 230.6 ps (own check), 185 ps mean (sign-off) | S5 |
| Clock skew | at most 80 ps | 36.9 ps over registers and memories (own check) | S5 |
| SLVT share | at most 35% | 8.9% | S5, own check |
| Outline | 1.4 : 1 at 52% | 157.248 x 112.320 um, fixed at RTL freeze (52.15%); 52.77% after the settings copy | S5 |
| Static IR drop | at most 1.5% per rail | 0.84% (5.9 mV) | S5, sign-off |
| Routing | M1 to M7, M7 bands free | 0 router violations, bands free | S5 |
| DRC and LVS | clean | 0 markers beyond stock, LVS pass | S5, sign-off |
| Cells | estimate 50,000 | 51,644 synthesized (2 estimate points) | S5 |
| Mutants | 85% and 70% | 90.0% and 100% | S5, sign-off |
| Coverage | 90% lines and branches | 99.8% and 99.2% | S5, sign-off |
| Views against the routed block | within 3% | within 3% at SS, TT and FF | S5, own check |
| Pin mates | within one track | 93 pairs, offset 0 | S5, own check |
| Pair: ring from copy 0 into copy 1 | setup and hold met | met flat and from the models, every mode and corner | Q4, own check |
| Pair: IR drop share | at most 0.5% per rail | 0.20% on VDD, 0.22% on VSS | Q4, sign-off |
| Pair: port budgets | met | open: hold from the models, feedthrough flat -33.9 ps | Q4 |

## Use

| Command | What it does |
|---|---|
| `make test` | sign-off of the RTL: lock, design description, the twelve bench runs, mutants and coverage |
| `make ci` | what CI runs (`.ci/run`): the test, synthesis to global placement, equivalence of the placed netlist, the early constraint checks of both levels and the floorplan checks |
| `make backend` | synthesis to routed GDS, timing reports and hand-off views of `pelmo_cpe` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the bench vectors from the reference model |

The flow needs the tools listed in `tools/README.rst` and the sign-off
command `signoff`, which judges every level. Build results go to `build/`.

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
| `scripts/` | the project's own layout checks |
| `designs/` | design descriptions of both levels for the sign-off command |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | run table and run records |

## Closed and open

Closed: the specification, model, RTL and bench (twelve runs, all passing),
constraints of both modes, synthesis and its equivalence proof, the
floorplan with scan, the power grid, the clock tree, routing, the ECO stage,
extraction, GDS, the hand-off views, and `SIGNOFF PASS` of `pelmo_cpe`
(S5). The project's own checks pass on the same layout: floorplan and pin
mates, clock insertion and skew, SLVT share, free M7 bands, scan shift
through all eight chains, four-state reset and view accuracy. The three
cases of the second design review (DR-11 to DR-13) are in the review table;
DR-11 changed the RTL after freeze (the settings copy, run I1).

Open, with their rows in `signoff/pending`:

- `pelmo_pair` port timing. The sign-off command counts port budgets from
  the mean clock arrival at the registers but leaves hardened blocks out,
  so at the pair, whose registers all lie inside the copies' models, it
  counts from the `clk` port, about 235 ps ahead of the copies' registers.
  Input hold then fails on every port (-132.7 ps at SS in Q4) and some copy
  outputs miss setup (-38.0 ps). These rows start with `tool:`; flat timing
  of both routed netlists, which counts from the copies' registers
  (`scripts/check_pair_timing.tcl`), stands in and meets hold on every port
  and setup and hold on the ring.
- The reset-to-valid feedthroughs of the pair miss setup flat by 33.9 ps:
  the copy's own feedthrough takes 89 ps of the 108.8 ps that the 355 ps
  input and 400 ps output budgets leave, and the pair's required port
  buffers and its reset branches take 55 ps more. The pair's budgets leave
  no room for its own buffers on this path.
- The pair's DRC shows 97 markers of M4.W.3 (`tool:`): each is an edge of a
  memory's M4 landing pad inside a copy, which the block's own sign-off
  merges with the memory's LEF pins and the pair's does not.
  `scripts/check_pair_pads.py` (`make pair-pads`) stands in.
- `pelmo_pair` has no recorded row in `runs/signoff.csv`.

`make signoff` rebuilds both levels and runs every check. Run M1 ran it in
one piece on a clean clone of commit `61e0345` (84 minutes): `SIGNOFF PASS`
for `pelmo_cpe` with the figures of S5, `SIGNOFF OPEN` for `pelmo_pair`
with only its listed items open, and every own check passing but
`pair-timing`, which fails on the feedthroughs as listed. CI (`.ci/run`)
passed on the same clean clone in 7.3 minutes with an empty HOME.

The sign-off command is `signoff` (run `signoff help`), installed on the
build machine; only its `SIGNOFF PASS` counts as signed off.
