.. ============================================================================
.. integration.rst  Integration notes for the chip team
.. ============================================================================

=============================
Pelmo-CPE integration notes
=============================

Pelmo-CPE is an ASAP7 hard macro of 157.248 x 112.320 µm that removes the
carrier phase of one polarization of one subcarrier at 1.125 GHz. Each cycle
it takes four symbols from the equalizer on its west edge and presents them
derotated to the demapper on its east edge 92 cycles later. Every component
of ``e_data`` is limited to -127 to 127 (specification, section 9.2). A
component that the output rotator gives as -128 therefore leaves as -127. The
chip places 32 identical copies in one abutted column, joined from north to south by a
configuration ring and eight scan chains.

These notes describe release 1.1, the 1.125 GHz part, and section 14 gives
the 1.2 GHz grade of release 2.0. The block of release 1.1 is the routed block of release
1.0 (signed off in run S6) with 24 cells added by a functional ECO. A copy
holds the 51,098 cells of the release 1.0 synthesis, the 24 cells of the
ECO, 9,113 registers and four memory macros. The ECO block was signed off in
run E1 with ``SIGNOFF PASS``, and the figures below come from that run unless
another is named. Section 13 lists what changed from release 1.0.

1 Hand-off package
==================

``make eco-handoff RUN_NAME=<run>`` copies the views of the ECO block into
``build/handoff/pelmo_cpe_eco`` and writes a MANIFEST and a README beside
them. The package holds the files listed below.

=========================  ====================================================
File                       Content
=========================  ====================================================
``pelmo_cpe.gds``          routed layout, memories as empty references
``pelmo_cpe.lef``          abstract with 197 signal and 2 supply pins, M7
                           obstruction open over the bands
``pelmo_cpe_ss.lib``       timing model at SS, 0.63 V, 100 C
``pelmo_cpe_tt.lib``       timing model at TT, 0.70 V, 25 C
``pelmo_cpe_ff.lib``       timing model at FF, 0.77 V, 0 C
``pelmo_cpe.v``            timing netlist, without filler and tap cells
``pelmo_cpe.lvs.v``        LVS netlist with filler, taps and the supply
                           connections of each cell
``pelmo_cpe_ss.spef``      sign-off's parasitics, for SS
``pelmo_cpe_tt.spef``      sign-off's parasitics, for TT
``pelmo_cpe_ff.spef``      sign-off's parasitics, for FF
``pelmo_cpe.func.sdc``     stand-alone constraints of the functional mode
``pelmo_cpe.shift.sdc``    stand-alone constraints of the scan shift mode
``MANIFEST``               design, commit, local changes and run, then the
                           kind, corner or mode, size and SHA-256 of each file
``README``                 short description of the package
=========================  ====================================================

The GDS of the package built in run H2 contains 258,198 filler and 2,531 tap
cells. The four memories (one ``fakeram7_256x32`` and three
``fakeregfile_64x64``) are references to cells of the kit's names that hold no
shapes. The chip merge must replace them with the memory vendor's layout. The target fails, and leaves no package, when a
view is missing or empty or when a memory cell holds any shape.

The SPEF files are sign-off's own extraction of the ECO block, the
parasitics with which E1 signed it off. The flow's extraction is not handed
off, because it gave port slacks up to 8 ps away from sign-off's (SS, on the
layout of S6). The kit has one set of RC extraction rules. The three SPEF
files therefore hold the same parasitics and share one SHA-256 in the
MANIFEST, and each corner keeps a file of its name for the chip's scripts.

``make eco-handoff-checks`` builds the package and then runs the views check,
the constraint check of section 2, the layout checks, the two-copy ring timing
on the package's Liberty models and sign-off's timing checks with the
package's constraint files. For release 1.1 the target has not been run in
one piece. The constraint check ran on the package in H2, the views and
layout checks on the ECO block's views in run F1 (``make eco-checks``), and
the ring timing in run Q6 on the same Liberty models, which share the
package's SHA-256 (section 8). Sign-off's timing checks with the package's
constraint files were not run. In F1 the models were within 0.53%, 0.56% and
0.52% of the routed block's analysis at SS, TT and FF with no arc from an
input to an output, the 199 LEF pins equalled those of the ECO's DEF, and all
93 north and west pins had their mates on the same track. Figures of paths
that touch a memory rest on its typical-only model and are estimates
(section 12).

2 Constraints
=============

The package holds one SDC file for each mode (``func`` and ``shift``), written
in plain SDC with times in ps and capacitances in fF. Each file creates
``clk``, propagates it unconditionally, and gives the uncertainty, the
derates, the drive and load of an abutted copy and the port delays of its
mode. No file reads a script from outside the package.

