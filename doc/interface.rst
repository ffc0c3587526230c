.. ============================================================================
.. interface.rst  Pelmo-CPE ports, ring packets and registers
.. ============================================================================

====================================
Pelmo-CPE interface specification
====================================

1 Ports
=======

Every port is synchronous to the rising edge of ``clk``. The table lists the
ports of ``pelmo_cpe`` by edge, with the delay that the neighbour uses
outside the block in the functional mode.

============  ================  =====  ======  ==================================
Edge          Port              Width  Budget  Function
============  ================  =====  ======  ==================================
West in       ``clk``           1      clock   core clock, 1.125 GHz
West in       ``rst_n``         1      355 ps  synchronous reset, active low
West in       ``w_scan_en``     1      355 ps  scan shift enable
West in       ``w_valid``       1      355 ps  symbol block valid
West in       ``w_sof``         1      355 ps  frame start
West in       ``w_data``        64     355 ps  four symbols, symbol k at bits
                                               16k+15:16k, I in the high byte
East out      ``e_valid``       1      400 ps  derotated block valid
East out      ``e_sof``         1      400 ps  frame start
East out      ``e_data``        64     400 ps  four derotated symbols, same
                                               packing as ``w_data``, each
                                               component -127 to 127
East out      ``e_fmt``         8      400 ps  tag of symbol k at bits 2k+1:2k:
                                               0 QPSK, 1 16QAM, 2 64QAM, 3 pilot
North in      ``n_cfg_valid``   1      320 ps  ring word valid
North in      ``n_cfg_sop``     1      320 ps  first word of a packet
North in      ``n_cfg_eop``     1      320 ps  last word of a packet
North in      ``n_cfg_data``    16     320 ps  ring word
North in      ``n_scan_in``     8      320 ps  scan chain inputs
South out     ``s_cfg_valid``   1      320 ps  ring word valid
South out     ``s_cfg_sop``     1      320 ps  first word of a packet
South out     ``s_cfg_eop``     1      320 ps  last word of a packet
South out     ``s_cfg_data``    16     320 ps  ring word
South out     ``s_scan_out``    8      320 ps  scan chain outputs
============  ================  =====  ======  ==================================

Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives
5 fF. In the scan shift mode (100 MHz) every port has half of the period
outside the block. Every north pin lies at the same x as its south mate, and
every west bus bit at the same y as its east mate, so that copies abut.

2 Symbol stream
===============

A block is presented in a cycle with ``w_valid`` high and is accepted as
described in section 5 of the specification. ``w_valid`` may be low in at
most one of any eight consecutive cycles while traffic runs. There is no
backpressure. The block leaves on the ``e_`` ports exactly 92 cycles after it
was presented. A cycle that carried no accepted block leaves as a bubble, with
every ``e_`` port low.

Every component of ``e_data`` lies in -127 to 127 (specification, section
9.2). A component that release 1.0 presents as -128 leaves as -127 in release
1.1, and no other value changes. A bubble still leaves with ``e_data`` zero.

3 Configuration ring
====================

3.1 Words and forwarding
------------------------

The ring carries 16-bit words, each with ``valid`` and, for the first and last
word of a packet, ``sop`` and ``eop``. Every word presented on ``n_cfg_`` in
cycle c leaves on ``s_cfg_`` in cycle c + 1, through exactly one register,
changed only where this section says. Words outside a packet pass unchanged.
A word with ``sop`` starts a new packet even inside another one.

After a reset of the copy, valid words presented before the next word with
``sop`` are dropped: they leave with ``s_cfg_valid`` low. The tail of a
packet cut by the reset therefore never reaches the copy below without its
header.

3.2 Header
----------

The first word of a packet is its header.

======  ===========  ======================================================
Bits    Field        Meaning
======  ===========  ======================================================
15:11   hops         copies still to pass before the target
10      broadcast    the packet is for every copy
9       answered     a copy has acted on the packet
8       error        the target refused the packet
7:6     operation    0 register read, 1 register write,
                     2 table read, 3 table write
