.. ============================================================================
.. specification.rst  Pelmo-CPE block specification
.. ============================================================================

=========================
Pelmo-CPE specification
=========================

1 Overview
==========

Pelmo-CPE is the carrier phase estimator of one polarization of one
subcarrier in a 400G digital-subcarrier coherent DSP. It is hardened as one
ASAP7 macro that runs at 1.125 GHz (period 0.8888 ns) and is arrayed 32 times
in abutted columns. A second grade of the same block runs at 1.2 GHz (section
17). Every cycle it takes one block of four 16-bit symbols from
the equalizer on its west edge and, exactly 92 cycles later, hands the four
derotated symbols with their format tags to the demapper on its east edge.

The estimator has two stages, as described in "Second-order pilot-aided
carrier phase recovery for FTN systems", section 3.2. A pilot-aided stage
averages four known QPSK pilots, interpolates one phase for each block and
derotates. A decision-directed maximum-likelihood (ML) stage then slices each
symbol, sums symbol-times-conjugate-decision products over a centred window
(equation 14 of that section) and takes the arctangent (equation 15). A second
ML pass re-slices with the first residual applied, and an output rotator
applies the second residual.

The port list, the configuration ring and the register map are given in the
interface specification. This document defines the function bit for bit. The
Python reference model in ``model/`` implements it, and the testbench compares
every output bit of the RTL with the model's vectors.

2 Parameters and sizes
======================

The block has one sizing parameter.

============================  =======  ==========================================
Parameter                     Value    Meaning
============================  =======  ==========================================
``ESTIMATE_POINTS``           2        phase-estimate points per block in each ML
                                       stage: 1, 2 or 4
============================  =======  ==========================================

Each estimate point covers ``G = 4 / ESTIMATE_POINTS`` adjacent symbols of a
block. The throughput is four symbols per cycle and the latency is 92 cycles
for every value. The value was chosen from the trial synthesis counts in
section 11.

3 Number formats
================

The formats below hold everywhere in the datapath.

====================  =====================================================
Quantity              Format
====================  =====================================================
Symbol I and Q        8-bit two's complement, -128 to 127
East symbol I and Q   8-bit two's complement, -127 to 127
Phase                 12-bit unsigned fraction of a turn (4096 per turn);
                      sums and differences wrap modulo 4096
Sine and cosine       10-bit two's complement, at most 511 in magnitude
Pilot product         9-bit two's complement per component
Pilot sum             11-bit two's complement per component
ML product            12-bit two's complement per component
ML prefix sum         17-bit two's complement, wrapping modulo 2^17
ML window sum         17-bit two's complement
Arctangent angle      internal angle in units of 2^-16 turn
====================  =====================================================

``rha(a / 2^k)`` denotes division rounded to nearest with ties away from
zero: ``(a + 2^(k-1)) >> k`` for a >= 0 and ``-((-a + 2^(k-1)) >> k)`` for
a < 0. ``sat8(a)`` clamps to -128 to 127. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity.

4 Block and slot numbering
==========================

A block is valid when ``w_valid`` is high and the ingress accepts it
(section 5). A block that is not valid is a bubble. Bubbles pass every stage
at the same latency, take part in no sum or window and advance no counter.
Symbol k of a block (k = 0 to 3) is the k-th symbol in time and lies at
``w_data[16k+15:16k]``, I in the high byte.

Valid blocks are numbered s = 0, 1, 2, and so on from the last reset, and
valid symbols n = 4s + k. The slot of symbol k in a frame is ``4b + k``,
where b is the block index in the frame (section 5).

5 Ingress and frame pattern
===========================

5.1 Acceptance
--------------

A block presented in a cycle in which the ``run`` bit of CONTROL is 1 is
accepted if it has ``w_valid`` high and either the ingress is active or the
block has ``w_sof`` high. The ingress becomes active with the first accepted
block and inactive in every cycle in which ``run`` is 0. A block that is not
accepted becomes a bubble, so after ``run`` is set the stream starts at a
frame start.

5.2 Block index
---------------

The block index b of a valid block is 0 when ``w_sof`` is high. Otherwise it
is the previous valid block's index plus one, and it wraps to 0 after
``FRAME_BLOCKS + 1`` blocks, where FRAME_BLOCKS is the register value that
was in effect in the cycle in which the frame's first block was presented
(section 10). A wrap without ``w_sof`` keeps the length taken at the last
``w_sof``.