The port budgets of the interface specification (section 1) count from the
mean clock arrival at the copy's registers, which sign-off takes as the
arrival of the register nearest that mean at each corner. The files refer
every port delay with ``-reference_pin`` to the clock pin of
``u_pilot.read2_second[2]$_DFF_P_``, whose early and late arrivals lie within
0.585 ps of that register's at every corner. The table below gives, from the
header of each file, the mean arrival, the midpoint of the pin's early and
late arrivals, and the pin's offset from sign-off's reference register (run
H2, sign-off's parasitics).

======  ============  ============  ============  ============
Corner  Mean arrival  Pin midpoint  Early offset  Late offset
======  ============  ============  ============  ============
SS      205.1 ps      205.0 ps      +0.468 ps     -0.585 ps
TT      150.3 ps      150.1 ps      -0.322 ps     -0.099 ps
FF      119.1 ps      119.1 ps      -0.104 ps     +0.132 ps
======  ============  ============  ============  ============

Because the reference is a pin and not a fixed time, a timer takes the pin's
own arrival at each corner, and one file serves SS, TT and FF. In run H2 the
package's netlist, SPEF and constraint files were timed at SS, TT and FF in
both modes by the constraint check of ``make eco-handoff-checks``. Every
port's setup and hold slack was within 0.59 ps of sign-off's in E1, over 375
to 378 port slacks for each mode and corner. A copy of the functional file whose reference was moved to the
earliest register failed on every functional port, by 3.25 ps at SS.

The generator accepts one pin for all corners only when its arrivals lie
within 0.75 ps of the reference register's at every corner. Where no pin
does, it writes one file for each mode and corner (``pelmo_cpe_ss.func.sdc``
and so on), and the MANIFEST lists each under its corner and mode.

The files apply to the package's netlist and SPEF. A level that times the
copies from their Liberty models cannot reach the reference pin and counts
its budgets from the mean arrival of section 8.

3 Outline and placement
=======================

The outline was fixed at RTL freeze. The table below gives its sizes and those
of a column of 32 copies.

======================  ========================  ===========================
Item                    Value                     Derivation
======================  ========================  ===========================
Die                     157.248 x 112.320 µm      aspect 1.400
Core                    155.088 x 110.160 µm      1.08 µm margin
Die height              13 x 8.64 µm              least common multiple of
                                                  the row height and the M4
                                                  and M6 pitches
Die width               91 x 1.728 µm             least common multiple of
                                                  the site width and the M5
                                                  and M7 pitches
Column of 32 copies     157.248 x 3,594.240 µm    32 x 112.320 µm
Column area             0.565 mm²
======================  ========================  ===========================

All copies are placed unflipped (R0), with copy k + 1 directly below copy k.
The south edge of each copy then abuts the north edge of the next at the same
x. Copy 0 is the northmost, where the ring and the scan chains enter. The
lower-left corner of the column is placed on a multiple of 1.728 µm in x and
8.64 µm in y, which keeps the rows, pins and band tracks of each copy on the
kit's track grid. Mirrored copies cannot abut. MX puts the north pins on the
south edge, and MY moves the pins, supply straps and bands to mirrored x.

4 Signal pins and abutment
==========================

The signal pins lie on the four edges as the table below shows (positions
along the edge, in the copy).

=====  ==========================================  =====  ===================
Edge   Pins                                        Layer  Position
=====  ==========================================  =====  ===================
West   ``clk``, ``rst_n``, ``w_scan_en``,          M4,    y 49.728 to
       ``w_valid``, ``w_sof``, ``w_data`` (69)     M6     63.192 µm
East   ``e_valid``, ``e_sof``, ``e_data``,         M4,    y 49.152 to
       ``e_fmt`` (74)                              M6     63.192 µm
North  ``n_cfg_valid``, ``n_cfg_sop``,             M5     x 9.792 to
       ``n_cfg_eop``, ``n_cfg_data``,                     147.048 µm
       ``n_scan_in`` (27)
South  ``s_cfg_*``, ``s_scan_out`` (27)            M5     x of the north mate
=====  ==========================================  =====  ===================

The west bus enters at the same y at which the east bus leaves. Each ``w_``
pin and its ``e_`` mate share one track on one layer, and the bus crosses the
copy straight. ``w_valid`` is at the top (63.168 µm, M4), ``w_sof`` below it
(62.976 µm, M6), and ``w_data`` follows from bit 63 at 62.784 µm down to bit 0
at 50.688 µm. The slots are 0.192 µm apart and alternate between M4 and M6,
except where an M6 slot would meet an M6 strap and moves to M4 (37 of the 64
data bits are on M4). ``e_fmt`` takes the eight slots below ``e_data[0]``,
from bit 7 at 50.496 µm to bit 0 at 49.152 µm. ``rst_n`` (50.112 µm, M4),
``clk`` (49.920 µm, M6) and ``w_scan_en`` (49.728 µm, M4) have no mate.

Each north pin lies at the x of its south mate, on M5. The ``s_`` pins of copy
k therefore meet the ``n_`` pins of copy k + 1 by abutment, with no wire or
buffer of the chip between them. The ring pins stand 0.192 µm apart from
``n_cfg_valid`` at 39.600 µm to ``n_cfg_data[0]`` at 43.080 µm, between the
first two bands. The scan pins are listed in section 11. No north or south pin
lies in an M7 band. In the LEF of the ECO block the 93 pairs of mates share
position and layer with no offset (F1).

5 M7 bands
==========

A third of the M7 tracks is left to the chip in three vertical bands, each a
ninth of the die width, over the full height of the copy. The table below
gives their edges in the copy, read from the openings of the LEF's M7
obstruction, and the M7 tracks (0.064 µm pitch) that each holds.

====  ============  ============  ============  ======
Band  From          To            Centre        Tracks
====  ============  ============  ============  ======
1     17.472 µm     34.944 µm     26.208 µm     273
2     69.888 µm     87.360 µm     78.624 µm     273
3     122.304 µm    139.776 µm    131.040 µm    273
====  ============  ============  ============  ======

Inside a band the block has no M7 wire and no V6 or V7 cut (M7 band check on
the ECO's DEF and GDS, F1). The kit's M7 tracks lie at x = 0.016 + 0.064 i µm,
which puts the first track of band 1 at 17.488 µm and its last at 34.896 µm,
and 819 of the 2,457 M7 tracks of the copy in the bands. Under the bands the
block uses M1 to M6, and over them it has its M8 and M9 supply straps, which
the LEF obstructs across the whole die. A chip bus in a band therefore stays
on M7, which runs north to south, over the full height of the column and
changes layer only beyond its ends.

6 Supplies and IR drop
======================

The supply pins are the M9 straps, which run the full height of the die. VDD
and VSS each have seven straps of 1.6 µm width at a pitch of 21.6 µm, at the x
given below.

====  =========================  ======  ======  ==========================
Net   First strap                Pitch   Straps  Last strap
====  =========================  ======  ======  ==========================
VSS   4.28 to 5.88 µm            21.6    7       133.88 to 135.48 µm
VDD   7.48 to 9.08 µm            21.6    7       137.08 to 138.68 µm
====  =========================  ======  ======  ==========================

Each strap reaches the north and south die edges. With all copies at the same
x in R0, the straps of the 32 copies join into fourteen straps of 3,594.24 µm.
They are the only supply metal that crosses a copy boundary and the only metal
that must line up from copy to copy. The block's M8 straps run east to west
(1.6 µm at 5.4 µm pitch, VSS centred from y = 5.08 µm and VDD from 7.78 µm),
stop more than 1 µm inside the east and west edges, and join the M9 straps
inside the copy. The LEF obstructs M8 and M9 over the whole die, and the chip
reaches the supply only through the M9 pins from the layer above.

Static IR drop was analysed at TT, 0.70 V, with the power of section 7 and
each M9 strap held at the supply over its full length. The specification
limits the drop to 2% per rail and shares it between the levels, because their
drops add. The table below gives the shares and the measured drops.

==============================  ==================  ==================  ===
Level                           VDD                 VSS                 Run
==============================  ==================  ==================  ===
Block, measured                 0.84% (5.87 mV)     0.79% (5.51 mV)     E1
Block, limit                    1.5%                1.5%
Grid above the block, limit     0.5% (3.5 mV)       0.5% (3.5 mV)
Two-copy level, measured        0.20% (1.41 mV)     0.21% (1.49 mV)     Q6
Specification, per rail         2.0%                2.0%
==============================  ==================  ==================  ===

The worst point of the block is at buffer A (``u_hold_pilot.u_ram``, near
x = 39.4 µm, y = 15.0 µm). The chip's grid must hold the M9 pins of each copy
within 0.5% (3.5 mV) of the supply at the current of section 7. The block's
measured 0.84% would leave more, but the block is signed off against its 1.5%,
and the chip should design to its 0.5% share. Because the analysis holds each
strap at the supply over its full length, the chip must feed the straps from
the layer above along the whole column, not only at its ends.

7 Power
=======

Power was analysed with routed parasitics at the activity of the testbench's
sustained workload (2,365 ns at four symbols a cycle), with each memory at
the power that the specification assumes for it (section 12). The table
below gives the power of one copy at each corner (``make power-corners`` on
the ECO layout, part of F1).

======  ===============  ========  =========  =======  ========  ========
Corner  Conditions       Internal  Switching  Leakage  Memories  Total
======  ===============  ========  =========  =======  ========  ========
SS      0.63 V, 100 C    17.79 mW  9.79 mW    0.46 mW  7.50 mW   35.54 mW
TT      0.70 V, 25 C     21.60 mW  12.75 mW   0.06 mW  7.50 mW   41.91 mW
FF      0.77 V, 0 C      28.10 mW  16.69 mW   0.04 mW  7.50 mW   52.33 mW
======  ===============  ========  =========  =======  ========  ========

A column of 32 copies draws 1.34 W at TT and 1.67 W at FF. Sign-off's power
check (E1) reports 63.41 mW at TT, because it counts the typical views'
own power of the memories (21.81 mW for the four) in addition to the
assumed 7.5 mW. Its IR drop analysis uses that larger figure, so the drop of
section 6 is on the safe side. The activity comes from a simulation without
cell delays, and glitch power is left out. Every figure rests on the
memories' typical-only views and is an estimate.

8 Clock
=======

``clk`` enters on the west edge on M6 at y = 49.920 µm, with a pin capacitance
of 9.0 fF at SS (F1). The copy's clock tree of LVT buffers, routed on M4 to M7
outside the bands, reaches the registers and the clock pins of the four
memories. The table below gives, from sign-off (E1), the mean clock arrival at
the registers after the ``clk`` pin at each corner, and the largest offset of
a port register from that mean.

======  ==========================  ============================
Corner  Mean arrival at registers   Largest port register offset
======  ==========================  ============================
SS      205.1 ps                    8.1 ps
TT      150.3 ps                    4.6 ps
FF      119.1 ps                    3.2 ps
======  ==========================  ============================

The block's clock tree check gives an insertion delay of 245.1 ps at SS (the
latest arrival at any register or memory clock pin, with the 5% late derate)
and a skew of 29.2 ps, against the specification's 350 ps and 80 ps (F1). The
ECO added no register and left the clock tree as it was.

The Liberty arcs are referred to the ``clk`` pin and include the copy's clock
insertion. Each model was written in a session of its corner alone, from the
sign-off constraints without driving cells. Its arcs carry only that corner's
delays and take the input transition from the chip's driver. The models have
no arc from an input to an output, because all outputs come from registers. In
F1 the views check found the models within 0.53%, 0.56% and 0.52% of the
routed block's analysis at SS, TT and FF (limit 3%), and the 199 pins of the
LEF equal to those of the ECO's DEF.

The 32 copies share one layout and have equal insertion. The chip's spine
balances the 32 ``clk`` pins, and its tree counts each pin as a sink whose
registers are clocked later by the arrival in the table. Skew between the
``clk`` pins of two neighbours then adds directly to the ring and scan paths
between them. Timed from the models, the two-copy level of release 1.1 meets
the ring's setup with +211.1 ps at SS and its hold with +78.8 ps at FF in both
modes (run Q6, sign-off of the pair over the ECO block), which bounds the skew
that the spine may leave between neighbours.

Sign-off of that pair (Q6) ended ``SIGNOFF OPEN`` with the same open items as
the release 1.0 pair (Q5). The command counts the pair's port budgets from its
``clk`` port, while each copy's model carries its own clock insertion, so the
pair's input hold (-165.7 ps at SS) and east output setup (-45.1 ps at SS)
miss there. The other open items are the M4 width markers on the memories'
landing pads and the record. Flat timing of the pair from the ECO block's
netlist and parasitics stands in for the port budgets and meets every port,
with +56.8 ps of setup and +54.5 ps of hold at SS (``make pair-eco-checks``,
Q6).

The port budgets of the interface specification (section 1) count from the
mean clock arrival at the copy's registers, not from its ``clk`` pin. The
package's constraint files carry that arrival as the reference pin of section
2. The chip's registers that drive the west inputs and take the east outputs
must be clocked at that arrival to use the whole budget. A level that times
the copies from their models and has no registers of its own must count its
budgets from the same arrival. ``w_scan_en`` must be held low in the
functional mode.

9 Configuration ring
====================

The ring needs no strap pins, because a copy is addressed by its position.
Software addresses copy k with a header whose hop count is k. Each copy
forwards a unicast packet with the count decremented and acts on it when the
count arrives as zero. A broadcast packet is applied by all copies. The chip
drives the ``n_`` pins of copy 0 and receives the ``s_`` pins of copy 31
within the 320 ps budgets of the interface specification.

Each word passes one register in each copy. A word presented on the ``n_cfg_``
pins of copy 0 in cycle c leaves copy k in cycle c + k + 1 and the south end
of the column in cycle c + 32. A read is answered in place, and its answer
returns 32 cycles after the packet entered, whichever copy it addressed. The
answered bit shows that a copy acted on the packet, and the error bit that the
copy refused it.

The pattern table of a copy can be read or written only while its ``run`` bit
(CONTROL bit 0) is clear. A table access that arrives while ``run`` is set is
refused and returns with the answered and error bits set. A table load is
therefore a write clearing ``run``, the table writes, and a write setting
``run``, after which the stream restarts at the next frame start. Packets,
registers and the order of colliding requests are given in the interface
specification (sections 3 to 5).

10 Reset
========

``rst_n`` is synchronous and active low. The chip drives it from a register
clocked by ``clk``, within the 355 ps budget of the west inputs. Since the
change of the specification's section 12, signed off in S6, ``e_valid`` and
``s_cfg_valid`` are plain registers like the other outputs. No path runs from
an input to an output, and ``rst_n`` reaches no port without a register. The
table below gives the ports around a reset, where R0 is the first cycle in
which ``rst_n`` is low (interface specification, section 6).

==========================  ======================================  ========
Cycle                       ``e_`` and ``s_cfg_`` outputs           Inputs
==========================  ======================================  ========
R0                          transfer launched in the cycle before   refused
R0 + 1 to last low cycle    ``e_valid`` and ``s_cfg_valid`` low,    refused
                            the others undefined
First high cycle            every ``e_`` port and ``s_cfg_valid``   accepted
                            low, then bubbles on ``e_`` for 92
                            cycles
==========================  ======================================  ========

Reset sets ``run`` and the copy's own STATUS bit 2. The four memories keep
their contents, and traffic can resume without a new table load. After its
reset a copy drops ring words up to the next header, which keeps the tail of
a cut packet from the copy below.

A copy held in reset drops all ring words, which stops the ring at that copy
for the copies below it and for all answers. An unused copy is therefore idled
by clearing its ``run`` bit, never by holding its reset. Because reset sets
``run`` again, software clears it once more after any reset of such a copy.
STATUS bit 2 shows a reset of its own copy and is cleared by writing 1. A
reset of a copy above the target during a table load cuts the packet and
sets only that copy's bit. For a table load, a 0 in bit 2 of the target and
of every copy above it, each cleared before the load, shows that no reset
cut the load.

11 Scan
=======

Each copy has eight scan chains from ``n_scan_in[k]`` to ``s_scan_out[k]``.
Like the ring they continue through the column by abutment, and the chip
connects only the inputs of copy 0 and the outputs of copy 31. The scan flops
are the kit's SDFH cells, whose only output is QN. Each flop inverts, and a
chain of odd length inverts its data. The table below gives each chain's pin
x, its length and polarity in one copy (scan shift check, S6), and its length
through the column. The ECO added no register and left the chains as they
were, and the scan shift check of F1 shifted through all eight chains of the
ECO layout.

=====  ============  ===============  ================  ===================
Chain  Pin x         Flops per copy   Inverts per copy  Flops in 32 copies
=====  ============  ===============  ================  ===================
0      9.792 µm      1,139            yes               36,448
1      35.952 µm     1,139            yes               36,448
2      49.104 µm     1,139            yes               36,448
3      68.784 µm     1,139            yes               36,448
4      88.416 µm     1,139            yes               36,448
5      108.096 µm    1,139            yes               36,448
6      121.296 µm    1,139            yes               36,448
7      147.024 µm    1,140            no                36,480
=====  ============  ===============  ================  ===================

Through 32 copies each chain passes an even number of flops and delivers its
data true. A full load of the column takes 36,480 shift cycles, 364.8 µs at
100 MHz.

Shift runs with ``w_scan_en`` high and ``clk`` at 100 MHz. ``w_scan_en``
selects the scan input of each scan flop and opens the clock gates through
their test enable. In the shift mode each port has half of the 10 ns period
outside the copy. The shift constraints no longer hold ``rst_n``, because the
reset-to-valid path that needed it is gone, and ``rst_n`` is timed there as
any other input. The shift simulation of S6 held ``rst_n`` high. Sign-off of
the shift mode in E1 gave +4,563 ps of setup at SS and +5.4 ps of hold at FF.

12 Memories
===========

The block contains four memory macros of the kit. The table below lists them
with their lower-left corner and orientation in the copy, and the power that
the specification assumes for each.

======================  =====================  ===============  ======  =======
Instance                Macro                  Corner (µm)      Orient  Assumed
======================  =====================  ===============  ======  =======
``u_hold_pilot.u_ram``  ``fakeregfile_64x64``  35.208, 1.104    R0      2.0 mW
``u_hold_ml1.u_ram``    ``fakeregfile_64x64``  90.504, 83.240   MX      2.0 mW
``u_hold_ml2.u_ram``    ``fakeregfile_64x64``  113.616, 1.104   R0      2.0 mW
``u_pattern.u_ram``     ``fakeram7_256x32``    1.080, 69.240    R180    1.5 mW
======================  =====================  ===============  ======  =======

The kit provides these macros with a typical Liberty view only and without
layout. The constraints derate their delays and checks by 10% in both
directions, and a timing figure on a path that starts or ends at a memory is
an estimate. The GDS holds them as empty references (section 1), and the chip
merge puts the vendor's layout in their place before the chip's DRC and LVS.

Sign-off power and IR drop count, for each memory, the power of its typical
view at the workload's activity (21.81 mW for the four in E1) and in addition
the assumed 2.0 mW per symbol buffer and 1.5 mW for the pattern table. The
29.31 mW that results is part of sign-off's 63.41 mW at TT (section 7).
The power and IR figures remain estimates until the vendor's figures
replace both.

13 Changes from release 1.0
===========================

Release 1.1 changes the east data alone. A component of ``e_data`` that
release 1.0 presented as -128 now leaves as -127. The pilot and ML stages,
every other output, the latency, the ring and the register map are those of
release 1.0. The block is the routed release 1.0 database with three cells
for each of the eight components, two NOR3x1 and one AO31x2 in front of the D
pin of the component's low bit in the egress data register. The frozen-design
check of E1 found no release 1.0 cell moved, removed or resized, and the
ports, pins, pin order, outline, placement and clock tree unchanged. The
router reworked 88 nets. In the flow's own timing of the ECO layout (F1), the
path from the output rotator into the egress register went from +641.3 to
+576.5 ps of setup at SS and from +30.7 to +36.1 ps of hold at FF.

The table below compares the sign-off figures of the two releases. In both,
the worst hold path runs from ``n_cfg_data[15]`` to the ring register.

==================================  ====================  ====================
Figure                              Release 1.0 (S6)      Release 1.1 (E1)
==================================  ====================  ====================
Setup at SS (output rotator)        +14.3 ps              +14.3 ps
Hold at FF (ring input)             +5.5 ps               +5.4 ps
Output setup at SS (``e_data[6]``)  +269.5 ps             +268.9 ps
Scan shift setup at SS              +4,564 ps             +4,563 ps
IR drop, VDD                        0.84% (5.87 mV)       0.84% (5.87 mV)
Power at TT, sign-off's count       63.39 mW              63.41 mW
Mean clock arrival, SS, TT, FF      205.1, 150.3, 119.1   205.1, 150.3, 119.1
                                    ps                    ps
Latency                             92 cycles             92 cycles
==================================  ====================  ====================

For a chip team that integrated release 1.0, two kinds of file in the package
changed besides the east range:

* The SDC files stand alone (section 2). The files of release 1.0 sourced the
  sign-off installation's script for the mean clock arrival, which a chip
  team does not have, and set the clock propagated only inside the flow.
* The SPEF files are sign-off's extraction instead of the flow's (section 1).

The LEF, the pins and their order are those of release 1.0. The GDS adds the
ECO's cells and the 88 nets routed again and holds 149 fewer filler cells. The
Liberty models were written again from the ECO block and stay within the views
check's limit at every corner (F1, section 8). The east outputs are still
register outputs, and the models have no arc from an input to an output.

14 Release 2.0: the 1.2 GHz grade
=================================

Release 2.0 is Pelmo-CPE at 1.2 GHz (period 0.8333 ns), for a product that
runs its subcarriers about 6% faster. It has the function of release 1.1,
the same ports, pins, pin order, outline, M7 bands and 92 cycles of latency,
so a copy of either grade drops into the same column. It is a new base,
synthesized and laid out at the new period with 798 spare cells, and was
signed off in run G4 with ``SIGNOFF PASS``. The figures of this section come
from G4, the own checks of run F2 and the pair of run Q7.

14.1 Package
------------

``make g2-handoff RUN_NAME=<run>`` writes ``build/handoff/pelmo_cpe_1200``
with the files of section 1 and the spare list ``pelmo_cpe_spares.csv``.
The MANIFEST names the grade (``grade 1.2 GHz``) beside the design and
commit. ``make g2-dropin`` compares the 2.0 LEF with the 1.1 block's and
fails on any difference in outline, pins (name, layer, shape and place) or
band obstructions. In F2 all 199 pins and the M7 band obstructions were
equal. The stand-alone constraint files refer the port delays to the clock
pin of ``u_ml1.g_atan[1].u_atan.x_stage[3][9]$_DFF_P_``, within 0.369 ps of
sign-off's reference at every corner.

14.2 Timing at 1.2 GHz
----------------------

The port budgets are the picoseconds of the interface specification, and
the uncertainty and derates are those of release 1.1. The table below gives
the sign-off slacks of G4 beside those of release 1.1 (E1).

==================================  ====================  ====================
Figure                              1.125 GHz (E1)        1.2 GHz (G4)
==================================  ====================  ====================
Period                              0.8888 ns             0.8333 ns
Setup at SS                         +14.3 ps              +32.5 ps
Hold at FF                          +5.4 ps               +10.1 ps
Output setup at SS                  +268.9 ps             +233.0 ps
Scan shift setup at SS              +4,563 ps             +4,564 ps
Mean clock arrival, SS              205.1 ps              210.7 ps
Mean clock arrival, TT              150.3 ps              154.7 ps
Mean clock arrival, FF              119.1 ps              122.6 ps
Insertion delay and skew at SS      245.1 ps, 29.2 ps     256.0 ps, 35.5 ps
(own check)
IR drop, VDD                        0.84%                 0.89% (6.23 mV)
==================================  ====================  ====================

The clock reaches the registers of a 2.0 copy 3.5 to 5.6 ps later than
those of a 1.1 copy. A column that mixes the grades, or a spine balanced for
the other grade, must count that difference on the ring and scan paths
between neighbours.

14.3 Power
----------

The table below gives the power of one copy on the workload at 1.2 GHz
(``make power-corners`` on the 2.0 layout, part of F2), with the memories at
the 2.14 and 1.6 mW that the specification assumes at this clock.

======  ========  ========  =========  =======  ========
Corner  Total     Internal  Switching  Leakage  Memories
======  ========  ========  =========  =======  ========
SS      39.24 mW  19.97 mW  10.67 mW   0.58 mW  8.02 mW
TT      45.98 mW  23.98 mW  13.90 mW   0.08 mW  8.02 mW
FF      57.55 mW  31.27 mW  18.20 mW   0.05 mW  8.02 mW
======  ========  ========  =========  =======  ========

A column of 32 copies draws 1.47 W at TT and 1.84 W at FF, against 1.34 W
and 1.67 W for the 1.125 GHz part. Sign-off's own count at TT is 68.80 mW,
with the memories' typical Liberty power added. The figures are estimates
for the reasons of section 7.

14.4 Spare cells
----------------

The 2.0 base holds 42 spare groups of 19 cells in columns on both sides of
each M7 band, none under a band. Every logic cell lies within 18.18 µm of a
group centre. A group holds twelve LVT gates (two INVx1, INVx2, BUFx2,
NAND2x1, NAND2x2, NOR2x1, NOR2x2, AOI21x1, OAI21x1, AO22x1, XOR2x1), four
SLVT gates (INVx1, INVx2, NAND2x1, NAND2x2), one SDFHx1 scan flop and a tie
high and a tie low cell. ``pelmo_cpe_spares.csv`` lists every cell with its
group, master and place.

Gate inputs are tied, NAND2 inputs high and the others low, so that a NAND2
or NOR2 used as an inverter needs one input moved. Outputs are open. Each
spare flop is clocked from the tree, sits on a scan chain with its enable
from ``w_scan_en`` and has only D tied. A metal-only fix therefore rewires
the gate inputs and outputs, or D and Q of a flop, and leaves the tree and
the chains as signed off. Every spare instance and net name begins with
``spare_``, and the gates and tie cells are marked dont_touch in the
database.

14.5 Two copies
---------------

The pair of two 2.0 copies (run Q7) ended with the open items of the 1.1
pair: the port budgets counted from the pair's ``clk`` port (input hold
-165.2 ps and output setup -83.1 ps at SS), the M4 width markers on the
memories' landing pads, and the record. Flat timing of the pair from the
2.0 block's netlist and parasitics meets every port, with +8.7 ps of setup
and +58.8 ps of hold at SS and +28.3 ps of hold at FF (``make
pair-1200-checks``). The tightest port path runs from ``w1_sof`` through
copy 1's port buffer and four hold buffers into the address of its pattern
memory. Timed from the models, the ring meets setup with +201.6 ps at SS
and hold with +77.4 ps at FF (the scan path) in both modes. The pair's IR
drop share is 0.21% on VDD and 0.23% on VSS.


