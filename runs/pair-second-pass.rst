.. ============================================================================
.. pair-second-pass.rst  Pair runs with the settings copy and new grid
.. ============================================================================

==========================================
Runs Q3 and Q4: pelmo_pair, second pass
==========================================

1 Supply pins over the copies
=============================

Run Q2 read 2.24% of IR drop on VDD and 1.12% on VSS. The pair's M9 supply
pins were stubs at its edges, and the analysis fed each copy's 63.8 mW from
there along the copy's own M9 straps. The pair's M9 columns now run the
full die height over the copies' M9 pins, at the same x and width, and are
pins of the pair. The merged M9 metal is the same as before, so no DRC
marker changed. A sign-off of grid, IR, LVS and routing on Q2's layout with
this grid read 0.18% and 0.19%; Q4 reads 0.20% on VDD and 0.22% on VSS.

2 Port timing
=============

Q2 was repaired against the pair's constraints, which must count the port
budgets from the ``clk`` port: the sign-off command measures the mean
clock arrival at the registers but leaves hardened blocks out, and the pair
has no register of its own. Repair then gave every input the 200 to 300 ps
of hold cells that the copies' models ask for from there. Flat timing, with
both routed netlists and their parasitics, counts from the copies' real
registers and showed what those cells cost:

.. code-block:: text

   w1_sof (in)                        596.7
   hold1036/Y (HB4xp67_ASAP7_75t_R)   731.3
   hold1037/Y (HB4xp67_ASAP7_75t_R)   842.8
   hold1038/Y (HB3xp67_ASAP7_75t_R)   929.6
   u_cpe1/u_pattern.u_ram/addr_in[2] 1302.4
   -277.1   slack (VIOLATED)

The pair's layout now takes the port budgets from the copies' registers in
its repair (235 ps late and 205 ps early after the ``clk`` port at SS),
leaves port hold to flat timing, and leaves the reset-to-valid
feedthroughs out of setup repair, which would otherwise give up on every
other path. Q3 was stopped after its timing checks: its repair had shrunk
the feedthroughs' port buffers to HB1xp67, and ``rst_n`` to ``e1_valid``
missed by 104 ps at SS. Those buffers are now BUFx12f and kept, and the
reset buffer drives both copies without a repair buffer.

3 Q4
====

``signoff run signoff/pelmo_pair.toml -j 8`` on commit ``a0d0aed`` with the
block of run S5:

.. code-block:: text

   FAIL  slack   hold/func/SS: -0.13274 ns, n_cfg_data[11] to u_cpe0/n_cfg_data[11]; 162 of 188 endpoints
                 output_setup/func/SS: -0.038039 ns, u_cpe0/e_data[10] to e0_data[10]; 58 of 175 endpoints
                 hold/func/TT, hold/func/FF and hold/shift at each corner alike
   PASS  ir      drop 0.20% (VDD), 0.22% (VSS)

The flat check (``make pair-timing``) on the same layouts:

.. code-block:: text

   PASS  func  SS cfg   flat   248.1   191.9  model   235.7   195.8
   PASS  func  SS scan  flat   453.1   151.2  model   450.5   152.9
   FAIL  func  SS ports  flat   -33.9    67.5  model   -33.1   -87.8  flat setup slack negative

Flat, every port meets hold and every output its setup except the
reset-to-valid feedthroughs. Their path, 355 ps after the copies'
registers, crosses the pair's BUFx12f input buffer (25.7 ps), the copy's
own feedthrough (86.8 ps) and the pair's BUFx12f output buffer (24.1 ps),
and misses the 400 ps output budget by 33.9 ps. The two budgets leave
108.8 ps for the whole path, which the copy alone nearly fills.

==========================  ==========  ==========  ==========
Figure                      Q2          Q3          Q4
==========================  ==========  ==========  ==========
Hold from the models, SS    -116.5 ps   -136.2 ps   -132.7 ps
Setup from the models, SS   -40.7 ps    -104.2 ps   -38.0 ps
Flat port setup, SS         -277.1 ps   -104.6 ps   -33.9 ps
Flat port hold, SS          +91.8 ps    +62.6 ps    +67.5 ps
IR drop, VDD                2.24%       n/a         0.20%
Pair cells                  919         338         337
==========================  ==========  ==========  ==========

The hold misses from the models and the output setup misses of the copies'
data outputs come from the reference that the command must use at this
level, and are listed with ``tool:`` in ``signoff/pending``. The
feedthroughs' miss is the pair's own and stays open.

4 Mutants at the pair
=====================

Q4 also failed ``mutants`` (83.3% of the draw caught, at least 85%). The
pair's three runs never changed a setting while frames ran, left both
copies' high 64QAM thresholds at their reset value, never saturated a
rotator and never read an address outside the register map, so survivors
3 (a rotator's saturation), 28 and 96 (the settings copy's reset and clock
gate) and 31 (the decode of THRESH_64QAM_HIGH) went unseen. The workload
now writes settings mid-stream with those thresholds off their reset
values, scales copy 1's symbols up and gives copy 1 an early frame start,
and the ring run reads addresses 0x48 and 0x85. A run of ``lock``,
``design``, ``bench``, ``mutants`` and ``coverage`` on those runs
(``build/signoff/pair_test``, commit ``369f193``) passed, with three
survivors left:

.. code-block:: text

   survivor 12 (all): rtl/cpe_sincos.sv:47: bit 8 of '-falling' stuck at 0, in u_cpe1.u_rot_out
   survivor 13 (all): rtl/cpe_clock_gate.sv:12: scan_en stuck at 1 at pin SE of u_cpe1.u_pattern.u_read_gate.u_icg
   survivor 106 (control): rtl/cpe_pilot.sv:228: 'write_index[3:0] == 4'(entry)' stuck at 1, in u_cpe1.u_pilot.store_valid

These three have no better test yet. Survivor 106 likely needs an
off-grid pilot table like the block's ``grid`` run, and 12 a residual phase
in a range that the pair's channels don't reach; neither was tried against
the block's runs. Survivor 13 holds the pattern table's read clock gate
open. The read register then also loads after a table write or while the
memory is idle, but the ring node uses it only at the data words of a
table read, which that read has loaded; this is reasoned, not proved.
