.. ============================================================================
.. second-review.rst  Bench runs for the second review's cases
.. ============================================================================

=========================================
Run I1: bench cases of the second review
=========================================

1 Cases and runs
================

A second reading of the plan gave three cases (design review, DR-11 to
DR-13). Each got a directed bench run, and each run was made on the RTL as
it stood (commit ``78ee17a``) with vectors from the reference model of the
settled specification. The bench was built with Verilator from the design
description's file list, as sign-off builds it.

======  =====================  ============================================
Case    Run                    Result on the RTL of ``78ee17a``
======  =====================  ============================================
DR-11   ``settings`` (new)     fails, 706 cycles of ``e_data`` differ
DR-12   ``runstop`` (longer)   passes
DR-13   ``reset``              passes; fails with the egress cleared from
                               the pin alone
======  =====================  ============================================

2 DR-11: settings within a frame
================================

Each ML stage read N, the thresholds and its window from the registers when
the frame start reached it, ML1 in cycle 41 and ML2 in cycle 66. The
``settings`` run writes N2 and THRESH_16QAM 50 and 54 cycles after a frame
start, and the earlier RTL switched ML2 within the frame that was running:

.. code-block:: text

   MISMATCH cycle 387 e_data got 0xc334d523092b0af expected 0xe3350502e92aeb0
   SUMMARY e_data 706 mismatching cycles, first at cycle 387
   BENCH FAIL

The fix copies the ML settings at a frame start and tags that frame's first
block, and both stages switch when the tag reaches them. No new copy is
taken until the tag has reached ML2, 65 cycles after the frame start, so
that frames of eight blocks keep one copy in flight (specification,
section 10). The run places frame starts 64 and 65 cycles after a copy (the
first takes none, the second takes one) and writes on the copy's sampling
cycle and the cycle after it. With the copy, all twelve block runs and the
three pair runs pass.

3 DR-12 and DR-13
=================

The ``runstop`` run now ends with the west input idle: a CONTROL write
clears ``run``, a table read and a table write are answered without the
error bit, and the stream restarts. It passed on the earlier RTL, whose stop
takes effect in the next cycle.

The ``reset`` run already holds a one-cycle reset with a full pipeline. To
see that it covers DR-13, the egress's clear was reduced to the pin alone in
a scratch copy of the RTL, and the run failed with the old block one cycle
after the reset:

.. code-block:: text

   MISMATCH cycle 1160 e_valid got 0x1 expected 0x0
   BENCH FAIL

The design was left as it was for both.
