.. ============================================================================
.. design_review.rst  Review findings and where each is covered
.. ============================================================================

==============================
Pelmo-CPE design review table
==============================

1 Findings
==========

The plan was reviewed against the requirements before design work. Each
finding below gives its failing case, its severity, the fix taken into the
specification and the bench run or script that covers it. Bench runs are
named by their ``+test=`` argument (``tb/pelmo_cpe_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A read sent to copy 5 leaves it with hop count 0 because the acting
       copy did not decrement. Copies 6 to 31 then also act and overwrite the
       answer, and a write lands in 27 copies.
     - Every unanswered unicast packet is decremented. The target acts when
       the count arrives as 0, sets the answered bit and forwards the count
       wrapped to 31. An answered packet passes unchanged (interface 3.2).
     - ``ring`` (hop counts 0, 1 and 31, answered packet passing)
   * - DR-2
     - high
     - N1 changes from 4 to 16 at a frame start. A running sum that adds the
       entering and subtracts the leaving product keeps 23 stale products for
       ever, and a reset that clears the sum but not the product line does
       the same.
     - The window is the difference of two taps of one wrapping prefix sum.
       A new N only moves the taps, and reset clears the prefix history
       (specification 7.2 and 12).
     - ``windows`` (N1 and N2 changed both ways in mid-traffic), ``reset``
   * - DR-3
     - high
     - With one bubble in nine cycles, a window counted in cycles holds 29
       or 32 symbols at N = 16 and 5 at N = 4.
     - Windows, prefix history and the pilot position count valid blocks.
       Estimates reach the rotators through stores indexed by valid-block
       count with deadlines of 5 and 23 cycles (specification 6.3 and 7.3).
     - ``bubbles`` (one bubble in every eight cycles, N = 4 and N = 16)
   * - DR-4
     - medium
     - Pilots reach ML1 and ML2 36 and 56 cycles after ingress, but the
       side-band carried no pilot value and the table is busy every cycle.
     - The side-band carries a tag (3 for a pilot) and the pilot value of
       every symbol (specification 5.3).
     - ``workload``, ``qpsk``, ``qam16``, ``qam64`` (noisy pilots)
   * - DR-5
     - medium
     - A 250-block frame, or an early ``w_sof``, leaves up to 63 slots
       between pilots, so the next estimate arrives after buffer A has
       released the block.
     - Frames are multiples of 8 blocks with one pilot per 32 slots. An early
       frame start or an off-grid table sets a sticky STATUS bit, and the
       pilot stage holds its phase until four pilots of the new grid have
       arrived (specification 6.2 and 6.3).
     - ``grid`` (early frame start and off-grid table, STATUS read back)
   * - DR-6
     - medium
     - The outline sized at 52% before the scan swap starts placement near
       58%.
     - Utilization is counted after the scan swap, with flops at the size of
       their scan cell.
     - floorplan check in CI on the scan-swapped placed database
   * - DR-7
     - medium
     - A table read's data is usable only two cycles after its address word,
       after the next data word has left the ring register.
     - Table reads carry two pad words between address and data (interface
       3.3).
     - ``ring`` (table write and read-back while stopped)
   * - DR-8
     - medium
     - Configuration registers behind a clock gate that opens only on a ring
       write never see an edge during reset, so run, N1 and N2 stay unknown.
     - Every clock gate's enable includes reset (specification 12).
     - four-state simulation script (no control output unknown after reset)
   * - DR-9
     - medium
     - A broadcast status read answered in place is overwritten by each copy
       in turn, so copy 31's clean status hides copy 5's error.
     - Broadcast packets are writes. A broadcast read is forwarded with the
       error bit set and no data (interface 3.2).
     - ``ring`` (broadcast write and broadcast read)
   * - DR-10
     - medium
     - With one registered reset for all logic, outputs load normally in the
       first reset cycle, and an input in the first cycle after reset is
       dropped.
     - The input registers, the ring node and the register file take the
       pin, the rest a delayed copy. ``e_valid`` and ``s_cfg_valid`` are
       gated low while ``rst_n`` is low (specification 12). DR-18 later
       replaced this output rule.
     - ``reset`` (reset in mid-traffic, ring header and ``w_sof`` in the
       first cycle after it, outputs checked in every reset cycle)

1.1 Second review
-----------------

A second reading of the plan against the requirements gave the cases below.
Each was run on the design as it then stood. DR-11 failed (run I1 in the
run table) and was fixed, the other two held.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-11
     - high
     - With each ML stage reading the registers when the frame start reaches
       it (cycles 41 and 66), an N2 or threshold write 50 cycles after a
       frame start changes ML2 within the frame already running, while ML1
       keeps the old values. One frame is sliced two ways. A single copy
       taken at ingress is not enough, because short frames put several
       frame starts in flight.
     - The ML settings are copied at a frame start, whose first block
       carries a tag to both stages. No new copy is taken until the tag has
       reached ML2, 65 cycles on; the first frame start after reset always
       takes one (specification 10).
     - ``settings`` (writes 50 cycles after a copy, on the copy's sampling
       cycle and the one after, frame starts 64 and 65 cycles after a
       copy); it fails on the earlier RTL with 706 mismatching cycles
   * - DR-12
     - medium
     - If a stop waited for a frame start, a copy whose west input has lost
       frame sync would stay running, and every table access would be
       refused until reset.
     - Already so: a stop takes effect in the cycle after the CONTROL write,
       without a block or frame start (interface 5).
     - ``runstop`` (stop with the west input idle, table read and write
       answered, restart)
   * - DR-13
     - medium
     - With ``e_valid`` cleared only from the pin, a one-cycle reset lets the
       stage before the egress load an old block that leaves in the cycle
       after the reset.
     - Already so: the egress is cleared by the pin or ``rst_q``
       (specification 12).
     - ``reset`` (one-cycle reset with a full pipeline); with the egress
       cleared from the pin alone, the run fails with an old block one
       cycle after the reset

1.2 Review of the reset change
------------------------------

The reset-to-valid paths (``rst_n`` to ``e_valid`` and to ``s_cfg_valid``)
were the block's only paths from an input port to an output port, its
slowest path after the settings copy, and the cause of the two-copy level's
port miss (runs S5 and Q4). Both outputs became plain registers, and the
change was read again against the requirements, the interface and the RTL.
R0 below is the first cycle with ``rst_n`` low and A0 the first cycle after
it. Each case was run on the RTL before and after the change (run J1 in the
run table). DR-14 held on the earlier RTL. DR-15, DR-17 and DR-18 failed
there, and DR-16 needed only its specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - high
     - If the ring's valid register were also cleared by ``rst_q``, a
       one-cycle reset followed by a register write from A0 would act on
       the header but forward the address and data words without it.
     - Only the egress is cleared by the pin or ``rst_q`` (DR-13). The ring
       node, including its valid register, is cleared by the pin alone
       (specification 12).
     - ``ring`` (one-cycle reset, then a register write and a read from
       A0, each answered in full)
   * - DR-15
     - high
     - A copy reset for one cycle inside a table write to the copy below
       forwards the tail of the packet without its header. The copy below
       pairs the wrong halves and writes them to the wrong addresses.
     - After its own reset a copy drops every valid word up to the next
       ``sop`` (interface 3.1). A ``sop`` still starts a new packet inside
       another one, so the copy below abandons the cut packet at the next
       header.
     - ``ring`` (forwarded table write cut by a one-cycle reset, no word
       leaves before the next header), ``pair_reset`` (table write to copy
       1 cut by a reset of both)
   * - DR-16
     - medium
     - A copy held in reset to idle an unused subcarrier clears its ring
       register every cycle, so no packet reaches the copies below and no
       answer returns.
     - Specified: a copy in reset stops the ring at itself. An unused copy
       is idled by clearing ``run`` (interface 6, integration notes).
     - ``ring`` (words presented during a six-cycle reset never leave)
   * - DR-17
     - medium
     - A table write cut by a reset of its own target leaves the table half
       written while ``run`` resets to 1, and nothing tells software.
     - With DR-15 the packet returns without its tail. STATUS bit 2 is set
       by a reset of its own copy and cleared by writing 1, so software can
       check it after a table load, in the target and in every copy above
       it (interface 4, integration notes 10).
     - ``ring`` (reset during a table write to this copy, STATUS read, bit
       cleared by writing 1), ``pair_reset``
   * - DR-18
     - low
     - The documents and both benches said that both valid outputs are low
       in every reset cycle. With registered outputs they show, in R0, the
       transfer launched in the cycle before.
     - The specification changes for this reason: in R0 the outputs show
       the transfer launched in the cycle before, and from R0 + 1 they are
       low until reset ends (interface 6, specification 12). This replaces
       the output rule of DR-10.
     - ``reset`` and ``ring`` (one-cycle and long resets),
       ``pair_reset`` (one-cycle and five-cycle resets)

1.3 Review of release 1.1
-------------------------

Release 1.1 limits every east component to -127 to 127 by a functional ECO
on the routed 1.0 database (specification, section 16) and makes the hand-off
constraint files stand alone. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - high
     - The plan did not say on which side of the egress data register the
       clamp sits. With the RTL limiting the register's D input and the
       layout cells behind its output, lane 0 I at 0x80 is registered as
       0x81 in the RTL and as 0x80 in the netlist, so equivalence, which
       matches register to register, fails on the low bit of every
       component. A clamp inside the shared rounding function limits the
       pilot and ML1 rotators as well. A pilot-stage -128 then becomes -127,
       an ML1 product of 640 becomes 635, and every later phase moves.
     - The clamp drives only the D pin of each component's low bit in the
       egress data register, from the output rotator's registered result,
       in the RTL patch and in the layout ECO alike. The east ports stay
       register outputs, and the shared rounding function is unchanged
       (specification 9.2 and 16).
     - equivalence of the ECO netlist with the patched RTL resynthesized
       (run E1), ``saturation`` frames that saturate the pilot rotator
       inside the chain (run K1). In K1 a scratch RTL that clamps inside
       the rounding function fails 10 of the 12 block runs, ``saturation``
       with 594 mismatching cycles.
   * - DR-20
     - high
     - Six runs of the committed cases expect -128 on valid cycles (355
       components in ``saturation``, 3 in ``qam64``, 2 in ``reset``, 1 in
       ``qam16``, 169 in ``pair_workload`` and 2 in ``pair_ring``), so four
       block runs would fail on the ECO netlist. The pair's design description
       still named the 1.0 egress RTL, so a pair rerun on the ECO views
       would pass on the 1.0 function, and the flat pair check read the 1.0
       block's sign-off results by default.
     - The patch changes the reference model too, and make regenerates the
       block and pair cases from it in the patched copy. A release 1.1 pair
       configuration names the patched RTL and the ECO block's views and
       run. The flat pair check reads the ECO block's netlist and
       parasitics.
     - ``make test-eco`` and ``make test-pair-eco`` on the patched RTL (run
       K1), the pair's sign-off and flat check on the ECO block (run Q6).
       In K1 the 1.0 RTL fails the regenerated ``saturation``, ``qam64``,
       ``reset`` and ``qam16`` cases with 343, 3, 2 and 1 mismatching
       cycles, and the 1.0 pair RTL fails ``pair_workload`` and
       ``pair_ring`` with 157 and 2.
   * - DR-21
     - high
     - One SDC file per mode, with the clock reference fixed at the SS mean
       arrival of 205.1 ps, makes every east and south output miss hold at
       FF by about 60 ps, because the mean arrival there is 119.1 ps. The
       1.0 files also propagate the clock only inside the flow, so a chip
       team's timer keeps it ideal and times the +5.5 ps FF hold path
       without skew.
     - The hand-off files give the reference in plain SDC, by
       ``-reference_pin`` on a register clock pin near the mean arrival at
       every corner, or by one file per corner where no single pin serves.
       They propagate the clock unconditionally.
     - run H2 (the routed block timed with the hand-off files at SS, TT and
       FF, each port's slack against sign-off's, and the same check on a
       file with a wrong reference, which must fail)
   * - DR-22
     - medium
     - A cell resized in place keeps its location, so it passes a freeze
       that compares placement alone and a goal of no moved cells.
     - The ECO's goals bound cells removed and resized as well as cells
       moved. The ECO stage lists every release 1.0 cell whose master,
       location or orientation changed, and stops on any.
     - the ``[frozen]`` table and goals of run E1 (ports, pins, pin order,
       outline, placement and clock tree kept, at most 24 cells added and
       88 nets rerouted, none moved, removed or resized)
   * - DR-23
     - low
     - The specification gave the rotators and the east symbols one
       saturation rule, -128 to 127, which release 1.1 contradicts.
     - The specification states the east range apart from the rotators'
       saturation (sections 3, 8.2, 9.2 and 16), the interface states it
       for ``e_data`` (sections 1 and 2), and this table gains DR-19 to
       DR-24.
     - this document change
   * - DR-24
     - low
     - Unchanged pins do not show that the M7 bands are still clear after
       the ECO. The bands stay clear only because the floorplan's
       blockages remain in the database through the ECO route.
     - The band check runs on the ECO's DEF and GDS, with every other
       project check on the ECO layout.
     - band check of run F1 (``make eco-checks``)

1.4 Review of the 1.2 GHz grade
-------------------------------

Release 2.0 is a new base of the release 1.1 function at 0.8333 ns, with
the same pins and outline and with spare cells (specification, section 17).
Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-25
     - high
     - A spare scan flop left outside the chains and the clock tree, with
       its SE tied, fails the chain check (every SDFH on a chain, every SE
       from ``w_scan_en``) and the clock-tree check, which finds a register
       clock pin with no arrival. An ECO that uses such a flop changes the
       frozen tree and leaves the new register unscanned, and stitching it
       in by metal unbalances a chain (1,141 against 1,139).
     - A spare flop has only its D tied. Its clock pin is on ``clk`` before
       the tree is built, without dont_touch, and it is stitched into the
       nearest chain with SE from ``w_scan_en``. A later ECO rewires only D
       and Q.
     - chain, clock-tree and spare checks on the 2.0 layout with the 42
       spare flops counted (chains of 1,144 and 1,145 flops, insertion
       256.0 ps, skew 35.5 ps), scan shift through all eight chains of the
       2.0 netlist (run F2)
   * - DR-26
     - medium
     - The floorplan check holds utilization after the scan swap to 51.5%
       to 53.0%. Synthesis at the shorter period and the spares exceed
       that window in the fixed outline, so every 2.0 landing would fail
       CI.
     - For 2.0 utilization is an outcome of the fixed outline, held to at
       most 56% by the floorplan check. The window of 1.0 and 1.1 stays.
     - floorplan check on the 2.0 base in CI: 53.07% after the scan swap,
       53.57% with the spares (runs G3 and F2)
   * - DR-27
     - medium
     - Every path loses 55.5 ps, not only the worst. The pair's flat port
       path from ``w1_sof`` into copy 1's pattern-memory address had
       +56.8 ps in Q6 and keeps +1.3 ps, and none of the planned levers
       aims at it.
     - The first step lists every path class under about 60 ps at 0.8888 ns
       in the block's and the pair's reports, each with its planned fix.
     - the list in the 2.0 run record (99 classes, 731 endpoints), the
       pair's flat check at 0.8333 ns (run Q7: ``w1_sof`` into copy 1's
       pattern memory keeps +8.7 ps of setup at SS)
   * - DR-28
     - low
     - The kit has no MUX2, and a group of eight gate types in three
       flavours is 25 cells. Covering the core within 15 µm needs at least
       28 groups around the bands, about 700 cells or 1.4%, not 1%.
     - Groups of twelve LVT gates (AO22 in place of MUX2), four SLVT
       inverters and NAND2 gates, one scan flop and two ties; at least 30
       groups, every logic cell within about 20 µm, about 1.5% of cells.
     - the spare list ``doc/pelmo_cpe_1200_spares.csv`` and its check: 42
       groups, 798 cells (1.52% of the synthesized cells), every logic
       cell within 18.18 µm of a group (runs G3 and F2)
   * - DR-29
     - low
     - CI took 631 s for 1.0 and 836 s for 1.1. A third RTL test, a second
       synthesis and placement with equivalence and two more early checks
       pass the 20-minute aim.
     - CI places one base, the 2.0 base, and runs the function checks of
       each distinct RTL. ``make signoff`` still builds every release.
     - CI time on a clean clone, in the 2.0 release record: 750 s on
       ``3b12cb5``, beside release run R4

