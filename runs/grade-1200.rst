.. ============================================================================
.. grade-1200.rst  Release 2.0 base at 1.2 GHz
.. ============================================================================

=========================================================================
Runs G1 to G4, F2, Q7, H3, Y1 and U6: the 1.2 GHz grade
=========================================================================

1 Aim
=====

Release 2.0 is the block at 1.2 GHz (period 0.8333 ns) with the release 1.1
function, the same pins, outline and 92 cycles of latency, and spare cells
(specification, section 17). It is a new base: the patched release 1.1 RTL
in ``build/eco`` is synthesized at the new period and laid out anew, with
the memories, pins, bands and power grid of release 1.0. ``tools/grade.mk``
runs every stage on ``build/pelmo_cpe_1200``.

2 Path list
===========

Every path loses 55.5 ps at the shorter period. The list below was made
beside the first synthesis and ahead of any layout, from the endpoint table
of the 1.1 block's sign-off (E1, functional mode at SS) and from the flat
reports of the 1.1 pair (Q6), by
``scripts/path_classes.py``. It has every setup class under 60 ps at
0.8888 ns, 731 endpoints in 99 classes, all of them in the file
``runs/path-list-1200.txt``. The table below groups them by unit and gives
the fix planned for each, in the order of cost of the plan: synthesis at the
new period, SLVT on the critical paths, placement, and only then logic moved
between the pipeline registers of one unit at a fixed latency.

==============================  ========  ========  ==========================
Class                           E1 or Q6  At        Planned fix
                                          0.8333
==============================  ========  ========  ==========================
Output rotator products         +14.3     -41.2     synthesis at the new
                                                    period, SLVT
ML2 arctangent stages           +19.1     -36.4     synthesis, SLVT, placement
                                                    of the two ML2 units
ML1 arctangent stages           +19.8     -35.7     as ML2
ML1 rotator products            +19.9     -35.6     synthesis, SLVT
Pilot rotator products          +20.5     -35.0     synthesis, SLVT
ML2 products and totals         +22.0     -33.5     synthesis
Pilot arctangent stages         +22.3     -33.2     synthesis, SLVT
ML2 window prefix sums          +23.0     -32.5     synthesis
ML1 products and totals         +23.5     -32.0     synthesis
ML1 window prefix sums          +25.3     -30.2     synthesis
Rotator output sums (3 units)   +29.0     -26.5     synthesis
Ingress to pilot events         +33.6     -21.9     placement of the ingress
                                                    beside the pilot stage
Pilot scale delta               +45.7     -9.8      synthesis
Pair: ``w1_sof`` into copy 1's  +56.8     +1.3      the block's own input path
pattern-memory address (Q6)                         is re-timed at 0.8333 ns
                                                    with the same 355 ps
                                                    budget; the pair's flat
                                                    check confirms it
==============================  ========  ========  ==========================

No class asked for an RTL change before synthesis had been tried, and none
was needed after it (section 4), so the 2.0 RTL is the 1.1 RTL unchanged.

3 Synthesis (G1)
================

The 1.1 RTL was synthesized with the 0.8333 ns constraints
(``constraints/pelmo_cpe_1200.func.sdc``, content of commit ``16a0f26``).
Synthesis estimated the clock met with 5 ps to spare, against 1 ps for the
1.1 RTL at 0.8888 ns. The table below compares the counts.

