.. ============================================================================
.. release-2.1.rst  Release runs of Pelmo-CPE 2.1
.. ============================================================================

=================================
Runs R5 to R8: release 2.1
=================================

1 Runs
======

Release 2.1 is commit ``07233de``, and its release run is R8. Each run
below cloned its commit into an empty folder and ran ``make release
RELEASE_RUN=<run>`` there, with HOME set to an empty folder. The target runs
``make ci``, ``make signoff-1200``, and the 2.0 and 2.1 packages with their
checks, in one piece. ``make signoff-1200`` builds the 2.0 base from
synthesis at 0.8333 ns and its pair, runs the 2.1 ECO stage on the routed
2.0 database by the committed plan and lays out the 2.1 pair, signs off the
four levels one block at a time, and runs every own check on both layouts
and pairs. Releases 1.0 and 1.1 stand on their own release runs (R1, R3;
R4 signed them off again) and on ``make signoff-1000``, which V1 ran.

R5, on ``c47d576``, 133 minutes
  Every sign-off run and every own check passed as in R8 but one: ``make
  g2-checks`` failed its drop-in comparison of the 2.0 LEF with the 1.1 ECO
  block's LEF, which ``make signoff-1200`` had not built. ``7dce8e6`` makes
  the check build the 1.1 views first. The 2.1 block's sign-off with
  ``--record`` also rewrote its row of ``runs/signoff.csv``, since Z3 had
  recorded the first route on M2 to M4 (setup +32.465 ps, 221,354 um of
  wire) and R5 signed off the final route on M2 and M3 (+32.477 ps,
  221,408 um). The packages' manifests therefore named the commit as
  "dirty". ``07233de`` commits R5's row.

R6, on ``7dce8e6``, 10 minutes
  Stopped in CI: a documentation commit had added the 2.1 paragraph to the
  release 1.0 cases README, and the 2.1 patch that adds its own paragraph
  there no longer applied. ``0ddf0c0`` restores the README.

R7, on ``0ddf0c0``
  Stopped by hand after 17 minutes, once R5 had shown the changed record
  row, so that the release would start from the committed row.

V1, ``make signoff-1000`` on ``c47d576``, 110 minutes
  The 1.0 and 1.1 blocks gave ``SIGNOFF PASS`` with their records
  unchanged, the 1.0 and 1.1 pairs ``SIGNOFF OPEN`` with each ``tool:`` row
  at the figure that it names (sign-off 1.6d), and every own check of
  ``signoff-1000`` passed, the 1.0 pair's flat timing and pad checks
  included.

CI6, ``.ci/run`` on ``07233de``, 649 s
  CI on a second clean clone, while R8 ran: the function checks of the
  1.0, the 1.1 and 2.0, and the 2.1 RTL, then the 2.0 base through global
  placement with its early checks. It passed.

R8, on ``07233de``
  The run took 123 minutes (``make release RELEASE_RUN=R8``, exit 0) and
  left the clone clean: the 2.1 block's ``--record`` wrote the committed
  row again. The log's step and verdict lines:

  .. code-block:: text

     === make ci
     PIN MATE CHECK PASSED (93 pairs)
     === make signoff-1200
     SIGNOFF PASS pelmo_cpe_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
     SIGNOFF PASS pelmo_cpe_1200_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
     SIGNOFF OPEN pelmo_pair_1200 (not signed off): 25 passed; open: drc, slack, record; ...
     check_pair_timing: ring setup and hold met flat and from the models, port budgets met flat, every mode and corner
     SIGNOFF OPEN pelmo_pair_1200_eco (not signed off): 25 passed; open: drc, slack, record; ...
     check_pair_timing: ring setup and hold met flat and from the models, port budgets met flat, every mode and corner
     === make g2-handoff RUN_NAME=R8
     build/handoff/pelmo_cpe_1200: release 2.0, 13 views, commit 07233de99ac2, run R8
     === make g2-handoff-checks RUN_NAME=R8
     check_handoff_sdc: port slacks of every mode and corner within 1.0 ps of sign-off's
     === make g21-handoff RUN_NAME=R8
     build/handoff/pelmo_cpe_1200_eco: release 2.1, 14 views, commit 07233de99ac2, run R8
     === make g21-handoff-checks RUN_NAME=R8
     check_handoff_sdc: port slacks of every mode and corner within 1.0 ps of sign-off's

  The one ``FAILED`` line of the log is the planted run of the window
  check, which must fail and is followed by ``planted spacing error
  caught``.

2 Results
=========

2.1 block (``signoff/pelmo_cpe_1200_eco.toml``, ``--record``), from the
command's summary:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pelmo_cpe_1200_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

