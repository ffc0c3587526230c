.. ============================================================================
.. release-1.0.rst  Release run of Pelmo-CPE 1.0
.. ============================================================================

=================================
Run R1: release 1.0
=================================

1 Run
=====

Release 1.0 is commit ``1ab0c6c``. Run R1 cloned it into an
empty folder and ran ``make release RELEASE_RUN=R1`` there, with a clean
environment and an empty HOME. The target ran ``make ci``, ``make signoff``,
``make handoff`` and ``make handoff-checks`` in one piece, and every step
passed:

.. code-block:: text

   === make ci
   === make signoff
   SIGNOFF PASS pelmo_cpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pelmo_pair (not signed off): 25 passed; open: drc, slack, record; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   === make handoff RUN_NAME=R1
   build/handoff/pelmo_cpe: 12 views, commit 1ab0c6c57244, run R1
   === make handoff-checks RUN_NAME=R1
   check_pair_timing: ring setup and hold met flat and from the models, port budgets met flat, every mode and corner
   RELEASE EXIT 0 after 5878 s

It took 98 minutes. The lock check found nothing to compare in the clone
and was not applicable there; it passes in the working checkout. The same
commit passed CI (``.ci/run``) in a second clean clone
with an empty HOME in 631 s.

2 Results
=========

``pelmo_cpe`` signed off with ``--record``, and the figures it wrote to
``runs/signoff.csv`` equal those of S6 to the last digit, so the clone's
file was unchanged and the package's manifest shows no local change.
``pelmo_pair`` gave ``SIGNOFF OPEN``: its open items are the rows of
``signoff/pending`` that name a fault of the command (``tool:``) and its
record, with the figures of Q5. The table below lists the main figures of
the run.

================================  =========================================
Figure                            R1
================================  =========================================
Block setup at SS, hold at FF     +14.3 ps, +5.5 ps
Block cells, utilization          51,098, 52.38%
Block IR drop                     0.84% (5.87 mV)
Block mutants, coverage           90.0% and 100%, 99.8% and 99.2%
Insertion and skew at SS          245.1 ps, 29.2 ps
SLVT share                        11.1%
Views against the routed block    587 figures within 0.56% at every corner,
                                  0 input-to-output arcs, 199 LEF pins equal
Pin mates                         93 pairs, offset 0
Scan shift, four-state            8 chains pass, 3 cases pass
Power at SS, TT, FF               35.53, 41.89, 52.31 mW (estimates)
Pair slack from the models        -43.5 ps setup at SS, -165.8 ps hold at
                                  SS (``tool:``)
Pair flat timing                  ports +68.1 ps setup, +54.0 ps hold at SS;
                                  ring +211.1 ps setup at SS, +78.8 ps hold
                                  at FF from the package's models
Pair IR drop                      0.20% and 0.21%
Pair mutants                      96.7% and 100%, survivor 13 (proved, U5)
Pair DRC                          97 markers of M4.W.3, every one on a
                                  memory landing pad (``make pair-pads``)
================================  =========================================

Every own check of ``make signoff`` passed: floorplan and pin mates, clock
tree, SLVT, bands, views, scan shift, four-state, the power report, the
pair's flat timing and its pad check. The package of 12 files was built
with its manifest, and the hand-off checks on it passed.

3 Not signed off
================

The design is not signed off at every level. ``pelmo_pair`` stays open on
three items, each in ``signoff/pending``: its port slack, which the command
counts from the ``clk`` port because the pair's registers all lie inside
hardened blocks; DRC M4.W.3 on the memories' landing pads, which the
command draws without the memories' pins at this level; and its record.
Block mutant 23 survives, neither killed nor proved (run record "Runs U1 to U3:
surviving mutants, tests and proofs").