A frame start is early when it arrives while a frame is in progress and the
previous valid block's index is not the last of that frame. An early frame
start sets STATUS bit 0 and breaks the pilot grid (section 6.2). The first
frame start after the ingress starts running is never early.

5.3 Pattern table
-----------------

The pattern table has 256 words of 32 bits, one word per block index. Byte k
of word b (bits ``8k+7:8k``) describes slot ``4b + k`` as follows.

======  ============  =================================================
Bits    Field         Meaning
======  ============  =================================================
1:0     format        0 QPSK, 1 16QAM, 2 64QAM, 3 sliced as QPSK
2       pilot         the slot holds a known QPSK pilot
4:3     pilot value   bit 4 set: pilot I is -1, else +1;
                      bit 3 set: pilot Q is -1, else +1
7:5     unused        ignored
======  ============  =================================================

From this byte each symbol carries a side-band of its own: a 2-bit tag and a
2-bit pilot value. The tag is 3 for a pilot slot, 0 for format 0 or 3 and
the format otherwise. With the block's valid bit, frame-start bit and early
bit, this side-band travels with the block to the egress.

6 Pilot stage
=============

6.1 Pilot product
-----------------

A pilot block is a valid block with at least one pilot slot. Its pilot slot
is the lowest such slot k, with symbol (rI, rQ) and pilot value (pI, pQ), and
its product is

.. code-block:: text

   u = rI * pI + rQ * pQ
   v = rQ * pI - rI * pQ

Both are kept to 9 bits. Only a pilot symbol with both components at -128
reaches 256, which wraps to -256.

6.2 Grid and estimates
----------------------

Each pilot block gets a sequence number m, counting pilot blocks from 0 after
reset modulo 64. The distance of a pilot block is the number of valid blocks
since the previous pilot block, so that the next block in the grid has
distance 8. A pilot block is in the grid when a previous pilot exists since
the last reset or early frame start, its distance is 8, its pilot slot is the
previous one's, and it holds exactly one pilot slot. A pilot block out of the
grid that has a previous pilot sets STATUS bit 1, three cycles after the
block was presented. The distance counts valid blocks exactly, so the first
pilot after a stop and restart is normally out of the grid.

An early frame start clears the previous pilot and the pilot history before
its own block is processed. ``good`` is 0 after reset. Sums over fewer than
four pilots since reset count the missing products as 0; they never reach an
output, because their estimates are not valid.

A counter ``good`` becomes ``min(good + 1, 4)`` at a pilot block in the grid
and 1 at any other pilot block. The sums ``U`` and ``V`` are the sums of u
and v over the four most recent pilot blocks, this one included. At pilot
block m the stage writes estimate E(m - 2), which is valid only if ``good``
is then 4:

.. code-block:: text

   E(m - 2) = atan12(U, V)

E(i) therefore averages pilots i - 1 to i + 2 and belongs to the point half
way between pilots i and i + 1, four valid blocks after pilot i.

6.3 Interpolation
-----------------

Each valid block carries the sequence number m of the last pilot block at or
before it and its position p, the number of valid blocks since that pilot
block (0 for the pilot block itself, saturating at 15). Its phase is

.. code-block:: text

   if p >= 4:  a = m,      k = p - 4
   else:       a = m - 1,  k = p + 4
   d   = (E(a + 1) - E(a)) mod 4096, taken as -2048 to 2047
   phi = (E(a) + rha(d * k / 8)) mod 4096

The phase is used only if both E(a) and E(a + 1) are valid, p is below 8 and
pilot block a + 3 arrived no more than 23 cycles after the block (cycles at
the ingress, bubbles included). Otherwise the block holds the phase of the
previous valid block, which is 0 after reset. The 23 cycles are the longest
wait for legal traffic: 20 valid blocks and 3 bubbles. A block before the
first pilot since reset also holds.

Buffer A delays each block until its phase exists (section 9).

7 ML stages
===========

