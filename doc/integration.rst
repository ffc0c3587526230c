.. ============================================================================
.. integration.rst  Integration notes for the chip team
.. ============================================================================

=============================
Pelmo-CPE integration notes
=============================

1 Hand-off views
================

``make views`` writes the views below into ``build/pelmo_cpe/views`` from the
routed block. The Liberty models are written one corner per session, from
constraints without the driving cells, so that each corner's arcs carry only
that corner's delays.

===========================  ==================================================
File                         Content
===========================  ==================================================
``pelmo_cpe.gds``            layout, memories as empty cells of the kit's names
``pelmo_cpe.lef``            abstract, obstruction cut away over the M7 bands
``pelmo_cpe_ss.lib``         timing model at SS, 0.63 V, 100 C
``pelmo_cpe_tt.lib``         timing model at TT
``pelmo_cpe_ff.lib``         timing model at FF
``pelmo_cpe.v``              routed netlist
``pelmo_cpe_ss.spef`` ...    parasitics, one file per corner
``pelmo_cpe.func.sdc``       constraints of the functional mode
``pelmo_cpe.shift.sdc``      constraints of the scan shift mode
===========================  ==================================================

2 Placement in the column
=========================

The macro is placed unflipped (R0) in every copy. Copies abut north to
south, and each copy's south pins meet the north pins of the copy below at
the same x. The west symbol bus enters at the same y at which the east bus
leaves, so the equalizer and demapper buses cross each copy straight. The
supply pins are the M9 straps, which run the full height of the die at a
pitch of 21.6 um, so they continue from copy to copy.

The block uses no M7 wire or via inside three vertical bands, each a ninth of
the die width wide and centred at a sixth, a half and five sixths of the
width. Chip buses may cross the column there on M7. M8 and M9 carry only the
block's supplies.

3 Clock and reset
=================

``clk`` enters on the west edge. The block's clock tree is built to an
insertion delay of at most 350 ps at SS (230.6 ps in run S5), so the chip
balances its spine to the ``clk`` pin of each copy and the Liberty models
give each port's timing against that pin. Each model's arcs include the
copy's own insertion. The port budgets count from the mean clock arrival at
the copy's registers, so a level that times the copies from their models
and has no register of its own must count them from that arrival too
(about 235 ps after a two-copy level's ``clk`` port at SS, late), not from
its ``clk`` port.

``rst_n`` is synchronous. The chip drives it from a register clocked by
``clk``, with the same 355 ps budget as the west symbol inputs. Every output
of a copy is a register, so no path runs from an input port to an output
port. In the first reset cycle the outputs still show the transfer launched
in the cycle before; from the second they are low until reset ends. A
transfer in the first cycle after reset is accepted.

A copy in reset drops every ring word, so it stops the ring at itself, and
after reset it drops ring words until the next header. An unused copy must
be idled by clearing its ``run`` bit, never by holding its reset. STATUS bit
2 is set by reset and cleared by writing 1, so software can check after a
table load that no reset cut it.

4 Configuration ring
====================

The ring needs no strap pins. A packet for copy k (counted from the top of
the column, copy 0 first) is sent with a hop count of k. Each copy adds one
cycle, so a column of 32 copies returns a packet 32 cycles after it entered.
The pattern table of a copy can be written or read only while its ``run``
bit is clear.

5 Scan
======

Eight chains run from ``n_scan_in[k]`` to ``s_scan_out[k]`` and continue
through the column like the ring. Each chain of a copy holds 1,138 or 1,139
scan flops (run S5). Their QN-only flops invert at each stage, so a chain of odd
length inverts its data. ``w_scan_en`` is high during shift and opens every
clock gate.