15 Release 2.1: east-limit status
=================================

Release 2.1 is the 1.2 GHz part of section 14 with STATUS bit 3, east limit,
and ID 0xCE02 (specification, section 18). It was made in metal only on the
routed 2.0 database, so the cells, their places, the clock tree, the scan
chains, the pins and every layer from V4 up are those of release 2.0, and a
2.1 copy drops into the same column. The figures of this section come from
release run R8 unless another run is named.

15.1 What software sees
-----------------------

- ID reads 0xCE02. Releases 1.0 to 2.0 read 0xCE01, and their STATUS bit 3
  reads 0, so software can test ID before it relies on bit 3.
- STATUS bit 3 is set when a valid block leaves on ``e_data`` with at least
  one component that the east limit changed from -128 to -127. It is in
  effect from the cycle in which that block is presented on ``e_data``: a
  register read whose data word is presented in that cycle or later returns
  it set. Bubbles, blocks with no component at -128 and blocks whose
  components are at -127 leave it unchanged.
- A write of 1 to bit 3 clears it from the next cycle, unless a limited
  block is presented on ``e_data`` in that cycle; the bit then stays set.
  Writing 1 to bits 0 to 2 leaves bit 3 as it is.
- Reset clears it. A limited block presented in the first reset cycle does
  not survive the reset.