The two ML stages are equal. ML1 works on the symbols after the pilot
rotator and uses N1, ML2 on the symbols after the ML1 rotator and uses N2.
Symbols, tags and pilot values are the stage's inputs, and n counts the
valid symbols that entered the stage since reset.

7.1 Slicer
----------

Each symbol gets a decision (dI, dQ). For a pilot slot (tag 3) the decision
is its pilot value. Otherwise each component x is sliced alone, with
``mag = |x|`` (0 to 128) and sign +1 for x >= 0, else -1:

=======  ===================================================================
Tag      Level, multiplied by the sign
=======  ===================================================================
0 QPSK   1
1 16QAM  1 if mag < THRESH_16QAM, else 3
2 64QAM  1 if mag < THRESH_64QAM_LOW, 3 if mag < THRESH_64QAM_MID,
         5 if mag < THRESH_64QAM_HIGH, else 7
=======  ===================================================================

7.2 Window sum
--------------

The product of symbol n with the conjugate of its decision is

.. code-block:: text

   hI(n) = rI * dI + rQ * dQ
   hQ(n) = rQ * dI - rI * dQ

The prefix sum P(n) is the sum of h over valid symbols 0 to n - 1 since
reset, modulo 2^17, with P(n) = 0 for n <= 0. Estimate point j (0 to
``ESTIMATE_POINTS - 1``) of block s is centred on symbol

.. code-block:: text

   c = 4s + j*G + (G - 1) / 2        (integer division)

and its window holds the 2N + 1 valid symbols c - N to c + N, where
N = min(max(N_register, 4), 16):

.. code-block:: text

   H = (P(c + N + 1) - P(c - N)) mod 2^17, taken as signed
   theta(s, j) = atan12(HI, HQ)

N belongs to block s: it is the value that the stage took at the start of
the frame that holds block s (section 10), even when the window reaches into
the next frame. Each symbol is sliced with the thresholds of its own frame.

Symbols before the last reset count as zero products. Because the window
never exceeds 33 products of magnitude 1,792, H never wraps.

7.3 Deadline
------------

The window of block s needs the symbols of valid block s + 4. The estimates
of block s are used only if block s + 4 entered the stage no more than 5
cycles after block s, which legal traffic always meets. Otherwise the residual
of every point of block s is 0.

7.4 Residual rotation
---------------------

Symbol k of block s is derotated by theta(s, floor(k / G)) in the stage's
rotator (section 8.2).

8 Arithmetic units
==================

8.1 Arctangent
--------------

``atan12(x, y)`` takes two signed integers of W bits (W = 11 in the pilot
stage, 17 in the ML stages) and returns a 12-bit phase. It is a CORDIC in
vectoring mode on integers of W + 4 bits:

.. code-block:: text

   if x < 0:  X = -4x,  Y = -4y,  Z = 32768
   else:      X =  4x,  Y =  4y,  Z = 0
   for i = 0 to 12:
       if Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A(i)
       else:       X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A(i)
   phase = rha(Z / 16) mod 4096

Z is a signed integer of at least 17 bits, rounded as a signed value.

The constants A(i) = round(65536 * atan(2^-i) / (2 pi)) are listed below.

=====  ======  =====  ======  =====  ======
i      A(i)    i      A(i)    i      A(i)
=====  ======  =====  ======  =====  ======
0      8192    5      326     10     10
1      4836    6      163     11     5
2      2555    7      81      12     3
3      1297    8      41
4      651     9      20
=====  ======  =====  ======  =====  ======

8.2 Rotator
-----------

The quarter-wave table T(i) = floor(511 * sin(pi * i / 2048) + 0.5) for i = 0
to 1024 gives the sine of a phase phi with quadrant q = phi[11:10] and index
i = phi[9:0]:

=========  ==============
q          SIN(phi)
=========  ==============
0          T(i)
1          T(1024 - i)
2          -T(i)
3          -T(1024 - i)
=========  ==============

With C = SIN(phi + 1024) and S = SIN(phi), a symbol (rI, rQ) is derotated by
phi as

.. code-block:: text

   oI = sat8(rha((rI * C + rQ * S) / 512))
   oQ = sat8(rha((rQ * C - rI * S) / 512))

The table lives in a generated package, written by the model's generator.

The pilot, ML1 and output rotators all saturate with ``sat8``. The narrower
east range of section 9.2 is applied after the output rotator, in the egress.

