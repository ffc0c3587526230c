.. ============================================================================
.. signoff-registered-outputs.rst  Sign-off of the block with registered outputs
.. ============================================================================

======================================================
Run S6: sign-off with registered valid outputs
======================================================

1 Layout
========

The block was rebuilt from synthesis on the RTL of commit ``93250e7``
(registered ``e_valid`` and ``s_cfg_valid``, ring resynchronisation and
STATUS bit 2, run record "Run J1") with ``make backend`` at eight threads,
and signed off with ``signoff run signoff/pelmo_cpe.toml --record -j 8``.
The locked limits now hold the frozen outline as a goal on
``die_area_um2``, which the ``goals`` check passed at 17,662 um2.

Synthesis gave 51,098 cells and 9,113 registers against 51,644 and 9,111
in S5. The two new flops are the ring's resynchronisation flag and STATUS
bit 2. The rest of the change is a different mapping of the arithmetic
(8,136.3 against 8,241.1 um2 of cells), so the utilization after the scan
swap fell from 52.77% to 52.38%. The flow's timer read +5.9 ps of setup and
+10.5 ps of hold after routing, and the ECO stage ended after one round
with nothing to repair.

2 Sign-off
==========

.. code-block:: text

   PASS  slack        ... setup/func/SS 0.01431 ns, u_rot_out.digits_i[2][6]$_DFF_P_/QN
                          to u_rot_out.g_symbol[2].product_ic[16]$_DFF_P_/D
                          hold/func/FF 0.00545 ns, n_cfg_data[15] to u_ring.out_data[15]$_DFF_P_/D
   PASS  goals        7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pelmo_cpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is inside the output rotator, as in S5. The worst hold
path is the ring's input port to its forwarding register, which has no
logic between them. The slowest output is now a register:
``u_egress.data_q[6]`` to ``e_data[6]`` with +269.5 ps of setup at SS. In
S5 it was the reset-to-valid feedthrough, ``rst_n`` to ``e_valid``, with
+21.9 ps (sign-off's slack check repeated on the layout of ``55b5913``,
which gave S5's +13.3 ps and +8.6 ps again). The removed feedthrough
therefore gives the east and south outputs 248 ps more room at SS, and
no port path of the block now limits a level above it.

The table below compares S6 with S5.

==============================  ============  ============
Figure                          S5            S6
==============================  ============  ============
Setup slack at SS               +13.3 ps      +14.3 ps
Hold slack at FF                +8.6 ps       +5.5 ps
Worst output setup at SS        +21.9 ps      +269.5 ps
Cells (synthesis)               51,644        51,098
Cell area                       8,241.1 um2   8,136.3 um2
Utilization after scan swap     52.77%        52.38%
Power at TT, workload           63.84 mW      63.39 mW
IR drop                         0.84%         0.84%
Mutants, all and control        90.0%, 100%   90.0%, 100%
Coverage, lines and branches    99.8%, 99.2%  99.8%, 99.2%
==============================  ============  ============

Hold at FF fell by 3.1 ps, on the input path of the ring, whose port
register has no logic before it. It stays positive in both modes.

The mutant draw left the survivors of S5 under the same numbers: 13 (the
settings copy's clock gate enable without reset), 21 (``seen_pilot`` stuck
at 1) and 23 (bit 8 of an ML2 arctangent operand). Their treatment is in
the run record "Surviving mutants".

3 Own checks
============

The project's checks pass on the S6 layout.

==========================  ==========================================
Check                       Result
==========================  ==========================================
Floorplan and pin mates     52.38% after the scan swap, 93 pairs
Clock tree                  insertion 245.1 ps, skew 29.2 ps at SS
SLVT share                  11.1% of 54,936 cells
M7 bands                    free
Views                       587 figures within 0.56% at every corner,
                            0 input-to-output arcs, 199 LEF pins equal
Scan shift                  8 chains of 1,139 or 1,140 flops
Four-state                  3 cases pass
==========================  ==========================================

The four-state run first failed on this RTL: its bench still expected both
valid outputs low in the first reset cycle and STATUS at 0x0000 after
reset. Its rules were changed to the specification of DR-18 and DR-17, and
it passed.