Software that polls STATUS clears bit 3 by a write after a read that found
it set. A limited block presented on ``e_data`` after the read's data word,
up to and including the cycle of the clearing write's data word, is cleared
with the bit and does not show at the next read. The interface
specification, section 4, gives this rule for every STATUS bit.

15.2 Masks and package
----------------------

The ECO changed the masks V1, M2, V2 and M3. M1, V3, M4 and every layer
from V4 up, and every cell and its place, are as in release 2.0
(``scripts/check_masks.py``: XOR areas of 0.08, 11.48, 0.29 and 7.30 um2
on V1, M2, V2 and M3, all within x = 15.8 to 155.2 um and y = 24.4 to 72.3
um, and all 309,043 placements equal). ``make g21-handoff RUN_NAME=<run>``
writes ``build/handoff/pelmo_cpe_1200_eco`` with the views of section 1
rebuilt from the ECO's database, the spare list with a ``used`` column, and
the list of changed masks. Its MANIFEST names the release (2.1), the base
(2.0), the commit, the run and the masks. The LEF equals the 2.0 LEF in
outline, pins and band obstructions (``make g21-dropin``), and the
stand-alone constraint files refer the port delays to the clock pin of
``u_ml1.sliced_term_ii[0][8]$_DFF_P_``, 0.274 ps from sign-off's reference
at worst, and give every port slack within 0.275 ps of sign-off's at every
mode and corner. That pin differs from the 2.0 package's (section 14), so a
2.1 copy takes the constraint files of its own package.