9 Pipeline and latency
======================

Each cycle carries one block. The schedule below gives, for each unit, the
cycle in which a block sits in the unit's output register, counted from the
cycle in which the block is presented on ``w_`` (cycle 0). The egress
register drives the ``e_`` ports, so the block is presented there in cycle 92. The latency is 92 cycles for every
format, window length and value of ``ESTIMATE_POINTS``.

=======================  ==================================  ============
Unit                     Work                                Leaves at
=======================  ==================================  ============
``cpe_ingress``          input registers, block index,       2
                         pattern read, side-band
``u_hold_pilot``         buffer A, 36 cycles, while the      38
                         pilot stage computes
``u_rot_pilot``          sine, cosine, four rotations        41
``u_hold_ml1``           buffer B, 22 cycles, while ML1      63
                         slices, sums and takes arctangents
``u_rot_ml1``            first residual                      66
``u_hold_ml2``           buffer C, 22 cycles, while ML2      88
                         works
``u_rot_out``            second residual                     91
``cpe_egress``           format tags, east limit, output     92
                         registers
=======================  ==================================  ============

9.1 Derivation of the buffers
-----------------------------

A block just past the mid-point between pilots m and m + 1 needs E(m + 1),
which waits for pilot m + 3: 20 valid blocks later, at most 23 cycles with
the allowed bubbles (at most one in any eight consecutive cycles). The pilot
product, the sum of four, the 13-iteration arctangent and the estimate write
take 13 cycles, so the estimate exists 36 cycles after the block arrived.
Buffer A holds 36 cycles, and interpolation and the rotator add 3 more.

An ML window looks ahead 4 valid blocks, at most 5 cycles. Slicing, the
product, the prefix sum, the window difference, the arctangent and the
estimate queue take 15 cycles, and the sine and cosine 2 more, so a buffer of
22 cycles plus a 3-cycle rotator completes a stage in 25 cycles. The first
plan gave buffers B and C 18 cycles, and the arctangent at two CORDIC
iterations a cycle needed 4 more each. The plan's 12 cycles of margin cover
them, and 4 cycles remain below the limit of 96.

9.2 Bubble and output rules
---------------------------

A bubble leaves the egress with ``e_valid``, ``e_sof``, ``e_fmt`` and
``e_data`` all zero. A valid block leaves with its frame-start bit, its four
tags on ``e_fmt[2k+1:2k]`` and its four derotated symbols.

Each component of a derotated symbol is limited to -127 to 127 on its way to
``e_data``. A component that the output rotator gives as -128 therefore
leaves as -127 (0x81), and every other value leaves unchanged. The limit acts
on ``e_data`` alone. The pilot, ML1 and output rotators saturate as in
section 8.2, so the limit moves no ML window sum and no phase.

10 Settings
===========

A ring write changes a register from the cycle after the one in which its
data word is presented on ``n_cfg_data``. Cycles below are counted from the
cycle in which a frame's first block is presented on ``w_`` (cycle 0).

The ingress reads FRAME_BLOCKS at every frame start, in cycle 0. The ML
settings (N1, N2 and the four thresholds) reach the ML stages through one
copy that both stages share, so that the two stages slice every frame with
the same values. The table below lists when each setting is taken.

==========  =========================================  =========================
Unit        Settings                                   Taken
==========  =========================================  =========================
Ingress     FRAME_BLOCKS                               cycle 0 of every frame
                                                       start
Copy        N1, N2 and the four thresholds             cycle 1 of a frame start
                                                       that takes a copy
ML1         the copy                                   cycle 41 of that frame
ML2         the copy                                   cycle 66 of that frame
==========  =========================================  =========================

A frame start takes a copy when no earlier copy is still on its way to ML2,
that is when it is presented at least 65 cycles after the frame start that
took the last copy. The first frame start after reset always takes a copy.
Its first block carries a tag in the side-band, and each ML stage switches
to the copy when the tag arrives. Any other frame start, presented within 64
cycles of the last copy, takes none, and its frame keeps the settings in
use. A write of an ML setting therefore takes effect at the first frame
start after it that takes a copy, in both stages at once. With frames of 65
cycles or more every frame start takes a copy.