1.5 Review of release 2.1
-------------------------

Release 2.1 adds STATUS bit 3 and ID 0xCE02 in metal only on the routed 2.0
database (specification, section 18). Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-30
     - high
     - The 1.1 ECO stage deletes each changed net's wires and routes them
       again up to M7, and the router also moves neighbours and clock
       trunks. The clock runs on M4 to M7, so a 2.1 route in that manner
       moves wires on V4 and above, and the frozen layers fail; or it moves
       clock wires on M4 while the frozen clock tree (cells, places, sinks)
       still passes, and the signed-off insertion, skew and reference pin
       no longer hold.
     - The changed nets are routed in a scratch session from the 2.0 DEF in
       which every unchanged net, the clock included, is held as special
       wiring, on M2 to M4 only, and their wiring is spliced into the
       patched DEF. A tapped net keeps its 2.0 wiring and gains a branch.
       The rerouted-net goal is the plan's count of changed nets. Router
       behaviour never opens a mask.
     - sign-off's frozen items on the 2.1 block: V4 to Pad,
       placement, clock tree and base layers unchanged, 85 rerouted nets
       against the plan's 85 (runs Z3 and R8); the stage's comparison of
       every unchanged net with 2.0, the 418 clock nets included (Z2, Z4);
       insertion, skew and the hand-off reference pin measured again on the
       2.1 layout (R8)
   * - DR-31
     - medium
     - Only spare groups 17, 23 and 29 lie within about 20 µm of the
       egress, 39 LVT gates in all. Eight exact 8-bit compares and an OR
       tree need at least 64 two-input reductions, so the detect would
       spread across band 3 to groups 30 to 35 µm away and take the SLVT
       spares beside the output rotator.
     - Tap 2.0's own limit term (sign set, bits 6 to 1 clear) and AND it
       with bit 0 clear, about 24 gates in all. Count gates by type against
       the near groups before routing, and keep the SLVT spares free.
     - the gate count by group in the ECO plan (run record of
       release 2.1, section 3): 23 detect gates from groups 17, 23 and 29
       and the next column, no SLVT spare (Z1); the bench's block at -127
       leaves bit 3 clear (K2)
   * - DR-32
     - medium
     - The four-state script always read the root bench, which expects ID
       0xCE01, so on the 2.1 RTL it fails on the ID read after reset. The
       pair generator stops on its ID check, the block generator refuses a
       STATUS access near a status event, which rules out a set in the
       cycle of a clear, and the model answers ring reads before it finds
       the limited blocks.
     - The 2.1 patch changes the model's ID, the pair generator's expected
       ID and the four-state bench's reset table. Each function check reads
       its bench from the same copy as its RTL. The model finds the limit
       events first, and the generator's guard covers bits 0 and 1 only.
     - four-state, block and pair benches on the 2.1 RTL, each
       read from the copy (K2: the four-state check fails with the root
       bench and passes with the copy's); the set in the cycle of a clear
       in the ``saturation`` run (K2)
   * - DR-33
     - medium
     - Sign-off's DRC on ASAP7 checks a sample of windows (39 of 192 in the
       2.0 sign-off). The 2.1 change lies on M1 to M4 only, and its set
       path alone crosses about 15 windows, so DRC can pass with errors in
       the only masks that change.
     - The ECO stage runs the flow's KLayout deck on every window that a
       changed net crosses and compares the markers with 2.0's. The run
       record lists the windows.
     - ``make g21-windows`` among the 2.1 own checks: it failed on
       the first route on M2 to M4 with 9 M4 markers that 2.0 lacks (Z2)
       and passes on the route on M2 and M3 (Z4, R8); ``make
       g21-windows-planted`` catches a planted M2 spacing error on every
       release