15.3 Timing, clock and power
----------------------------

No cell moved and no clock wire changed, so the clock arrival, the port
budgets and the port timing are those of release 2.0 (section 14.2). The
2.1 block's sign-off gives, against 2.0's:

=================================  ====================  ====================
Figure                             2.0 (G4)              2.1 (R8)
=================================  ====================  ====================
Setup at SS, functional mode       +32.5 ps              +32.5 ps
Hold at FF, functional mode        +10.1 ps              +10.1 ps
Setup at SS, scan shift mode       +4,564 ps             +4,564 ps
Mean clock arrival, SS             210.7 ps              210.7 ps
Insertion delay and skew at SS     256.0 ps, 35.5 ps     256.0 ps, 35.5 ps
Static IR drop                     0.89%                 0.89%
Power at TT (sign-off)             68.80 mW              68.81 mW
Power at SS, TT, FF (own report)   39.2, 46.0, 57.6 mW   39.25, 45.99, 57.56 mW
=================================  ====================  ====================

The new paths have room. The flow's timer on the final route (run Z4) gave
the set path from the egress to the status flop +179.2 ps of setup at SS
and +133.0 ps of hold at FF, the clear from the register write +177.6 and
+21.2 ps, the read of bit 3 into the ring's data word +80.6 ps of setup,
the ID read +76.1 and +40.2 ps, and the reset +271.4 and +19.4 ps, against
+29.6 and +10.3 ps for the whole block, whose worst paths are those of
2.0. Flat timing of two 2.1 copies finds a reset path into a copy's status
flop the tightest port path of the pair (section 15.5).

