.. ============================================================================
.. release-1.1.rst  Release run of Pelmo-CPE 1.1
.. ============================================================================

=================================
Run R3: release 1.1
=================================

1 Run
=====

Release 1.1 is commit ``0e0759b``. Run R3 cloned it into an empty folder
and ran ``make release RELEASE_RUN=R3`` there, with a clean environment and
an empty HOME. The target ran ``make ci``, ``make signoff``, ``make
eco-handoff`` and ``make eco-handoff-checks`` in one piece. ``make signoff``
rebuilt release 1.0 from synthesis to its routed database, ran the ECO
stage on it, laid out the 1.1 pair over the ECO block, signed off both
levels and ran every own check on the ECO layout and the pair.

.. code-block:: text

   === make ci
   === make signoff
   SIGNOFF PASS pelmo_cpe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pelmo_pair_eco (not signed off): 25 passed; open: drc, slack, record; not applicable: lock, frozen, antenna, rebuilt, goals, faults
   check_pair_timing: ring setup and hold met flat and from the models, port budgets met flat, every mode and corner
   PASS  every M4.W.3 marker is an edge of a memory's landing pad
   === make eco-handoff RUN_NAME=R3
   build/handoff/pelmo_cpe_eco: 12 views, commit 0e0759b722a0, run R3
   === make eco-handoff-checks RUN_NAME=R3
   check_handoff_sdc: port slacks of every mode and corner within 1.0 ps of sign-off's
   PIN MATE CHECK PASSED (93 pairs)
   SIGNOFF PARTIAL pelmo_cpe_package (not signed off): 4 passed; not run: ...

It took 113 minutes, and no step failed.

The lock check found nothing to compare in the clone and was not
applicable there; it passes in the working checkout (E1). The same commit
passed CI (``.ci/run``) in a second clean clone in 836 s, while R3 ran
beside it.

2 Results
=========

The ECO block signed off with ``--record``, and the figures it wrote to
``runs/signoff.csv`` equal those of E1, so the clone's file was unchanged
and the package's manifest shows no local change.
The table below lists the main figures of the run. Every one equals the
figure of E1, F1, Q6 or H2.

================================  =========================================
Figure                            R3
================================  =========================================
Block setup at SS, hold at FF     +14.3 ps, +5.4 ps
ECO cells                         24 added, 0 moved, removed or resized,
                                  88 nets routed again
Block IR drop                     0.84% (5.87 mV)
Block mutants, coverage           90.0% and 100%, 99.8% and 99.2%
Insertion and skew at SS          245.1 ps, 29.2 ps
SLVT share                        11.1%
Views against the routed block    587 figures within 0.56% at every corner,
                                  0 input-to-output arcs, 199 LEF pins equal
Pin mates                         93 pairs, offset 0
Scan shift, four-state            8 chains pass, 3 cases pass
Power at SS, TT, FF               35.54, 41.91, 52.33 mW (estimates)
Pair slack from the models        -45.1 ps setup at SS, -165.7 ps hold at
                                  SS (``tool:``)
Pair flat timing                  ports +56.8 ps setup, +54.5 ps hold at SS;
                                  ring +211.1 ps setup at SS, +78.8 ps hold
                                  at FF from the models
Pair DRC                          97 markers of M4.W.3, every one on a
                                  memory landing pad
Package SDC against sign-off      one file a mode; port slacks within
                                  0.59 ps of sign-off's at SS, TT and FF;
                                  sign-off with them: setup +14.3 ps, hold
                                  +5.3 ps, slack, sdc, constrained and
                                  exceptions pass
================================  =========================================

3 Not signed off
================

The design is not signed off at every level. ``pelmo_pair_eco`` stays open
on three items, each in ``signoff/pending``: its port slack, which the
command counts from the ``clk`` port because the pair's registers all lie
inside hardened blocks; DRC M4.W.3 on the memories' landing pads, which the
command draws without the memories' pins at this level; and its record.
Block mutant 23 survives, neither killed nor proved.