The settings then hold for all later blocks until the next change reaches
the unit. Until the first frame start after reset each unit uses the reset
values. A stop clears only the ingress's active state. The pilot and ML
histories, the held phase and the copy continue across a stop and restart.

11 Size
=======

The trial synthesis counts below decide ``ESTIMATE_POINTS``. Two points
give the count nearest the planned 50,000 cells (run record "Synthesis run:
size by ESTIMATE_POINTS").

======================  ========  ========  ========
Figure                  1 point   2 points  4 points
======================  ========  ========  ========
Cells                   41,029    50,879    70,447
Flops                   7,731     8,997     11,529
======================  ========  ========  ========

12 Reset
========

``rst_n`` is synchronous and active low. The registers behind the ports take
it from the pin: the input registers, the ring node and the register file.
All other registers take a copy of it delayed by one register (``rst_q``),
and every clock gate's enable includes the reset that its registers use. The
egress registers are cleared by either, so that no block in flight when reset
starts can leave after it.

STATUS bit 0 is set three cycles after the early frame start was presented.
No block presented before reset sets a STATUS bit after it.

Reset clears the ingress, every valid bit, the pilot trackers, the estimate
stores, the ML prefix sums and their history, the settings in use and the
registers. CONTROL resets with ``run`` set. The contents of the four memories
survive, so traffic can resume after a reset without a new pattern table.

The valid outputs are plain registers, so no path leads from an input port
to an output port. In the first reset cycle (R0) the ``e_`` and ``s_cfg_``
ports show the transfer launched in the cycle before. From R0 + 1 until
reset ends, ``e_valid`` and ``s_cfg_valid`` are low and the other ``e_`` and
``s_cfg_`` ports are undefined. This replaces the earlier rule that gated
both valid outputs with the pin in every reset cycle, which made the only
input-to-output paths of the block and the slowest path of the two-copy
level (run records S5 and Q4).

The ``e_valid`` register is cleared when the pin or ``rst_q`` is low. A
reset of one cycle therefore clears the egress too: in the cycle after it
the pin is high but ``rst_q`` is low, and no block presented before the
reset leaves on ``e_`` afterwards. The ring node's valid register is cleared
from the pin alone, so a ring header presented in the first cycle after
reset is forwarded with its packet. A block or ring word presented in the
first cycle after ``rst_n`` rises is accepted.

After its own reset the ring node drops every valid word up to the next
header, so the tail of a packet cut by the reset never leaves the copy. A
copy held in reset therefore stops the ring at itself, and an unused copy
is idled by clearing ``run``. A reset of this copy sets its STATUS bit 2,
which is cleared by writing 1, so that software can see that a reset of this
copy cut a table load.

13 Floorplan
============

13.1 Outline
------------

The outline was fixed at RTL freeze from the scan-swapped netlist of the
frozen RTL (section 15). The table below gives the sizes and their
derivation.

=============================  ===============  ==============================
Item                           Value            Derivation
=============================  ===============  ==============================
Standard cells                 50,875           synthesis, 8,997 flops
Cell area, flops as SDFHx1     7,783.2 µm²      0.3645 µm² a flop
Memories                       1,053.4 µm²      three 8.36 x 28.0, one
                                                8.36 x 42.0
Taps                           73.8 µm²         2,531 tap cells
Core at 52%                    17,085 µm²       155.088 x 110.160 µm
Die                            157.248 x        1.08 µm margin; aspect 1.400
                               112.320 µm
Utilization after the swap     52.15%           (cells + taps + memories) /
                                                core
=============================  ===============  ==============================

The settings copy added after the freeze raised the utilization of the
fixed outline to 52.77% (51,644 cells, 9,111 flops, run S4). With the
registered valid outputs synthesis mapped the arithmetic differently, and
it fell to 52.38% (51,098 cells, 9,113 flops, run S6). The floorplan check
holds the die to the frozen outline and the utilization to at most one
point above the target.

The die height is 13 times 8.64 µm, the least common multiple of the row
height (0.27 µm) and the M4 and M6 track pitches. Copies that abut north to
south therefore keep their side pins on the tracks of the copy above.

13.2 Macros and pins
--------------------

The memories stand in data-flow order from west to east, flush with the
north or south core edge, with their pins (all on the west edge of the
master, in M4) facing the logic that writes and reads them. The pattern table
sits at the north-west corner beside the ingress and the ring node. Buffers B
and C stand clear of the M7 bands, each under one pair of M9 straps.

The west and east buses share one band around mid-height, alternating M4 and
M6, each ``w_data`` bit at the same y as its ``e_data`` bit. The north and
south pins are on M5, each at the same x as its mate, and none lies in an M7
band.

13.3 Bands and power grid
-------------------------

Three vertical M7 bands, each a ninth of the die width, centred at a sixth,
a half and five sixths of the width, carry no M7 wire or via of the block.
The power grid has M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 µm,
M7 straps only between the bands, M8 straps at 5.4 µm and M9 straps at
21.6 µm. The M9 straps run the full height and are the supply pins, so they
continue from copy to copy. Over each memory, wide M5 and M7 pairs stand over
the middle of its M4 supply bars, joined by M6, because the analysis draws
the memory's current at the middle of its bars.

14 Clocking and test
====================

The block has one clock, ``clk``, and no crossing. The ring shares it. Clock
gates sit behind ``cpe_clock_gate``. Their test enable is ``w_scan_en``.
Full scan uses eight chains from ``n_scan_in[k]`` to ``s_scan_out[k]``,
inserted in the layout. In the RTL the scan outputs are driven low.

The clock tree is built from LVT buffers with the clock routed on M4 to M7,
to an insertion delay of at most 350 ps at SS and a skew of at most 80 ps
over every register and memory clock pin. The memories' clock pins are taken
off before the tree is built and hung on the register tree afterwards, so
that they are not balanced on a tree of their own.

15 RTL freeze
=============

The RTL was frozen with the outline of section 13 at commit ``f8c4d10``.
Later RTL changes need a reason from a report, a review or a failing test.
Two changes followed. Each keeps the outline, every port and the latency,
as the table below shows.

===========  =======================================  ======================
Commit       Change                                   Reason
===========  =======================================  ======================
``32ebe1a``  settings copy of section 10, 114 flops   design review DR-11
``93250e7``  registered ``e_valid`` and               run records S5 and Q4,
             ``s_cfg_valid``, ring resynchronisation  design review DR-14 to
             and STATUS bit 2 of section 12, 2 flops  DR-18
===========  =======================================  ======================

16 Releases
===========

Release 1.0, at commit ``1ab0c6c``, is the signed-off block. It left a
component of -128 on ``e_data`` unchanged.

Release 1.1 adds the east limit of section 9.2, because the demapper's
soft-decision tables are symmetric and read -128 as an overflow. Every other
output, the latency, the ring and the register map are the same in both
releases.

Release 1.1 is built as a functional ECO on the routed release 1.0 database.
The frozen RTL stays as it is, so that make rebuilds that database, and the
RTL of release 1.1 is the frozen RTL with one patch to ``cpe_egress``, which
make applies to a copy. In the patch and in the layout alike, the limit
drives only the D pin of each component's low bit in the egress data
register, and sets that bit when the sign bit is set and bits 6 to 1 are
clear. The layout adds three combinational cells per component for it. No
register is added, and no release 1.0 cell is moved, removed or resized, so
the ports, pins, outline, clock tree and scan chains stay as in release 1.0.

17 The 1.2 GHz grade
====================

A second DSP product runs its subcarriers about 6% faster and needs the
block at 1.2 GHz (period 0.8333 ns). Release 2.0 is that grade. It has the
function of release 1.1, the same 92 cycles of latency and four symbols a
cycle, and the same ports, pins, pin order, outline and M7 bands, so either
grade drops into the same column. Release 1.1 stays the 1.125 GHz part.

The table below gives what changes with the grade. Every other target of
the earlier releases holds for both.

==============================  =====================  =====================
Item                            1.125 GHz (1.1)        1.2 GHz (2.0)
==============================  =====================  =====================
Functional period               0.8888 ns              0.8333 ns
Uncertainty, OCV                25 / 8 ps, 5%          25 / 8 ps, 5%
Port budgets                    W 355, E 400, N and    the same picoseconds
                                S 320 ps
Memory power for IR drop        2.0 and 1.5 mW         2.14 and 1.6 mW
Utilization after scan swap     51.5% to 53.0%         at most 56%
Spare cells                     none                   about 1.5% of cells
==============================  =====================  =====================

Release 2.0 is a new base, synthesized and laid out at the new period from
the release 1.1 RTL. No RTL change was needed for timing. Its memories,
pins, bands and power grid are placed as in release 1.0.

The outline is kept, so utilization is an outcome of the faster netlist
and the spares. The floorplan check holds it to at most 56%, because a
netlist that needs more area than that buys timing that placement should
give, and it leaves less room for repair buffers.

The 2.0 base carries spare cells for later fixes in metal only. At least 30
groups stand in columns on both sides of each M7 band, so that every logic
cell lies within 20 µm of a group, and none lies under a band. A group
holds twelve LVT gates (two INVx1, INVx2, BUFx2, NAND2x1, NAND2x2, NOR2x1,
NOR2x2, AOI21x1, OAI21x1, AO22x1 and XOR2x1), four SLVT gates (INVx1,
INVx2, NAND2x1, NAND2x2) for timing fixes, one SDFHx1 scan flop and a tie
high and a tie low cell. The kit has no MUX2, so AO22 serves. Gate inputs
are tied, NAND2 inputs high and the others low, and outputs are open. The
spare flop has only its D tied. Its clock pin is on ``clk`` before the tree
is built and it is stitched into the nearest scan chain with its enable
from ``w_scan_en``, so a later fix rewires only D and Q, and the tree and
the chains stay as signed off. Every spare instance and net name begins
with ``spare_``.


18 Release 2.1: east-limit status
=================================

The demapper's gain control needs to know when the east limit of section
9.2 acts, because a component that the output rotator gives as -128 means
that the equalizer drives the estimator into saturation. Release 2.1 reports
it in STATUS bit 3 and identifies itself with ID 0xCE02. Release 2.1 is the
1.2 GHz part of section 17 with this change alone: latency, throughput,
ports, pins, outline and every other register are those of release 2.0.
Releases 1.0, 1.1 and 2.0 keep ID 0xCE01, and their STATUS bit 3 reads 0.

18.1 STATUS bit 3, east limit
-----------------------------

A *limited block* is a valid block that leaves the egress with at least one
of its eight components changed by the limit from -128 to -127. The bit
follows the rules below.

===================================  ==========================================
Event                                Bit 3
===================================  ==========================================
Limited block leaves on ``e_data``   set
Bubble                               unchanged
Valid block with no component at     unchanged
-128 from the output rotator
Valid block whose components are     unchanged (the limit did not act)
at -127 or above
Write of 1 to STATUS bit 3           cleared from the next cycle
Write of 0 to STATUS bit 3           unchanged
Set and clear take effect together   set (as for bits 0 to 2)
Reset                                cleared
===================================  ==========================================

Timing. Call c the cycle in which a limited block is presented on
``e_data`` with ``e_valid`` high. The status register is loaded at the same
clock edge as the egress register, so bit 3 is in effect from cycle c: a
register read whose data word is presented in cycle c or later returns bit
3 set, and one whose data word is presented in cycle c - 1 returns the
earlier value. The set path is one cycle long, from the output rotator's
result register to the status register.

A write whose data word is presented in cycle w clears the bit from cycle
w + 1. If a limited block is presented on ``e_data`` in cycle w + 1, the set
and the clear take effect at the same edge and the bit stays set.

Reset. The register file takes ``rst_n`` from the pin (section 12), so bit
3 is cleared at the end of R0. A limited block that is presented on
``e_data`` in R0 has set the bit at the start of R0, and the reset clears
it, so after reset bit 3 reads 0. In the first cycle after ``rst_n`` rises
the egress still holds bubbles (its own reset is ``rst_q``), so no block
sets the bit there.

18.2 ID
-------

ID reads 0xCE02 in release 2.1, so that software knows that STATUS bit 3
exists. Only bits 1 and 0 differ from 0xCE01.

18.3 Build
----------

Release 2.1 is made in metal only on the routed 2.0 database, from the
spare cells of section 17. No cell is added, removed, moved or resized, and
only M1 to M4 and the vias V1 to V3 may change; V4 and every layer above it
stay as in release 2.0. The detect taps the egress's own limit term (sign
set, bits 6 to 1 clear) and ANDs it with bit 0 clear, which is the exact
test for -128; the term alone is also true for -127. The status flop is a
spare flop, so the clock tree and the scan chains stay as signed off. The
RTL of release 2.1 is a patch on the release 1.1 copy, applied in a folder
of its own, so that 1.0, 1.1 and 2.0 stay buildable from the same commit.
The 1.125 GHz part (release 1.1) has no spares and does not get the bit.