15.4 Spares left
----------------

The ECO used 33 spare gates and flops in 10 groups (10, 11, 16, 17, 18, 19,
20, 22, 23 and 29), and their tie cells: the detect beside the egress, the
status flop ``spare_18_0`` with its gates beside the register file, two
repeaters on the row at y = 55.6 um, and the ID gates. No SLVT spare was
used. The other 32 groups are whole, and the used groups keep the gates
listed as unused in the package's spare list, so 759 of the 798 spare cells
remain for later fixes in metal only.

15.5 Two copies
---------------

The pair of two 2.1 copies (``pelmo_pair_1200_eco``) ends with the open
items of the earlier pairs, each at its figure in ``signoff/pending``: the
port budgets counted from the pair's ``clk`` port, the M4 width markers on
the memories' landing pads, and the record. Flat timing of the pair from the
2.1 block's netlist and parasitics meets every port and the ring in both
modes at SS, TT and FF. Its tightest port path is new in 2.1: from ``rst_n``
through copy 0's port buffer and reset gates of 2.0, then the ECO's set path
(``spare_22_16``, the repeaters ``spare_22_11`` and ``spare_20_11``, and
``spare_18_4``) into the status flop ``spare_18_0``, with +6.3 ps of setup
at SS. ``w1_sof`` into copy 1's pattern memory, the tightest port of the 2.0
pair, has +9.9 ps. Hold at the ports is +59.0 ps at SS and +27.2 ps at FF.
Timed from the models, the ring meets setup with +158.3 ps at SS and hold
with +77.4 ps at FF (the scan path).


