.. ============================================================================
.. reset-review.rst  Bench runs for the reset change and its review
.. ============================================================================

==================================================
Run J1: registered valid outputs and reset cases
==================================================

1 Cases and runs
================

The reset-to-valid paths were removed by making ``e_valid`` and
``s_cfg_valid`` plain registers (commit ``93250e7``), and the review of that
change gave five cases (design review, DR-14 to DR-18). Their vectors come
from the reference model of the changed specification. The ``ring`` run
gained a reset section and the ``reset`` and ``pair_reset`` runs judge the
first reset cycle as a normal one. Each run was made on the RTL before the
change (commit ``55b5913``) and after it, with the bench built by
Verilator from the design description's file list, as sign-off builds it.

======  ==============  ================================  ====================
Case    Run             RTL of ``55b5913``                RTL of ``93250e7``
======  ==============  ================================  ====================
DR-14   ``ring``        passes (write and read from A0)   passes
DR-15   ``ring``,       fails, the cut packet's tail      passes
        ``pair_reset``  leaves with ``s_cfg_valid``
DR-16   ``ring``        passes (no word presented in      passes
                        reset leaves)
DR-17   ``ring``,       fails, STATUS reads 0x0000        passes
        ``pair_reset``  where bit 2 is expected
DR-18   ``reset``,      fails, ``e_valid`` low in the     passes
        ``ring``,       first reset cycle
        ``pair_reset``
======  ==============  ================================  ====================

2 Results on the earlier RTL
============================

The ``ring`` run failed on 21 cycles of ``s_cfg_valid`` and 3 of
``s_cfg_data``. Cycles 193 and 1522 are STATUS reads after a reset (DR-17),
1541 to 1543 the words after a six-cycle reset whose header fell inside it
(DR-15), and 1560 onwards the tail of the forwarded table write cut at
cycle 1558 (DR-15), where the first reset cycle itself (DR-18) also
differs:

.. code-block:: text

   MISMATCH cycle 193 s_cfg_data got 0x0 expected 0x4
   MISMATCH cycle 1541 s_cfg_valid got 0x1 expected 0x0
   MISMATCH cycle 1558 s_cfg_valid got 0x0 expected 0x1
   MISMATCH cycle 1560 s_cfg_valid got 0x1 expected 0x0
   SUMMARY 24 field mismatches, 0 port rule errors, 0 vector errors, 0 latency errors, 0 other errors
   BENCH FAIL

The ``reset`` run failed in the first cycle of each of its three resets,
where the earlier RTL gated ``e_valid`` low with the pin, and
``pair_reset`` failed on both copies' valid outputs in the first reset
cycle and on the tail of the cut table write:

.. code-block:: text

   SUMMARY e0_valid 2 mismatching cycles, first at cycle 996
   SUMMARY s_cfg_valid 8 mismatching cycles, first at cycle 1565
   SUMMARY 13 field mismatches, 4 port rule errors, 0 vector errors, 7 latency errors, 0 other errors

3 Results after the change
==========================

``signoff run --only lock,design,bench`` passed both levels on the RTL of
``93250e7``: the twelve block runs with a latency of 92 cycles and 4
symbols a cycle, and the three pair runs with a ring latency of 2 cycles.
DR-14 and DR-16 passed on the earlier RTL too, so their runs guard the
change rather than show a fault. The four-state and scan shift runs were
not part of J1; they run on the routed block of S6.