====================  ======================  ======================
Figure                1.1 RTL at 0.8888 ns    1.1 RTL at 0.8333 ns
                      (E1's synthesis)        (G1)
====================  ======================  ======================
Standard cells        51,128                  52,549 (+2.8%)
Registers             9,113                   9,113
Cell area             8,204.1 µm²             8,310.0 µm² (+1.3%)
SLVT cells            6,705 (13.1%)           7,558 (14.4%)
====================  ======================  ======================

The count stays far below the locked ceiling of 100,000 cells.

4 Layout
========

G2 is a trial layout of the G1 netlist without spares, from the 1.1
floorplan through placement, clock tree, routing and the ECO rounds to the
final database, in ``build/g2try``. The flow's timer gave +18.1 ps of setup
at SS and +8.2 ps of hold at FF before the first ECO round, which had
nothing to mend. Sign-off's slack, clock, electrical and constraint checks
on that layout (``-D base=build/g2try``) passed with +24.3 ps of setup at
SS and +7.9 ps of hold at FF. The placement and the threshold mix of the
plan were therefore not needed beyond what repair does on its own.

G3 is the 2.0 base with spares (``make g2-backend``). The flow gave +10.0
ps at global placement, +22.0 ps after the tree, +25.0 ps after routing and
+29.6 ps of setup with +10.3 ps of hold before the first ECO round, again
with nothing to mend. A whole sign-off run passed every check but the
record, which had no 2.0 row yet. G4 is the same layout and sign-off with
``--record`` and the planted clamp fault, and gave ``SIGNOFF PASS``.

The table below gives the worst setup slack at SS of each class of section
2 before (1.1 at 0.8888 ns) and after (2.0 at 0.8333 ns). The pattern
address row is the block's own input path from ``w_sof``.

==============================  ==============  ==============
Class                           E1, 0.8888 ns   G4, 0.8333 ns
==============================  ==============  ==============
Output rotator products         +14.3 ps        +39.6 ps
ML2 arctangent stages           +19.1 ps        +33.6 ps
ML1 arctangent stages           +19.8 ps        +32.5 ps
ML1 rotator products            +19.9 ps        +35.7 ps
Pilot rotator products          +20.5 ps        +46.0 ps
Pilot arctangent stages         +22.3 ps        +42.0 ps
ML1 window prefix sums          +25.3 ps        +39.6 ps
Rotator output sums             +29.0 ps        +37.6 ps
Ingress to pilot events         +33.6 ps        +76.2 ps
``w_sof`` to pattern address    +101.0 ps       +42.7 ps
==============================  ==============  ==============

The worst path of G4 is a carry chain of ML1's arctangent angle sum:

.. code-block:: text

   Startpoint: u_ml1.g_atan[0].u_atan.up_late[3]$_DFF_P_
   Endpoint:   u_ml1.g_atan[0].u_atan.z_stage[4][16]$_DFF_P_
     _085381_/Y (XOR2x1_ASAP7_75t_L)        0.0319    0.9427 ^
                                                      0.9752   data required time
                                                      0.0325   slack (MET)

The worst hold path at FF is a scan input inside the pilot stage
(``u_pilot.last_m[5]`` to ``u_pilot.store_tag[15][0]``/SI, +10.1 ps). The
cell area grew from 8,140.7 to 8,413.5 µm² and the SLVT share from 11.1% to
13.2%, still far below the 35% cap.

5 Spare cells
=============

``flow/spares.tcl`` fixes 42 groups after the first global placement: one
column on each side of each M7 band, seven groups high. A group that meets
a memory, its halo or a tap moves to the nearest free spot within 15 µm
(13.6 µm at most, east of ``u_hold_ml1``). A first try with a plain grid of
36 groups reached only 19.31 µm of coverage, bounded by the top of the
middle band beside ``u_hold_ml1``, and the columns beside the bands gave
18.18 µm. The chains are stitched after the spares are placed, so the 42
spare flops join the chains by location. The spare list with the place of
every cell is ``doc/pelmo_cpe_1200_spares.csv`` (``make g2-doc``).

========================================  ==============================
Figure                                    Value (F2)
========================================  ==============================
Groups                                    42, none under a band
Cells                                     798, 19 a group
Share                                     1.52% of the synthesized cells,
                                          1.38% of the routed cells
Coverage (farthest logic cell to its      18.18 µm (limit 20 µm)
nearest group centre)
Chains                                    1,144 or 1,145 flops each,
                                          9,155 in all
Utilization after the scan swap           53.07% (at most 56%)
Utilization with the spares               53.57%
========================================  ==============================

Tie cells hold 84 spare outputs constant, which repair reports as a
warning (RSZ-9918) and leaves. The spare check failed as it must on DEFs
with a group shifted under a band, with 29 groups, with a gate input moved
off its tie and with a spare flop's clock moved off its leaf net.

6 Own checks (F2)
=================

Every own check passed on the 2.0 layout (``make g2-checks``):

* floorplan and chains, with the 42 spare flops on the chains, and 93 pin
  mates
* clock tree: insertion delay 256.0 ps at SS and skew 35.5 ps
* SLVT share 13.2% of 57,758 cells
* M7 bands free on the DEF and GDS
* views within 0.83%, 0.68% and 0.88% at SS, TT and FF, with no arc from
  an input to an output, and the 199 LEF pins equal to the DEF's
* scan shift through all eight chains of the routed netlist
* spare cells, as in section 5
* drop-in: the 2.0 LEF's outline, 199 pins and M7 band obstructions equal
  the 1.1 block's
* four-state reset on the 2.0 RTL, three cases

The power report at 1.2 GHz on the workload gave the figures below, with
the memories at the specification's 2.14 and 1.6 mW.

======  ========  ========  =========  =======  ========
Corner  Total     Internal  Switching  Leakage  Memories
======  ========  ========  =========  =======  ========
SS      39.24 mW  19.97 mW  10.67 mW   0.58 mW  8.02 mW
TT      45.98 mW  23.98 mW  13.90 mW   0.08 mW  8.02 mW
FF      57.55 mW  31.27 mW  18.20 mW   0.05 mW  8.02 mW
======  ========  ========  =========  =======  ========

A column of 32 copies draws 1.47 W at TT and 1.84 W at FF. Counted as
sign-off counts it, with the memories' Liberty power added, TT gives
69.09 mW against sign-off's 68.80 mW (+0.43%).

7 Pair and package
==================

Q7 is the pair of two 2.0 copies (``signoff/pelmo_pair_1200.toml``).

The layout of the pair over the 2.0 views took under a minute. Its
sign-off run failed only on the items that stay open for the earlier pairs,
whose cause is the same here: slack, because the command counts the pair's
port budgets from its ``clk`` port while each copy's model carries the
copy's own clock insertion (input hold -165.2 ps and output setup -83.1 ps
at SS, on 161 of 188 inputs and 170 of 175 outputs); DRC, with 97 M4.W.3
markers on the memories' landing pads; and the record. Each now has its
``tool:`` or record row in ``signoff/pending``, and a rerun of the slack and
record checks gave ``open`` for each. Every other check passed, the IR drop
share included (0.21% on VDD, 0.23% on VSS).