=========================================  ==========================  ==========================
Figure                                     2.0 block (R8)              2.1 block (R8)
=========================================  ==========================  ==========================
Setup at SS, functional                    +32.5 ps                    +32.5 ps
Hold at FF, functional                     +10.1 ps                    +10.1 ps
Setup at SS, scan shift                    +4,564.4 ps                 +4,564.2 ps
Static IR drop                             0.89%                       0.89%
Sign-off power at TT                       68.80 mW                    68.81 mW
Mutants, control mutants                   90.0%, 100%                 90.0%, 100%
Coverage, lines and branches               99.8%, 99.2%                99.8%, 99.2%
Insertion delay and skew at SS (own)       256.0 ps, 35.5 ps           256.0 ps, 35.5 ps
SLVT share (own)                           13.2%                       13.2%
Views, worst gap at SS, TT, FF (own)       within 0.88%                0.83%, 0.69%, 0.88%
Power at SS, TT, FF (own)                  39.24, 45.98, 57.55 mW      39.25, 45.99, 57.56 mW
Package SDC, largest difference            0.37 ps                     0.28 ps
=========================================  ==========================  ==========================

The 2.1 own checks (``make g21-checks``) passed: floorplan and chains, 93
pin mates, the clock tree, the SLVT share, free M7 bands, the views with 0
input-to-output arcs at every corner, scan shift through all eight chains,
four-state reset on the 2.1 RTL with its own bench (three cases), the power
report, the used spares (39 in 10 of 42 groups), the drop-in comparison
with the 2.0 LEF, the DRC of the 50 windows that the changed nets cross
(18,165 markers in 2.0 and in 2.1, none new; 862 s at 4 threads), its
planted M2 spacing error (caught, one new M2.S.1 marker), and the masks (V1,
M2, V2 and M3 changed, all 309,043 placements equal).

2.1 pair (``signoff/pelmo_pair_1200_eco.toml``): ``SIGNOFF OPEN`` with 25
checks passed and slack, drc and record open, each on its row in
``signoff/pending``, which now gives R8's figures: input hold -165.4 ps at
SS (161 of 188 inputs), output setup -86.5 ps at SS (170 of 175 outputs),
and 97 M4.W.3 markers on the memory landing pads. Its IR drop share is
0.19% on VDD and 0.20% on VSS. The flat pair check passed every class in
both modes at SS, TT and FF. Its per-port report
(``build/pelmo_pair_1200_eco/timing/func/SS/flat/ports_by_port.txt``)
heads:

.. code-block:: text

   port                   side  setup_ps   hold_ps  worst_setup_end
   rst_n                  in         6.3      77.1  u_cpe0/spare_18_0/D
   w0_sof                 in         9.5      77.3  u_cpe0/u_pattern.u_ram/addr_in[0]
   w1_sof                 in         9.9      76.9  u_cpe1/u_pattern.u_ram/addr_in[0]

and the 2.0 pair's (``build/pelmo_pair_1200/...``):

.. code-block:: text

   port                   side  setup_ps   hold_ps  worst_setup_end
   w1_sof                 in         8.7      77.5  u_cpe1/u_pattern.u_ram/addr_in[0]
   w0_sof                 in         8.8      77.4  u_cpe0/u_pattern.u_ram/addr_in[0]
   rst_n                  in        27.1     105.4  u_cpe1/u_ring.out_data[6]$_DFF_P_/D

So the 2.1 ECO's set path made the reset port the pair's tightest (+6.3
ps, from +27.1 ps), and ``w1_sof`` is 1.2 ps better in 2.1. The cause of
that gain was not looked into; no cell or wire on the ``w1_sof`` path
changed, so it comes from the 2.1 extraction.

Packages: ``build/handoff/pelmo_cpe_1200`` (2.0, 13 views) and
``build/handoff/pelmo_cpe_1200_eco`` (2.1, 14 views: the 2.0 set, the spare
list with the used spares marked, and the list of changed masks), each
with its MANIFEST naming release, commit ``07233de99ac2``, ``dirty no``
and run R8; the 2.1 MANIFEST also names the base (2.0) and the masks. Both
packages' checks passed: views, stand-alone constraint files against
sign-off's port slacks at every mode and corner, pin mates, two-copy timing
from the package's own models, and sign-off's timing with the package's
constraints (``--only slack,sdc,constrained,exceptions``: 4 passed).

3 Reproduction
==============

R8's sign-off figures of the 2.0 and 2.1 blocks equal the committed rows
of ``runs/signoff.csv`` (G4 and R5), since the record rewrote them
unchanged, and every figure above equals R5's. The 2.1 picture, the
picture of the changed nets and the used-spare list in ``doc/`` were
written again by ``make g21-doc`` in R8's clone after the release run;
the pictures are pixel for pixel those of the Z4 trial, and the list differs
only in the build folder that its header names.
