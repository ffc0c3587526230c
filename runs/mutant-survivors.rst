.. ============================================================================
.. mutant-survivors.rst  Surviving mutants of the block and the pair
.. ============================================================================

==================================================
Runs U1 to U3: surviving mutants, tests and proofs
==================================================

1 Survivors
===========

``signoff run ... --only lock,design,bench,mutants`` on commit ``55b5913``
gave three survivors at each level. The block's run (U1,
``build/signoff/mut``) caught 90% of the whole draw and 100% of the control
draw, the pair's (``build/signoff/mut_pair``) 93.3% and 95%:

.. code-block:: text

   survivor 13 (all): rtl/cpe_settings.sv:66: '~rst_n' stuck at 0, in the logic of u_settings.u_copy_gate.enable
   survivor 21 (all): rtl/cpe_pilot.sv:277: u_pilot.seen_pilot stuck at 1
   survivor 23 (all): rtl/cpe_atan.sv:80: bit 8 of '~other' stuck at 1 in 'add ? other : ~other', in the logic of u_ml2.g_atan[1].u_atan.y12
   survivor 12 (all): rtl/cpe_sincos.sv:47: bit 8 of '-falling' stuck at 0, in the logic of u_cpe1.u_rot_out.g_phase[1].u_sincos.out_cos
   survivor 13 (all): rtl/cpe_clock_gate.sv:12: ... scan_en stuck at 1 at pin SE of u_cpe1.u_pattern.u_read_gate.u_icg
   survivor 106 (control): rtl/cpe_pilot.sv:228: 'write_index[3:0] == 4'(entry)' stuck at 1, in the logic of u_cpe1.u_pilot.store_valid

