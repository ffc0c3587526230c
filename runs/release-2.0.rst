.. ============================================================================
.. release-2.0.rst  Release run of Pelmo-CPE 2.0
.. ============================================================================

=================================
Run R4: release 2.0
=================================

1 Run
=====

Release 2.0 is commit ``3b12cb5``. Run R4 cloned it into an empty folder and
ran ``make release RELEASE_RUN=R4`` there, with a clean environment and an
empty HOME. The target ran ``make ci``, ``make signoff``, the packages of
both grades and their checks in one piece. ``make signoff`` rebuilt release
1.0 from synthesis to its routed database, ran the 1.1 ECO stage on it, laid
out the 1.1 pair, built the 2.0 base from synthesis at 0.8333 ns and its
pair, signed off all six levels one block at a time, and ran every own
check on both layouts and pairs.

.. code-block:: text

   === make ci
   === make signoff
   SIGNOFF PASS pelmo_cpe_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS pelmo_cpe_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN pelmo_pair_eco (not signed off): 25 passed; open: drc, slack, record; ...
   SIGNOFF PASS pelmo_cpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pelmo_pair_1200 (not signed off): 25 passed; open: drc, slack, record; ...
   check_pair_timing: ring setup and hold met flat and from the models, port budgets met flat, every mode and corner
   PASS  every M4.W.3 marker is an edge of a memory's landing pad
   === make eco-handoff RUN_NAME=R4
   build/handoff/pelmo_cpe_eco: 12 views, commit 3b12cb5047e1, run R4
   === make eco-handoff-checks RUN_NAME=R4
   check_handoff_sdc: port slacks of every mode and corner within 1.0 ps of sign-off's
   === make g2-handoff RUN_NAME=R4
   build/handoff/pelmo_cpe_1200: 13 views, commit 3b12cb5047e1, run R4
   === make g2-handoff-checks RUN_NAME=R4
   check_handoff_sdc: port slacks of every mode and corner within 1.0 ps of sign-off's

It took 190 minutes, and no step failed. The package sign-off with the 2.0
package's constraint files gave setup +32.5 ps and hold +10.1 ps, equal to
G4, and passed its slack, sdc, constrained and exceptions checks.

The lock check found nothing to compare in the clone and was not
applicable there; it passes in the working checkout (G4). The same commit
passed CI (``.ci/run``) in a second clean clone in 750 s, while R4 ran
beside it. CI there ran the function checks of the 1.0 RTL and of the RTL
that 1.1 and 2.0 share, placed the 2.0 base with its spares, and passed the
equivalence, early, floorplan, chain and spare checks (DR-29).

2 Results
=========

Each block signed off with ``--record``, and the figures that each wrote to
``runs/signoff.csv`` equal those of S6, E1 and G4, so the clone's file was
unchanged and both packages' manifests show no local change.

The table below lists the main figures of the run beside the runs that
first gave them.

================================  ======================  ==================
Figure                            R4                      Earlier run
================================  ======================  ==================
2.0 block setup SS, hold FF       +32.5 ps, +10.1 ps      G4
2.0 IR drop, mutants, coverage    0.89%; 90.0% and 100%;  G4
                                  99.8% and 99.2%
2.0 planted clamp fault           caught (``qam16``)      G4
2.0 insertion and skew at SS      256.0 ps, 35.5 ps       F2
2.0 SLVT share                    13.2%                   F2
2.0 views against the block       within 0.88%, 0         F2
                                  input-to-output arcs
2.0 spare cells                   798 in 42 groups,       F2
                                  coverage 18.18 µm
2.0 drop-in against 1.1           outline, 199 pins and   F2
                                  bands equal
2.0 power at SS, TT, FF           39.24, 45.98, 57.55 mW  F2
2.0 pair flat timing              ports +8.7 ps setup,    Q7
                                  +58.8 ps hold at SS;
                                  ring +201.6 ps setup
                                  at SS, +77.4 ps hold
                                  at FF from the models
2.0 package SDC                   within 0.37 ps at       H3
                                  every corner and mode
1.1 block setup, hold             +14.3 ps, +5.4 ps       E1
1.1 planted clamp fault           caught                  first whole run
1.1 pair flat timing              ports +56.8 ps setup,   Q6
                                  +54.5 ps hold at SS
1.1 package SDC                   within 0.59 ps          H2
1.0 block setup, hold             +14.3 ps, +5.5 ps       S6
================================  ======================  ==================

3 Not signed off
================

The design is not signed off at every level. ``pelmo_pair_1200`` and
``pelmo_pair_eco`` stay open on three items each, every one in
``signoff/pending``: their port slack, which the command counts from the
``clk`` port because a pair's registers all lie inside hardened blocks;
DRC M4.W.3 on the memories' landing pads, which the command draws without
the memories' pins at this level; and their records. Block mutant 23
survives in every release, neither killed nor proved.