The flat check (``make pair-1200-checks``) passed in both modes at SS, TT
and FF. The table below gives its worst slacks beside Q6's.

==============================  ====================  ====================
Path                            1.1 pair (Q6)         2.0 pair (Q7)
==============================  ====================  ====================
Ports, setup at SS (flat)       +56.8 ps              +8.7 ps
Ports, hold at SS (flat)        +54.5 ps              +58.8 ps
Ring, setup at SS (models)      +211.1 ps             +201.6 ps
Ring, hold at FF (models)       +78.8 ps              +77.4 ps
==============================  ====================  ====================

The tightest port is the one that the path list named, ``w1_sof`` into copy
1's pattern-memory address. It keeps +8.7 ps, more than the +1.3 ps
predicted, because the 2.0 block's own path from ``w_sof`` (+42.7 ps at SS
in G4) was laid out anew. In the block the path passes four hold buffers in
front of the memory's address pins, which need about 50 ps of hold.
Every marker of the DRC item lay on a landing pad's edge (pad check).

The package of the 2.0 block (run H3, ``make g2-handoff-checks``) passed
every check: views, the stand-alone constraint files against G4's port
slacks within 0.37 ps at every corner and mode, layout checks, the pair
timing from the package's models, and sign-off's slack, sdc, constrained
and exceptions checks with the package's files as the modes' SDC. The
reference pin lies within 0.369 ps of sign-off's reference register at
every corner.

8 Sign-off command's open rows
==============================

Y1 repeated the open ``tool:`` rows of the 1.1 pair with the sign-off
command as installed (1.6d), on the Q6 layout (``--only slack,drc``). Every
row failed with the same figure as in Q6: output setup -45.1 ps at SS and
input hold -165.7, -125.8 and -109.1 ps at SS, TT and FF in both modes. The
block's views are written one corner to a session (``tools/views_session.tcl``),
so the cause that the pair's rows name is unchanged.

9 Mutants and proofs (U6)
=========================

Sign-off's mutant check of the 1.1 sources (also the 2.0 RTL) gave 90% of
the whole draw and 100% of the control draw, with survivors 13, 21 and 23
as in release 1.0. No drawn mutant lands in the east clamp, so a planted
fault removes it in both the 1.1 and 2.0 configurations: in G4 it was
caught by the ``qam16`` run (``e_data`` lane 1 Q at -128 where -127 was
expected). Aimed at the 1.0 RTL, which the 1.1 bench does not read, or with
stale context, the same fault fails the check.

``make mutant-proofs-eco`` repeated the three equivalence proofs on the 1.1
sources. The patches change only ``cpe_egress.sv``, so the three mutant
patches apply unchanged. Every proof was decided equal, as the table
below shows.

=====================  ====================================  ==================  ========
Mutant                 Part A (ports)                        Part B (cut nets)   Time
=====================  ====================================  ==================  ========
settings_copy_reset    PDR proved, 76.3 s, 956 flops         16,725 cells, all   18.7 min
                                                             proven
pattern_read_scan      PDR proved, 4.6 s, 609 flops          16,858 cells, all   17.3 min
                                                             proven
pilot_seen             PDR undecided after 600 s, dprove     16,916 cells, all   28.1 min
                       proved, 24.3 s, 903 flops             proven
=====================  ====================================  ==================  ========

The control mutant ``settings_take_control`` fails Part A, as it must.
Survivor 23 stays neither killed nor proved. Scan shift and the memories
themselves are not covered by the proofs.

10 Not run or not checked
=========================

* The sign-off DRC deck ran on 39 of the die's 192 windows, as in every
  earlier run.
* The mutant proofs start from zeros with scan enable low.
* The power figures rest on the memories' typical-only views.