19 Release 3.0: the 2.1 function on a low-power base
=====================================================

The second DSP product's thermal plan gives the Pelmo-CPE column at most
1.35 W at TT on the workload, against 1.47 W for release 2.1. Release 3.0 is
a new 1.2 GHz base with the function of release 2.1, ID 0xCE02 included, the
same ports, pins, pin order, outline, M7 bands and 92 cycles of latency, a
new set of spare cells as in section 17, and sign-off's power at TT on the
workload at most 65.0 mW. Nothing changes at the ports. The 2.1 metal change
is folded into the RTL, so STATUS bit 3 and the ID are synthesized.

19.1 Power target
-----------------

The figure is sign-off's power at TT on the default workload, over its whole
run of 2,663 cycles, with the memories' Liberty power and the stated figures
of section 17 added. The logic alone, by the project's power report, must
stay at or below 34.1 mW, so that 32 copies with the memories at their stated
figures draw at most 1.35 W.

19.2 Clock-gated banks
----------------------

Banks that load in few cycles go behind a ``cpe_clock_gate``, whose test
enable is ``w_scan_en`` (section 14). Every gate's enable includes the reset
of its registers where they have one. The table below lists the gated banks
by the kind of enable.

==============================  ==============================  ==================================
Kind of enable                  Banks                           Enable
==============================  ==============================  ==================================
The bank's 2.1 load             ML settings copies (N, the      the settings tag of a valid
                                four thresholds)                block, or reset