5:0     unused       passed unchanged
======  ===========  ======================================================

A copy acts on a unicast packet that arrives with hops 0 and answered clear,
sets answered and forwards the header with hops 31, also when it refuses the
packet. It forwards every other
unanswered unicast packet with hops decremented by one. The count wraps, so no
later copy in a column of 32 acts again, and a packet sent to a copy beyond a
shorter column returns unanswered. An answered packet passes unchanged.

A broadcast packet passes with its header unchanged. A broadcast write is
applied by every copy. A broadcast read (register or table), or a broadcast
table write while a copy is running, leaves that copy with the error bit set
and its data words unchanged. A broadcast packet that arrives answered is
neither applied nor changed.

3.3 Packets
-----------

The packets and the words that follow the header are listed below.

===============  ==============================================================
Operation        Words after the header
===============  ==============================================================
Register read    address (bits 7:0), data (replaced by the register's value)
Register write   address (bits 7:0), data
Table read       address (bits 7:0), pad, pad, data bits 31:16, data bits 15:0
                 (the two data words are replaced by the table word)
Table write      address (bits 7:0), then pairs of data bits 31:16 and 15:0;
                 each pair writes one word, and the address increments by one
                 (wrapping at 256) after each pair
All              bits 15:8 of the address word are ignored
===============  ==============================================================

The two pad words of a table read cover the table's registered read. A packet
that ends before a data word performs nothing for that word, and a table
write applies a pair only when both of its words arrived. Words beyond those
listed pass unchanged. Only valid words belong to a packet: an invalid word
inside a packet passes unchanged, and its ``sop`` and ``eop`` are ignored. A register read of an address that is not in the map
returns 0, and a write there is ignored.

3.4 Table access and running
----------------------------

The datapath reads the pattern table in every cycle while ``run`` is 1.
A table read or write that arrives at its target while ``run`` is 1 is
refused: the header leaves with answered and error set, a write changes
nothing and a read leaves its data words unchanged. ``run`` can change only
through a register write, which is a packet of its own, so the decision
taken at the header holds for the whole packet.

4 Registers
===========

All registers are 16 bits wide. Bits not listed read as 0 and are ignored on
a write.

=======  =================  ======  =======  ===================================
Address  Name               Access  Reset    Fields
=======  =================  ======  =======  ===================================
0x00     ID                 R       0xCE01   identification (0xCE02 in
                                             releases 2.1 and 3.0)
0x01     CONTROL            RW      0x0001   bit 0 ``run``
0x02     FRAME_BLOCKS       RW      0x00FF   bits 7:0, frame length in blocks
                                             minus one
0x03     N1                 RW      0x0008   bits 4:0, ML1 window half-length
0x04     N2                 RW      0x0008   bits 4:0, ML2 window half-length
0x05     THRESH_16QAM       RW      0x0040   bits 7:0, 16QAM level threshold
0x06     THRESH_64QAM_LOW   RW      0x0020   bits 7:0, 64QAM first threshold
0x07     THRESH_64QAM_MID   RW      0x0040   bits 7:0, 64QAM second threshold
0x08     THRESH_64QAM_HIGH  RW      0x0060   bits 7:0, 64QAM third threshold
0x09     STATUS             RW1C    0x0004   bit 0 early frame start,
                                             bit 1 pilot grid error,
                                             bit 2 reset of this copy
                                             since last cleared,
                                             bit 3 east limit (releases 2.1
                                             and 3.0; reads 0 in earlier
                                             releases)
=======  =================  ======  =======  ===================================

The ML stages clamp N to 4 to 16. A register read returns the value in effect
in the cycle in which the data word is presented. A write takes effect from
the next cycle.

STATUS bit 3 (releases 2.1 and 3.0) is set when a valid block leaves on ``e_data``
with at least one component that the east limit changed from -128 to -127
(specification, section 9.2). It is in effect from the cycle in which that
block is presented on ``e_data``: a read whose data word is presented in that
cycle or later returns it set. Bubbles, blocks with no component at -128 and
blocks whose components are at -127 leave it unchanged. Reset clears it.
The specification, section 18, gives the full rules.

STATUS bits are cleared by writing 1. A write whose data word is presented
in cycle w clears each bit written as 1 from cycle w + 1, unless a set of
that bit takes effect in cycle w + 1, in which case it stays set. Every set
that took effect after the data word of the read that found the bit set, up
to and including cycle w, is cleared with the bit and does not show at the
next read; for bit 3, that is a limited block presented on ``e_data`` in
those cycles.

Release 3.0 changes nothing that this document describes. Its ports,
timing budgets, ring packets, registers, reset and scan are those of release
2.1; only the clock gating inside the block is new (specification, section
19).

5 Shared resources and ordering
===============================

The cases in which two requests meet on one resource, and their outcome, are
listed below.

======================================  =======================================
Case                                    Outcome
======================================  =======================================
Ring table access while ``run`` is 1    refused, as in section 3.4
Ring write of FRAME_BLOCKS near a       the frame that starts takes the new
frame start                             length if the data word came at
                                        least one cycle before the frame
                                        start (specification, section 10)
Ring write of N1, N2 or a threshold     a frame start that takes a copy
near a frame start                      sees the write if its data word came
                                        no later than the frame start's own
                                        cycle
Ring write of N1, N2 or a threshold     both ML stages switch together at
while frames start less than 65         the first later frame start that
cycles apart                            takes a copy
STATUS set that takes effect in the     the bit stays set; a set that took
cycle after the data word of a          effect in the data word's cycle or
write-one-to-clear                      earlier is cleared (section 4)
Reset of a copy during a table write    the words written before the reset
to it                                   stay written, the rest of the packet
                                        is dropped, ``run`` is set again and
                                        STATUS bit 2 is set
Reset of a copy during a packet to a    the copy forwards none of the
copy below                              packet's later words; the copy below
                                        abandons the packet at the next
                                        header; only the reset copy's STATUS
                                        bit 2 is set
Write of CONTROL clearing ``run``       blocks presented from the next cycle
while blocks are in flight              on are bubbles; blocks already
                                        accepted leave normally
Write of CONTROL clearing ``run``       the stop takes effect in the next
while the west input is idle            cycle, without a block or frame
                                        start, and table accesses from then
                                        on are accepted
Write of CONTROL setting ``run``        the stream starts at the next frame
                                        start presented from the next cycle
Pattern table read by the datapath      blocks presented while ``run`` is 1
after ``run`` clears                    finish their table read within two
                                        cycles, before any ring table access
                                        can reach the table
======================================  =======================================

6 Reset
=======

``rst_n`` is sampled at every rising edge of ``clk``. Call R0 the first
cycle in which it is low. No block and no ring word presented while it is
low is accepted. The ``e_`` and ``s_cfg_`` ports are registers, so in R0
they show the transfer launched in the cycle before, as in any other cycle.
From R0 + 1 until ``rst_n`` rises, ``e_valid`` and ``s_cfg_valid`` are low
and the other ``e_`` and ``s_cfg_`` ports are undefined. Reset clears the
registers to the values above, with ``run`` and STATUS bit 2 set, and
empties the pipeline, which then presents bubbles for 92 cycles. In the
first cycle after ``rst_n`` rises every ``e_`` port is low, as for a bubble.
A block or ring word presented in that cycle is accepted, so a frame start
there starts the stream and a ring header there is acted on. The pattern
table and the three symbol buffers keep their contents, so the table need
not be written again.

A copy in reset drops every ring word, so it stops the ring at itself and
no answer from the copies above it returns. An unused copy is idled by
clearing ``run``, never by holding its reset.

The ring register loads every field in every cycle, so ``s_cfg_sop``,
``s_cfg_eop`` and ``s_cfg_data`` follow the inputs one cycle later also when
``n_cfg_valid`` is low. Only valid words of a packet are changed.