16 Release 3.0: the low-power base
==================================

Release 3.0 is the 1.2 GHz part with the function of release 2.1 on a new
base with clock gating (specification, section 19). Software sees release
2.1: ID reads 0xCE02 and STATUS bit 3 follows section 15.1. The ports, pins,
pin order, outline, M7 bands, latency and timing budgets are those of
releases 2.0 and 2.1, so a 3.0 copy drops into the same column. Every mask
is new. The figures of this section come from release run R10
(``runs/release-3.0.rst``).

16.1 Power
----------

The table below gives the block's power on the workload at TT, and the
column of 32 copies by the project's report, against release 2.1.

=======================================  ===========  ===========
Figure                                   2.1 (R8)     3.0 (R10)
=======================================  ===========  ===========
Sign-off's power at TT                   68.81 mW     63.64 mW
  clock                                  5.39 mW      4.19 mW
  sequential                             18.21 mW     14.92 mW
  combinational                          14.01 mW     13.32 mW
  memories (Liberty and stated)          31.20 mW     31.20 mW
Project's report at SS, TT, FF           39.25,       34.92,
                                         45.99,       40.77,
                                         57.56 mW     50.82 mW
Logic at TT, project's report            37.97 mW     32.75 mW
Column of 32 copies at TT                1.47 W       1.30 W
=======================================  ===========  ===========

