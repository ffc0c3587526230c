.. ============================================================================
.. pair-registered-outputs.rst  Two-copy level with registered outputs
.. ============================================================================

=====================================================
Run Q5: pelmo_pair with registered outputs
=====================================================

1 Layout
========

The pair was rebuilt (``make pair-layout``) from the views of run S6. With
no path from an input to an output in either copy, its flow no longer keeps
strong buffers on ``rst_n`` and the valid outputs, nor leaves them out of
repair. Its 337 port and clock cells were placed and routed in half a
minute, and the flow's timer read +84.2 ps of setup and +79.1 ps of hold at
the end.

2 Sign-off
==========

``signoff run signoff/pelmo_pair.toml -j 8`` gave ``SIGNOFF OPEN`` with 26
checks passed. Only the slack, DRC and record items are open, each under its
row in ``signoff/pending``:

.. code-block:: text

   OPEN  slack  29 of 36 items passed
         fail output_setup/func/SS: -0.043527 ns, u_cpe1/e_data[11] to e1_data[11]
         fail hold/func/SS: -0.16576 ns, rst_n to u_cpe1/rst_n; 161 of 188 endpoints miss
   OPEN  drc    3 of 4 items passed
         fail rule/M4.W.3: 97 of 'M4 vertical width may not be an even integer multiple ...'
   OPEN  record 0 of 1 items passed
   SIGNOFF OPEN pelmo_pair (not signed off): 26 passed; open: drc, slack, record

The slack misses have one cause, which the pending rows give as a fault of
the command: with every register inside the copies' models, it counts the
port budgets from the ``clk`` port instead of the registers' mean clock
arrival. The ring from copy 0 into copy 1 meets setup from the models by
+211.1 ps at SS (``u_cpe0/s_cfg_data[12]`` to ``u_cpe1/n_cfg_data[12]``).
IR drop is 0.20% on VDD and 0.21% on VSS against the level's 0.5% share.

3 Flat timing
=============

``make pair-timing`` times both routed netlists flat and the two models,
and counts the ports from the copies' registers. It passed in every mode and
corner. The table below gives the functional mode's figures in ps, setup
then hold.

======  ===================  ===================  ===================
Corner  Ports, flat          Ring, flat           Ring, models
======  ===================  ===================  ===================
SS      +68.1, +54.0         +223.2, +184.2       +211.1, +188.4
TT      +198.7, +36.1        +431.6, +122.8       +424.2, +125.7
FF      +267.6, +23.3        +541.3, +85.6        +536.0, +87.9
======  ===================  ===================  ===================

The shift mode gives the same hold figures. The check's twelve sessions now
run six at a time, which took it from 25.5 to 4.5 minutes; a session killed
in mid-run made it fail.

The table below compares Q5 with Q4.

=================================  ==================  ==================
Figure                             Q4                  Q5
=================================  ==================  ==================
Ports flat at SS, setup            -33.9 ps            +68.1 ps
Ports flat at SS, hold             +67.5 ps            +54.0 ps
Output setup from the models, SS   -38.0 ps            -43.5 ps (tool)
Input hold from the models, SS     -132.7 ps           -165.8 ps (tool)
IR drop, VDD and VSS               0.20%, 0.22%        0.20%, 0.21%
Own check ``pair_timing``          fails               passes
=================================  ==================  ==================

The flat port setup miss of Q4 was the reset-to-valid feedthrough. Without
it, the ports' worst setup is a copy's output register through the pair's
port buffer. The hold from the models is 33 ps worse on ``rst_n``, which now
reaches the copies through ordinary repair buffers instead of a kept
BUFx12f; flat, every port still meets hold with +54.0 ps at SS.

4 Mutants and pads
==================

The pair's mutant draw kept its three survivors of Q4, survivor 106 now
numbered 105 (``write_index[3:0] == 4'(entry)`` stuck at 1 in copy 1's
pilot store). Their treatment is in the run record "Surviving mutants".
``make pair-pads`` found every one of the 97 M4.W.3 markers on the edge of
one of the 442 memory landing pads, all on a memory's supply bar.