The bank's 2.1 load             ML estimate queue               an estimate to write
A new value                     symbol buffers' valid, frame    a register of the group would
                                start and settings lines,       take a value other than its
                                groups of four stages; ML       own, or reset
                                valid and keep lines, groups
                                of eight; ML half-length line;
                                pilot block valid line, groups
                                of eight; pilot read, scale
                                and add phases
Pilot cycles only               pilot event registers (index,   a pilot block (``event_*``), the
                                valid, both products); sum of   cycle after it (sums), the
                                four; pilot arctangent stages   pilot's result at stage c
                                                                (``write_line[c-1]``)
Write cycle of the entry        symbol buffers' tag and pilot   the entry's turn in the store
                                value store, one gate an entry
==============================  ==============================  ==================================

A gate of the first two kinds loads exactly when its bank loaded in release
2.1, and one of the third kind when the bank's value would change, so each of
these registers holds the release 2.1 value in every cycle.

The banks that load in pilot cycles only hold a value that release 2.1
overwrites in the other cycles. That value never reaches a port: the history
loads only with ``pilot_event``, and the arctangent's result is written to the
estimate store, or passed on to the interpolation, only with ``write_now``,
the cycle that carries the pilot's result. The arctangent's inputs therefore
change twice a pilot instead of every cycle.

19.3 Tag and pilot store
------------------------

Each symbol buffer of section 9 keeps the tags and pilot values of its
blocks in a store of SIDE_DELAY - 1 entries, written in turn, with one clock
gate an entry, in place of a shift register. The entry about to be written
is read into an output register at the same edge, so a value leaves
SIDE_DELAY cycles after it entered, as before. The write pointer is reset
with the buffer's ``rst_q``. In the first SIDE_DELAY cycles after reset the
store gives values from before the reset, which travel only with bubbles,
whose tags no port shows (the egress sends a bubble with ``e_fmt`` zero).

19.4 Unchanged
--------------

Latency, throughput, the ports and their timing, the register map (ID
0xCE02, STATUS bit 3 as in section 18), reset and scan are those of release
2.1. The RTL of release 3.0 is a set of patches on the release 2.1 copy,
applied in a folder of its own, that change ``rtl/`` only, so the release 2.1
testbench, model and cases run on it unchanged.