The memories count at the specification's 2.14 and 1.6 mW in the project's
report, and sign-off adds their typical Liberty power, so every figure is
an estimate. The power analysis and each measure's saving are in
``runs/power-3.0.rst``.

16.2 Timing and clock
---------------------

Setup at SS is +17.2 ps and hold at FF +9.4 ps in the functional mode, and
the scan shift mode has +4,578 ps of setup. The clock tree has leaf
buffers of up to 48 registers: insertion delay is 237.0 ps and skew
24.1 ps at SS, and the mean clock arrival at SS is 203.3 ps (210.7 ps in
2.1). The package's stand-alone constraint files refer the port delays to
the clock pin of ``u_ml2.sliced_term_ii[3][8]$_DFF_P_``, and give every port slack within 0.367 ps of
sign-off's at every mode and corner. That pin differs from the 2.1
package's, so a 3.0 copy takes the constraint files of its own package.

16.3 Package and spares
-----------------------

``make g3-handoff RUN_NAME=<run>`` writes ``build/handoff/pelmo_cpe_1200_lp``
with the views of section 1 rebuilt from the 3.0 database, the spare list
and a MANIFEST that names the release (3.0), the commit and the run. Its LEF
equals the 2.1 LEF in outline, pins and band obstructions (``make
g3-dropin``). The new spares follow section 14: 798 cells in 42 groups,
every logic cell within 18.15 um of a group's centre, one scan flop a group
on ``clk`` and a chain, none under a band. None is used.

16.4 Two copies
---------------

The pair of two 3.0 copies (``pelmo_pair_1200_lp``) ends with the open
items of the earlier pairs, each at its figure in ``signoff/pending``: the
port budgets counted from the pair's ``clk`` port, the M4 width markers on
the memories' landing pads, and the record. Flat timing of the pair from
the 3.0 block's netlist and parasitics meets every port and the ring in
both modes at SS, TT and FF. Its tightest port path is ``w1_sof`` into copy
1's pattern memory address, with +25.0 ps of setup at SS, and ``rst_n``
into copy 1's status register has +27.0 ps; the 2.1 pair's tightest was
that reset path at +6.3 ps, and the 2.0 pair's ``w1_sof`` at +8.7 ps. The
3.0 base keeps 50 ps more on its input paths than the budgets for this
reason, since the pair's port buffer and clock branch take about 45 ps from
each. Hold at the ports has +67.9 ps at SS and +32.3 ps at FF, and timed
from the models the ring meets setup with +176.6 ps at SS and hold with
+77.6 ps at FF (the scan path). The pair's share of the static IR drop is 0.21% on VDD and 0.23% on VSS.