1.6 Review of release 3.0
-------------------------

Release 3.0 is a new 1.2 GHz base with the 2.1 function, clock gating and a
power goal of 65.0 mW at TT on the workload by sign-off (specification,
section 19). Runs are named as in the run table; A1 and L1 to L5 are in the
power run record (``runs/power-3.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-34
     - medium
     - The plan took the workload to have no bubbles, so gating on valid
       would gain nothing. The workload runs 2,663 cycles, of which 2,400
       carry blocks; the other 263 (9.9%) are reset, the ring writes that
       set the part up, and the drain, and sign-off averages over all of
       them.
     - The figure is the whole run's, as for 2.1, with no power setting
       beyond the locked memory figures, and load rates are measured over
       the same cycles. Gating on valid is a measure, and each bank that
       loads only on valid is listed with the reason why its held value
       cannot reach a port.
     - the valid rates and the load rates of all 277 banks over the 2,663
       cycles (A1); gating the datapath on valid was tried and raised the
       clock tree by 0.48 mW (L4), so only the pilot's banks load in
       pilot cycles alone, with their reason in specification section
       19.2
   * - DR-35
     - medium
     - The plan's own bounds missed its goal: logic at 34.2 mW is 3.77 mW
       off 37.97 mW, so sign-off would read 65.04 mW, and a column of
       32 x (34.2 + 8.02) mW is 1.351 W.
     - The locked goal stays at 65.0 mW. The logic bound is 34.1 mW by
       the project's report, and the plan aims at 4.3 mW of saving.
     - sign-off's power goal on the 3.0 block and the project's report
       (release run R10: 63.64 mW and 32.75 mW); the measures' estimates add up to 5.06 mW (A1)
   * - DR-36
     - medium
     - The bench is at sign-off's twelve runs and keeps ring writes and
       STATUS accesses away from the cycles of other events, so a gate
       whose enable misses a load only when a settings write meets a frame
       start passes every run, and the routed netlist is then proved equal
       to that faulty RTL.
     - A gate takes the bank's 2.1 load where it can. The synthesized 3.0
       RTL is proved against the synthesized 2.1 RTL with the registers
       paired and clock gates as enables; banks that load only on valid
       are compared as free registers, and an undecided bank is listed as
       open. The bench stays the second check.
     - ``make g3-equiv21`` (N3, R9, R10): the gates of patch 01 proved
       register by register against 2.1; the pilot banks and the tag
       store compared free, each step's result in the power run record;
       the planted gating fault fails the bench
   * - DR-37
     - low
     - The plan counted on moving SLVT cells back to LVT, which is worth
       about 0.1 mW at TT (leakage 0.08 mW, and an SLVT gate switches about
       7% more energy) and costs setup at SS.
     - The swap is not counted among the savings; downsizing and the clock
       tree are.
     - the measures table of A1, which counts no threshold swap; the power
       recovery after routing resizes and swaps cells by slack, and its
       saving is given as measured (N1, N3)

2 Changes after the review
==========================

Buffers B and C hold 22 cycles instead of the planned 18, because the
13-iteration arctangent at two iterations a cycle needs 4 more cycles than
the plan allowed. The latency becomes 92 cycles, within the limit of 96
(specification 9.1). The change moves no interface and no other budget.

The outline was fixed at RTL freeze at 157.248 by 112.320 um, 52.15% after
the scan swap. Its height is a multiple of 8.64 um, because copies abutted
at the plan's 112.59 um put copy 0's side pins off the M4 and M6 tracks of
the pair and stopped its router. Buffers B and C moved out of the M7 bands,
because the IR drop analysis draws each memory's current at the middle of
its supply bars and a memory under a band could not be fed from M7. Both
changes keep every interface, budget and the data-flow order of the plan.

The settings copy of DR-11 was added after RTL freeze. It adds 114 flops
(a 64-cycle tag line beside the frame start, the 42-bit copy and its hold
counter) and keeps the outline, every interface and the latency.

The registered valid outputs of DR-14 to DR-18 came after RTL freeze too.
They add two flops (the ring node's resynchronisation flag and STATUS bit
2), remove both paths from an input port to an output port, and keep the
outline, every interface budget and the latency.

Release 2.0 keeps the outline, the memories' places, every pin and the power
grid of release 1.1, and no RTL change was needed for the shorter period.
Synthesis at 0.8333 ns added 2.8% of cells, and utilization after the scan
swap is 53.07%, with 53.57% once the spares are counted (run F2), within
the 56% of DR-26.

Release 3.0 keeps the outline, the memories' places, every pin and the
power grid of release 2.0. Its measures differ from the plan in three ways,
each judged at layout by sign-off's power check (run record of the 3.0
power work). Gating the datapath on valid raised the clock tree more than
it saved, so only the pilot's banks load in pilot cycles alone (L4). The
tags and pilot values of the symbol buffers, which change in most cycles,
went into a circular store with one gate an entry, the largest single
saving (1.5 mW, L5). The power recovery after routing found no cell to
change on the final layout, so the larger leaves of the clock tree carry
the flow's part.