The command applies a mutant through ``mutants/mutated.v``, one flat netlist
in which every drawn change sits behind a select bit, and a run picks one
with ``+signoff_mutant=N``. Pair mutant 106 is the compare of entry 8 alone
(``write_index[3:0] == 4'h8`` in that netlist), so its hand-made copy
changes that entry only.

The outcome of each is given in the table below.

==========  ======  ==============================  ==========================
Level       Number  Change                          Outcome
==========  ======  ==============================  ==========================
block       13      settings copy not reset         proved equal (U3)
block       21      ``seen_pilot`` read as 1        proved equal (U3)
block       23      one bit of ML2's last CORDIC    left open, section 4
                    step held at 1
pair        12      bit 8 of ``-falling`` at 0      killed by run ``slip``
pair        13      pattern read gate held open     proved equal (U3)
pair        106     entry 8 of the estimate store   killed by run ``grid``
                    written at every write
==========  ======  ==============================  ==========================

2 New pair runs
===============

No pair run gave the output rotator of copy 1 a phase in the third quadrant,
where the cosine is ``-falling``. A decision-directed residual stays within
90 degrees of zero unless pilots dominate the window, so run ``slip`` gives
each frame eight blocks of pilots only, twelve symbols of which turn by
150 degrees (copy 0) and 165 degrees (copy 1), with N1 = 16 and N2 = 4.
ML1's long window sees mostly unturned pilots, and ML2's short window is
left with a residual between -180 and -90 degrees: the model gives copy 1
132 such phases of ML2 in 698 blocks.

Mutant 106 shows only when another entry is written invalid while a block
still reads its two good estimates. Run ``grid`` uses 64-block frames with
grid pilots every eight blocks and one extra pilot three blocks after the
sixth. The extra pilot restarts the count of good pilots and writes an
invalid estimate while the blocks between the last two good pilots read
theirs.

Both runs pass on the design, and each fails on a scratch copy of the RTL
with its mutant applied by hand to copy 1 alone (``build/handmut``, through
a parameter of the copy's modules):

.. code-block:: text

   pair12   slip   SUMMARY e1_data 22 mismatching cycles, first at cycle 273   BENCH FAIL
   pair106  grid   SUMMARY e1_data 58 mismatching cycles, first at cycle 1013  BENCH FAIL

The other four runs pass on either copy. The pair's bench, now eight items,
took 38 s (``build/signoff/pair_bench``). U2 repeated the pair's mutants
check with the new runs (``build/signoff/mut_pair2``):

==================  ===============  ===============
Pair mutants        U1 (55b5913)     U2 (a921115)
==================  ===============  ===============
Whole draw          93.3%, 28 of 30  96.7%, 29 of 30
Control draw        95%, 19 of 20    100%, 20 of 20
Survivors           12, 13, 106      13
==================  ===============  ===============

3 Equivalence runs
==================

Survivors 13 and 21 of the block and 13 of the pair change nothing at the
ports, so ``make mutant-proofs`` proves them with ``scripts/prove_mutant.sh``
on a patched copy of the RTL (``scripts/mutants/*.patch``). Pair survivor 13
is proved on the block, whose ports are those of ``u_cpe1``. A miter of the
whole block, 17,344 flops with both sides, was not decided by ABC's
``dprove`` in 21 minutes, so each proof is cut in two at the nets through
which alone the mutant reaches the rest of the design, named in the patch:

- Part A proves those nets equal from a start of zeros for every input
  sequence, with ``w_scan_en`` at 0 and the nets cut on both sides, so that
  the rest of the design drives the mutant's logic alike. ABC's PDR runs
  first, then signal correspondence and ``dprove``, ten minutes each.
  Memory words that the cut logic reads are one free input for both sides,
  with that memory's pins compared too so that the sharing is sound. Other
  memory words are free and separate on each side.
- Part B cuts the same nets on both sides, feeds both the same free value
  and proves every output, memory pin and remaining named net equal with
  Yosys's ``equiv_simple`` and ``equiv_induct``. It fails if the cut misses
  a path.

The flops behind each integrated clock gate become flops on the free clock
with the enable ``ENA | SE``, which is what the gate passes at a rising
edge. Each memory is replaced by a register that loads a free word whenever
the memory is enabled and holds otherwise, as the project's models do.

The results are listed in the table below (``build/mutant_proofs``).

=====================  ====================================  ========================================
Mutant                 Cut nets                              Result
=====================  ====================================  ========================================
settings_copy_reset    ``u_ml1`` and ``u_ml2``,              A: proved by PDR in 99.4 s, 956 flops
                       ``block_*``                           B: all 25,716 matched nets proved (26 min)
pattern_read_scan      ``u_ingress.out_tag``,                A: proved by PDR in 4.7 s, 607 flops
                       ``u_ingress.out_pilot``,              B: all 16,731 matched nets proved (15 min)
                       ``u_ring.word_out``
pilot_seen             ``u_pilot.scale_apply``               A: PDR undecided in 600 s, then proved
                                                             by ``dprove`` (interpolation) in 11.1 s
                                                             B: all 16,787 matched nets proved (15 min)
settings_take_control  as settings_copy_reset                A: differs, asserted in frame 48
=====================  ====================================  ========================================

``settings_take_control`` lets every frame start take a settings copy, which
the bench catches. ``make mutant-proof MUTANT=settings_take_control``
reports the difference in frame 48 and fails.

Part B was first run with ``equiv_struct`` and ``equiv_induct`` alone, which
left 15,989 cells of pattern_read_scan unproven. ``equiv_simple`` before
``equiv_induct`` still left 7,274, among them the dead net
``u_pattern.u_read_gate.scan_en`` (0 against the mutant's 1). The script now
purges unused nets before matching them. pattern_read_scan and pilot_seen
were repeated with that Part B by hand, on the netlists of their first runs,
and settings_copy_reset passed without the purge.

4 Survivor 23, left open
========================

The mutant sets bit 8 of ``~other`` in the last CORDIC step of ML2's
arctangent, whose sign alone is used. It can change the phase only where X
after iteration 10 reaches 2^19, about 6.59 times the magnitude of the
window sum, so only for a sum above about 79,600. A window holds at most 33
products, each of magnitude at most 128 sqrt(2) times 7 sqrt(2), which is
1,792, so the sum stays below 59,136 and the mutant is reasoned to be equal
at the ports. No test can kill it. The bound is a relation over the window's
prefix history, which neither PDR nor induction was given in the time, so
it is not proved. Runs on the arctangent alone (SBY, scratch files, not in
the project):

====================================  ========================================
Input constraint                      Result
====================================  ========================================
none (17-bit inputs)                  differs, bounded check, frame 10
x^2 + y^2 <= 59,136^2                 PDR undecided, stopped after 8 minutes
octagon: ``|x|, |y| <= 59136`` and    PDR undecided in 900 s, k-induction
``|x| + |y| <= 83632``                (depth 12, Yices) undecided in 1500 s
====================================  ========================================

Survivor 23 therefore stays a survivor of the block's draw. A proof needs
the window-sum bound as an invariant of ``cpe_window``, proved on its own
and then assumed at the arctangent's inputs.

5 After the registered outputs
==============================

The RTL changed under these runs (commit ``93250e7``, registered valid
outputs). The block's draw of S6 left the same three survivors under the
same numbers, and the pair's draw of Q5 left 12, 13 and 105, the last being
106 of U1. U4 repeated the pair's check with the runs ``slip`` and
``grid`` on the merged RTL (commit ``bcdd5d8``, ``build/signoff/pair_mut2``):

.. code-block:: text

   PASS  bench        8 of 8 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 13 (all): rtl/cpe_clock_gate.sv:12: ... scan_en stuck at 1 at pin SE of u_cpe1.u_pattern.u_read_gate.u_icg
   all      96.667 % (at least 85), 29 of 30 caught
   control  100 % (at least 70), 20 of 20 caught

U5 repeated ``make mutant-proofs`` in one piece on the RTL of S6 (commit
``bcdd5d8``, ``build/mutant_proofs``), with the final script, and every
proof was decided equal:

.. code-block:: text

   PASS part A: cut nets equal (pdr: Property proved.  Time =    90.49 sec)
   PASS part B: Of those cells 16597 are proven and 0 are unproven.
   PASS settings_copy_reset equal at the ports
   PASS part A: cut nets equal (pdr: Property proved.  Time =     3.55 sec)
   PASS part B: Of those cells 16730 are proven and 0 are unproven.
   PASS pattern_read_scan equal at the ports
   PASS part A: cut nets equal (&get; &scorr; &put; dprove: Networks are equivalent.  Time =    15.26 sec)
   PASS part B: Of those cells 16788 are proven and 0 are unproven.
   PASS pilot_seen equal at the ports

6 Not run
=========

No block run changed in U1 to U3. The block's mutants check of S6 gave 90%
and 100% with the same three survivors. The proofs start from zeros, as the
command's own proofs do, and hold ``w_scan_en`` at 0, so scan shift is not
covered. Part B takes 10 to 25 minutes a mutant and runs outside CI. The
memory stand-ins return any word, which is sound for equality but says
nothing of the memories themselves.
