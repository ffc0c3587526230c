.. ============================================================================
.. release-2.1.rst  Release run of Pelmo-CPE 2.1
.. ============================================================================

=================================
Run R5: release 2.1
=================================

1 Run
=====

Release 2.1 is commit ``537cd4b``. Run R5 cloned it into an empty folder and
ran ``make release RELEASE_RUN=R5`` there, with a clean environment and an
empty HOME. The target ran ``make ci``, ``make signoff-1200``, and the 2.0
and 2.1 packages with their checks, in one piece. ``make signoff-1200``
built the 2.0 base from synthesis at 0.8333 ns and its pair, ran the 2.1
ECO stage on the routed 2.0 database by the committed plan and laid out the
2.1 pair, signed off the four levels one block at a time, and ran every own
check on both layouts and pairs. Releases 1.0 and 1.1 stand on their own
release runs (R1, R3; R4 signed them off again) and on ``make signoff``.

@R5_LOG@

2 Results
=========

@R5_RESULTS@

3 Reproduction
==============

The 2.0 base that R5 built from the clean clone has the same final DEF as
the working checkout's 2.0 database (G4), byte for byte, and the 2.1 ECO
stage gave the same DEF and the same summary as the trial of the second
route (Z4). The picture, the picture of the changed nets and the used-spare
list in ``doc/`` were written by ``make g21-doc`` from that Z4 build, which
equals R5's.
