Design review
=============

The rows below were found by reviews that had no part in the design. They
worked concrete cases through it step by step and recomputed its budgets,
reporting only faults they could show with a failing case.

Review of the plan
------------------

These reviews read only the requirements and the plan. Rows 1 to 13 come
from the first review of the plan and rows 14 to 19 from a second one, whose
six cases all held for the plan. Every row is fixed in the
specification. Testbench runs are selected with ``+test=``, the pipeline and
configuration models run with ``make model``, and ``make signoff`` runs the
sign-off command together with the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A new /24 prefix every 4 cycles. The fourth descriptor builds its set
       when the first has left the update and write-back registers but before
       its write lands at edge 9, so it misses, and the counts run one behind
       (100, 100, 200 instead of 100, 200, 300). At spacing 5 the read and the
       write of one word meet and the read returns X.
     - high
     - Two history registers, loaded at edges 9 and 10 with the written set
       and its key, forward to the readers at spacings 4 and 5.
     - ``make model`` (pipeline model, spacings 1 to 6), ``+test=spacing``
   * - 2
     - Thresholds rewritten in three writes, each sent on its own. A score of
       650 gets class 3, which neither the old set (class 6) nor the new one
       (class 0) gives. A descriptor in flight decays with the old epoch and
       is weighted with the new weights.
     - high
     - Shadow registers and a ``COMMIT`` register send the whole set at once.
       The epoch joins each slot at edge 1, and the weights and thresholds
       switch at edges k+10 and k+12 with the first descriptor that took the
       new epoch.
     - ``+test=config``, ``make model`` (configuration model)
   * - 3
     - A miss right after a write to the same set puts the four-score sum of
       the way choice into the update loop. That is about 845 ps in RVT and
       810 ps in LVT with derate, against 820 ps, where 450 ps had been
       assumed.
     - high
     - The loop is budgeted at about 800 ps in LVT, built from LVT or SLVT
       cells and placed compactly for each level, with set matches compared
       a stage early.
     - Placement of ``rpe_bank`` at the slow corner (``make bank-place``),
       with the loop's worst path in its run record, and ``make signoff``
   * - 4
     - A parity arm followed by the same prefix in the next cycle. The reader
       takes the clean update register, so no drop is counted where the
       sequential order drops the entry. Under the peak flood a read meets a
       write every cycle and the X reaches the parity check and the drop
       counters.
     - high
     - Forwarded sets carry a failing flag per way, and the drop rule and
       counters act after the forwarding mux. ``PARITY_ARM`` arms chosen
       levels of one descriptor, and ``STATUS`` shows its use.
     - ``+test=parity``, ``+test=workload`` (counters never unknown)
   * - 5
     - ``WAYS`` = 3 needs three reads a cycle from the two /16 macros, and
       512 /24 words give no power-of-two count of three-way sets.
     - medium
     - ``WAYS`` is 1 or 2, and the specification gives the reason.
     - First synthesis and placement of ``rpe_bank`` with ``WAYS`` = 1 and 2
       (``make bank-place``), placed cell counts in the run table
   * - 6
     - ``trst_n`` held low with ``tck`` stopped, its normal idle state. A
       synchronous reset never acts, so the TAP and the BIST control stay
       random (X in simulation), and a random BIST start clears the tables.
       With ``tck`` running, a synchronized ``trst_n`` loses the first
       instruction.
     - high
     - The TAP controller, instruction register and run bit take ``trst_n``
       as an asynchronous reset, stay out of the scan chains and see the
       reset inactive while ``test_mode`` is high.
     - Four-state reset simulation with ``tck`` stopped (``make check-reset``),
       ``+test=tap``, ``+test=resets`` (first ``tck`` edge after ``trst_n``)
   * - 7
     - A master writes in the first ``hclk`` cycle after ``hresetn`` rises. A
       two-stage synchronizer holds the slave in reset for two more edges,
       and the transfers complete with OKAY and do nothing.
     - high
     - ``hresetn`` is released synchronously and used directly. Descriptors
       offered during ``rst_n`` and its synchronizer tail are not counted,
       and the specification says so.
     - ``+test=ahb`` and ``+test=resets`` (a write and a read in the first
       cycle after ``hresetn``, a descriptor in the first cycle of
       ``engine_ready``)
   * - 8
     - Software programs the block while ``rst_n`` is held, and the handshake
       never completes, so AHB stalls. After ``rst_n`` alone the core returns
       to defaults while the registers read the programmed values. After
       ``hresetn`` alone the next write sends default weights and epoch 0.
     - high
     - ``COMMIT`` with pending commits and no wait states. No transfer while
       the core is in reset, the committed set sent again after it with
       ``engine_ready`` low until it lands (once software has committed since
       ``hresetn``, row 20), and the core's copy kept through ``hresetn``.
     - ``+test=resets`` (each reset alone at its minimum length, in traffic
       and in each cycle of a transfer), ``+test=config``
   * - 9
     - An /8 entry saturates at epoch 7 and goes idle. At epoch 39 its age is
       (39 - 7) mod 32 = 0, so it returns 1023 undecayed and polices
       legitimate traffic.
     - medium
     - Two window vectors per bank make every /8 entry that is not from the
       current or previous 16-epoch window read as zero. The /24 and /16
       tables have the same protection (rows 16 and 21).
     - ``+test=epoch`` (an idle /8 past 32 epochs)
   * - 10
     - The top counts all eight banks at peak power, about 3.8 W/mm2 over the
       block. Scaling a case recorded for the kit (1.6 W/mm2 and 1.3% drop)
       gives about 2% at the top, against its 1.4% share.
     - high
     - The split is 0.8% for the bank and 1.6% for the top at peak power.
       The bank keeps more than the 0.4% proposed, because its M5 and M6 are
       shared with its pins while M8 and M9 carry only power near their
       widest straps. The top mesh is sized by hand and checked on an early
       top floorplan.
     - Early IR estimate on the placed top, ``make signoff`` (IR drop at both
       levels and the eight-instance IR script)
   * - 11
     - Edge 12 with both the maximum of twelve (a four-level tree, about
       720 ps) and the threshold compare comes to about 980 ps against
       862 ps.
     - high
     - The maximum is an all-pairs compare with one-hot select at edge 12,
       and the threshold compare moves to edge 13. The latency stays 14
       cycles.
     - Placement of ``rpe_top`` at the slow corner (``make top-place``) and
       ``make signoff``
   * - 12
     - With 10 um gaps, 410 - 4 x 88 - 30 leaves 14 um side strips, and with
       a 2 um halo their rows get no taps, so the port registers move away
       from their edges.
     - medium
     - Vertical gaps of about 6 um with no cells, and west and east strips
       of at least 20 um.
     - Floorplan check in CI (strip and gap widths, taps)
   * - 13
     - The 538 SRAM inputs of a bank need 50 ps of hold at every corner,
       about 2,700 buffers, which the cell and area estimates left out (12%
       more cells, utilization 55% instead of 53%).
     - medium
     - The bank outline is sized from placed area with a reserve for the
       buffers, 95.58 um square, and ``WAYS`` is judged on placed cells.
     - Bank placement (``make bank-place``), ``runs/rpe_bank/outline.rst``,
       and the floorplan check in CI (``make bank-check``)
   * - 14
     - ``hresetn`` falls while the core is still capturing a committed set.
       The shadow registers feeding the crossing reset under it, so the core
       takes reset values or a mix, such as thresholds of 0 that give class 7
       to every descriptor. A toggle request cleared from 1 to 0 also looks
       like a new request.
     - high
     - A transfer register without reset, loaded only when a transfer
       starts, under a four-phase request that ``hresetn`` clears. The core
       raises no acknowledge for a request that falls during its 16-cycle
       hold, so a transfer cut by ``hresetn`` leaves no acknowledge that a new
       one could take for its own, and the core takes a replacement request
       when the hold ends.
     - ``+test=resets`` (``hresetn`` in each cycle of a transfer),
       ``make model`` (configuration model)
   * - 15
     - Commit A is in transfer and commit B pending when software starts set
       C with a weight of 0. The pending transfer sends the shadow registers,
       so the core gets B with C's weight. A ``rst_n`` pulse with C half
       written sends it as well, and a write just after a commit changes the
       crossing data while the core captures it.
     - high
     - ``COMMIT`` copies the shadow registers into a committed set, and every
       transfer, the one after a core reset included, loads from that set.
     - ``+test=config`` (shadow writes after a commit, commits during a
       transfer), ``+test=resets`` (``rst_n`` with a set half written)
   * - 16
     - An idle /24 entry scored 1000 at epoch 0 has age 512 mod 512 = 0 at
       epoch 512 and returns its full score. The result also depended on the
       spacing, because a set forwarded from one to five cycles earlier
       carried the entry already decayed.
     - medium
     - The /24 table got two window vectors with 256-epoch windows, cleared
       on jumps of 256 or more, so an entry outside them counts as invalid.
       Forwarded sets carry stored scores and stamps, never decayed ones.
     - ``+test=epoch`` (an idle /24 past 512 epochs), ``+test=spacing``,
       ``make model`` (pipeline model)
   * - 17
     - Set A is applied at cycle c and its threshold strobe is due at c+12,
       with commit B pending. A toggle handshake brings B at c+7 to c+10, and
       the strobe for A copies B's thresholds, so descriptors that took A's
       epoch are classified with B's thresholds.
     - high
     - The core raises its acknowledge 16 cycles after ``cfg_load``, after
       the last strobe, so the next set cannot arrive earlier.
     - ``+test=config`` (commits back to back during a flood), ``make model``
       (configuration model)
   * - 18
     - BIST starts while descriptors accepted just before ``engine_ready``
       fell are still in the pipeline. Their reads return BIST data, which
       gives wrong verdicts and false parity drops, although the interface
       owes them correct verdicts.
     - high
     - On a request ``engine_ready`` falls first, and ``bist_start`` follows
       16 cycles later, when the last accepted descriptor has written back
       and its verdict has left.
     - ``+test=bist`` (BIST requested during a flood)
   * - 19
     - The parity arm went with every transfer, so each later commit, such
       as a plain epoch update, and each resend after ``rst_n`` armed it again
       and spoiled another entry.
     - medium
     - The arm is one-shot. ``COMMIT`` clears the shadow arm, a transfer
       clears the committed arm it carries, and a core reset cancels every
       arm committed before or during it (row 25).
     - ``+test=parity`` (an arm followed by epoch-only commits and a core
       reset)

Review of the changes since the plan
------------------------------------

The changes made after the plan was fixed (window vectors for the /24 table,
the commit and transfer, the drain before BIST, forwarding per way, the
counter copy and the reset lengths) were reviewed in the same way. That
review read only the requirements and the description of the changes, and it
worked concrete cases through them. Rows 20 to 33 hold its findings. The
tests and runs named in them have not been run against these rows yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 20
     - ``hresetn`` returns the committed set to its reset values. A later
       ``rst_n`` makes the ``hclk`` side send those values, which software
       never committed, ``engine_ready`` rises, and the epoch falls back to
       0, a backward step that clears the /24 and /8 vectors.
     - high
     - A committed-valid flag, cleared by ``hresetn`` and set by ``COMMIT``,
       is needed for the resend after a core reset. Without a commit since
       ``hresetn`` the engine stays not ready until software commits.
     - ``+test=resets`` (``hresetn``, then ``rst_n``, with no ``COMMIT``
       between)
   * - 21
     - A /16 entry has no window vectors and a 16-bit stamp. Scored 800 at
       epoch 1000, it reads 800 again at age 0 when the epoch moves to 1500
       and back to 1000, while /24 and /8 are cleared. The same happens
       after a wrap at 65,536 and after ``hresetn`` and a commit of the reset
       epoch.
     - medium
     - The /16 table gets two 256-bit window vectors with 256-epoch windows
       like /24, and a 9-bit stamp. Its 65,536-epoch limit is gone.
     - ``+test=epoch`` (an epoch run, a backward step and the wrap at /16)
   * - 22
     - The write of one slot reaches the vectors on the edge at which a
       younger slot's epoch event is applied, and the order was not defined.
       An entry written at epoch 1000 before a commit of 1512 keeps its bit
       through the clear if the write is applied second. An entry written at
       0x01FF before the first slot at 0x0200 lands in the wrong window if
       the write is applied second.
     - medium
     - Sequential order. The write is applied to the vectors as they stand
       before the event. A write that lands after younger slots' events sets
       the current or previous bit by its window, and nothing if a clear came
       between, which its clear generation shows.
     - ``+test=epoch`` (a same-prefix descriptor one to six slots before the
       first slot of a rotation, jumps of exactly 256 and 512, a backward
       step and the wrap, at each level)
   * - 23
     - A ``COMMIT`` at the ``hclk`` edge where a pending transfer loads. The
       pending flag can be cleared while the new set stays committed with no
       transfer due, or the arm can be loaded and also kept for the next
       transfer. The outcome was not defined.
     - medium
     - committed_arm_next = (load ? 0 : committed_arm) | (commit ?
       shadow_arm : 0) and pending_next = commit | (pending & ~load), so a
       commit at the load edge goes to the next transfer.
     - ``+test=config`` (a ``COMMIT`` at every ``hclk`` edge around the load
       edge)
   * - 24
     - ``engine_ready`` can rise in the cycles between ``bist_start`` and the
       banks raising ``bist_busy``, which lets descriptors in while BIST owns
       the SRAMs. Whether the run bit acts as a level or an edge, and what
       clearing it, ``trst_n`` or ``rst_n`` do during a run, was not defined.
     - medium
     - A BIST-active flag, set when the request is taken and cleared only
       when every bank has reported the end of the run, holds
       ``engine_ready`` low. The run bit acts on its synchronized rising edge.
       Clearing it and ``trst_n`` do not stop a run, and ``rst_n`` does.
     - ``+test=bist`` (a run with traffic)
   * - 25
     - An arm committed after a core reset but before the resend is lost,
       because the resend carries no arm. Two arms in two transfers replace
       each other in the core, while the same two commits before one load
       are combined.
     - medium
     - Arms are ORed on the ``hclk`` side and in the core. The resend carries
       the committed arm bits as they stand, and a core reset cancels the
       arms committed before or during it.
     - ``+test=parity`` (an arm committed just after ``rst_n``)
   * - 26
     - The window vectors cost about 4,000 cells per bank (decoders, read
       multiplexers, next-state logic), not 1,088 flops, so the outline and
       the peak clock power derived from the old estimate no longer hold.
     - medium
     - The outline is derived from the placed area at 53% at the first
       placement, and the cell count is recorded.
     - Run record of the bank placement
   * - 27
     - Five 32-bit counter reads span several copies, so accepted plus
       dropped can differ from the descriptors sent.
     - medium
     - A read of ``DESC_ACCEPTED`` captures all five counters, and the other
       four registers return the captured values.
     - ``+test=ahb`` (reads while counting)
   * - 28
     - An ``rst_n`` of 8 edges leaves about 0 ns of margin against the
       ``hclk`` side of the counter handshake, so a copy can be torn.
     - low
     - ``rst_n`` is low for at least 16 core edges.
     - ``+test=resets`` (the minimum length in every cycle of a copy)
   * - 29
     - From a random start state, what ``rst_n`` does to the vectors, the
       clear generation and the previous epoch, and whether parity is checked
       on invalid or not-live ways, was not defined. A stale vector bit or a
       random word could then give a drop or a hit.
     - medium
     - ``rst_n`` clears the vectors, the generation and the previous epoch.
       Parity is checked on live ways only, and a live way is valid if it
       passes and its valid bit is 1.
     - ``+test=resets`` (from a random start state)
   * - 30
     - ``hresetn`` falls just after the request has risen, and whether the
       core takes the set was not defined.
     - low
     - The specification gives the window. The core keeps its complete old
       set or takes the complete new one, depending on whether its
       synchronizer saw the request while it was not holding a set.
     - ``+test=resets`` (``hresetn`` swept over a transfer, with a check for
       a complete set)
   * - 31
     - Descriptors offered in the 2 to 3 cycles after ``rst_n`` falls, and
       counter reads just after a long ``hresetn``, had no stated outcome.
     - low
     - The specification states both. Such descriptors may be accepted and
       are lost without a verdict, and the counter registers read 0 until
       the first copy after ``hresetn`` lands.
     - ``+test=resets``
   * - 32
     - A step from 0xFFFF to 0x0000 compared as plain window numbers looks
       like a backward step and clears the vectors, where it must rotate.
     - low
     - Window numbers wrap, modulo 256 for /24 and /16 and modulo 4,096 for
       /8.
     - ``+test=epoch`` (the wrap)
   * - 33
     - Forwarding whole sets is wrong across a rotation. With a way written
       at 0x0100 and the other way of its set written at 0x02FF two slots
       before a reader at 0x0300, the forwarded set carries the first way as
       live, where the reader must find it two windows old.
     - low
     - Forwarding per way is the rule, and the specification gives the
       reason.
     - ``+test=epoch`` (this case)

Review of the checkerboard backgrounds (release 1.1)
----------------------------------------------------

This review read only the requirements and the change: the specification
text of the memory BIST with both passes, the planned changes to the engine
and to the write-data path at the macros, and the released engine for
reference. It worked every element of both passes through the write data
and the comparators of a 64-bit and the 46-bit word, the boundary between
the passes, the clear after a run and after a reset at any cycle, the parity
of every written word, scan followed by a reset, and the top's sequencer and
``MBIST_STATUS``. Eleven cases held, among them the expected words of every
element (AAAA_AAAA_AAAA_AAAA and 5555_5555_5555_5555 on the checkerboard
pass), ``bist_done`` at edge s+1680, a clear that writes 0000_0000_0000_0001
to every word from the first address on, and a run length that nothing in
the top depends on. The rows below are the faults it showed. Rows are
numbered on from the review of the changes since the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 34
     - A mutant that holds the background flag at 0 runs the solid pass
       twice, and one that swaps the odd and even write bits together with
       the comparator writes 5555... as background 0. Both give no fail bit
       on a fault-free memory, the same clear and the same ``bist_done``
       edge, so a fault-free testbench cannot tell them from the design.
     - medium
     - The testbench plants an intra-word coupling fault through the
       register-file models and checks the written words at the macros'
       write ports.
     - ``+test=bist`` of the ECO's testbench, mutants of the ECO's sign-off
       configuration
   * - 35
     - The plan named the released RTL files as the ones changed. Edited in
       place, they would make ``make`` rebuild the released bank from the
       new RTL, and the ECO's frozen comparison would lose its start.
     - medium
     - The RTL and testbench changes are patches in ``eco/``, applied to a
       copy. ``rtl/`` stays as released, and the ECO has sign-off
       configurations of its own with a ``[frozen]`` table.
     - ``make eco-src``, the lock check
   * - 36
     - After scan without a reset the background flag can be 1 during the
       clear, which would then write AAAA_AAAA_AAAA_AAAB. That word has odd
       parity and its valid bit set, so every /24 way would read as a live
       entry scored 682 in every class.
     - low
     - The odd write bit takes the background only outside the clear. A
       reset after scan remains the rule, as in release 1.0.
     - ``eco/rtl-checkerboard.patch``, ``make check-reset``
   * - 37
     - The text gave release 1.0 about 920 cycles from the request to done,
       while the two releases differ by exactly 6 x 129 = 774 cycles, which
       gives about 926.
     - low
     - Corrected, and the bank's figure is given as the exact edge s+1680.
     - ``+test=bist`` (each macro's writes 1,675 cycles from first to last,
       ``engine_ready`` low for 1,701 cycles), ``make eco-checks`` (1,681
       cycles to every bank idle)
   * - 38
     - A tester that waits the stated 76 ``tck`` cycles after its Update-DR
       reads ``busy``, because the synchronizers and the walk to Capture-DR
       put the first possible ``done`` about 79 cycles after it.
     - low
     - The interface states that the tester polls until ``done`` reads 1.
     - ``make bist-netlist`` polls ``MBIST_STATUS``
   * - 39
     - The new case said that the solid pass cannot find a coupling between
       neighbouring bits. It does find the half that forces a bit to the
       opposite of its neighbour's value (bit 3 forced to 1 while bit 2
       holds 0).
     - low
     - The specification names the fault classes that each pass finds.
     - ``+test=bist`` (planted faults)
   * - 40
     - Bits two apart hold equal values in all four backgrounds, so a
       coupling between bits 1 and 3 is still never seen, and logical
       neighbours need not be physical ones.
     - low
     - None in this change, which aims at neighbouring bits in logical
       order. The plan states the limit. Every pair of bits would need
       1 + log2(64) = 7 backgrounds.
     - none

Review of the spare groups and decap (release 1.2)
--------------------------------------------------

This review read only the requirements and the change: the specification's
section on spare cells and decap with the floorplan it builds on, the
layout stages and make rules of the change, and its two sign-off
configurations, and it inspected the trial layouts. It worked the reach
through from the far corners of the bank's band of logic and the middle of
the top's spine, counted tie loads and tie wires, followed the spare flops
through the scan and reset checks and the clock-tree check, compared the
released and new wiring net by net, and ran the sign-off command's frozen,
structure, equivalence, LVS, DRC, placement, routing, grid, clock and
electrical checks on the trial bank. Among the cases that held: the worst
function cell stands 20.8 um from a spare of some kind in the bank and
52.0 um at the top, against reaches of 29.4 and 64.1 um; no released cell
moved, changed size or went away; a tie cell has at most 16 loads and each
load its own branch; each group keeps a free TIEHIx1 and TIELOx1; all 3,767
scan flops of a bank copy and none of the spares are on the chains; and no
wire changed within 2.3 um of the bank's pin edge. The rows below are the
faults it showed, numbered on from the review of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 41
     - The reach assumes a 5.1 kohm drive, but the sum output of a full
       adder drives at 21.9 kohm. ``_28548_/SN`` in the bank keeps 110.0 ps
       at SS, and a fix through the nearest spare AND2x2, 14.1 um away,
       adds 129.6 ps. The reach for such a fix is 8.9 um in the bank and
       25.2 um at the top, and 151 and 10 full adders stand further than
       that from a spare.
     - medium
     - None in this release. The specification states the adders' reach and
       that such a fix can be made with metal alone only where the path
       keeps more slack.
     - none
   * - 42
     - The lock, design and bench checks of the 1.2 configurations, as CI
       runs them, empty the sign-off runs' folders, so a run between the
       bank's and the top's sign-off leaves the top's ``levels`` check
       without the bank's report and the project's checks without their
       netlists and parasitics.
     - medium
     - Those checks run under names of their own (``-D run=-bench``).
     - ``make spare-bench``, then the release run
   * - 43
     - The goals did not measure what the specification said. The rerouted
       nets count the tie nets themselves (212 in the bank, 132 of them
       released), and the added cells leave out the two spare tie cells of
       each group (440, not 480).
     - low
     - The specification and both configurations give the figures as the
       sign-off command counts them; the added cells are bounded from both
       sides.
     - sign-off ``goals``
   * - 44
     - The router moved released wires beside the tie wires, among them a
       jog on the clock leaf net ``clknet_leaf_3__04203_`` and wires of
       register-file nets on M5. Setup at SS moved by 0.24 ps and hold at
       FF by 0.01 ps in the flow's timing.
     - low
     - None in this release. The specification states that the frozen
       check compares the clock tree's cells, places and sinks, not its
       wires.
     - sign-off ``slack``, ``frozen``
   * - 45
     - Ten of the bank's 80 tie nets climb to M5 or M6 (``spare_4_lo1``
       runs 18.0 um up to M6), the layers that the bank's pins and straps
       compete for.
     - low
     - None. They take 40 um of M5 and M6 in all, and the specification
       states it.
     - ``make spare-cells`` (tie wire per layer)
   * - 46
     - The top's global route of the tie nets wrote no guides, because the
       top is read from its DEF with no global routes and the nets were made
       before the incremental route began.
     - low
     - The tie nets are made inside the incremental global route, and the
       stage fails unless every tie net has a global route.
     - ``make spare-top`` (stage ``2_ties``)
   * - 47
     - The specification placed groups between the register files, where no
       row stands, chose strengths that the levels do not use most, left the
       decap out of the added leakage and compared it with the wrong power.
     - low
     - Corrected: 20 groups in the band of logic, the x4 inverter and buffer
       named as the strong pair, 54 uW with the decap, against the top's
       279 mW workload power.
     - ``make spare-cells``, ``make spare-bank``
   * - 48
     - The groups hold no clock gate, latch or delay cell, a register-file
       input needs about five hold buffers while a group holds two, two of
       the top's spare flops stand 51 to 54 um from the nearest clock
       buffer, and every spare is marked not to be touched.
     - low
     - None in this release. The specification and the integration notes
       state what a metal-only change must bring or clear.
     - none

Review of revision 2 as a metal-only change (release 1.3)
----------------------------------------------------------

This review read only the requirements and the change: the revision 2
RTL patch, the change tables and the script that derives them, the layout
stages, the two 1.3 sign-off configurations, and the 1.2 and 1.3 netlists,
placements and databases. It timed the changed paths in the timer on both
releases' netlists, ran the derivation on altered inputs and read the
sign-off command's trial runs of both levels without the function checks.
Among the cases that held: the /8 severity paths keep at least 195.0 ps of
setup slack at SS (214.9 ps in 1.2) and the bank's worst stays at 39.4 ps;
hold at FF stays at 5.98 ps in the bank and 4.49 ps at the top, the
nearest new bank wire has 10.6 ps, ``data_shift[29]`` 52.0 ps and
``hrdata[1]`` 111.1 ps; no input is open and no tie net has more than 16
loads; the 548 spares that the change did not take keep their do-not-touch
mark; the scan chain list is the same as in 1.2, the three unread /8
severity registers among it; the identifier terms are 1 for exactly one
of 256 instruction and state values and 0 for exactly one of 64 AHB words;
and the frozen exceptions match exactly the 40 and 4 changed endpoints.
The rows below are the faults it showed, numbered on from the review of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 49
     - Derived again on the 1.3 top for an IDCODE of 0x35250001, the table
       takes ``spare_16_or2x2`` a second time, although it already drives
       ``data_shift[29]``, and names its output net after the existing one,
       so two flops would share one driver. The top's spares get their
       do-not-touch mark back after the DEF is read, so the connect stage's
       guard passes too.
     - medium
     - A spare counts as free only with its inputs on its own group's tie
       nets and its output open, a new net's name must not exist, and the
       connect stage stops where a spare's new net exists already.
     - the same derivation now takes ``spare_18_or2x2``
   * - 50
     - The committed tables are never compared in a build, so a rebuild
       that renamed a 1.2 net or buffer would make another change
       unnoticed.
     - medium
     - The connect stage takes a derived table only where it equals the
       committed one.
     - a copy of the committed table with one cell changed stops the bank's
       build before the connect stage
   * - 51
     - In a copy of the bank netlist where the hold chain to
       ``u_level24.slot_step[6]/SI`` starts behind the bit 0 reader buffer,
       the derivation gives the same table, which would shift
       ``view_severity[1]`` into that chain. Equivalence runs with
       ``scan_en`` at 0 and cannot see it.
     - low
     - The derivation stops where a reader that it moves also leads to a
       scan input.
     - the altered netlist now stops the derivation
   * - 52
     - With one target net misspelt, the connect stage creates the net and
       leaves an adder input floating until the structure check.
     - low
     - Nets are created only for spare outputs, a missing target stops the
       stage, and every changed net must have exactly one driver.
     - ``make rev2-bank`` (stage ``1_connect``)
   * - 53
     - The connect stage set every locked cell to placed, so the bank's 872
       tap and edge cells lost their lock.
     - low
     - The stage unlocks only the cells that it locked. The 1.3 bank holds
       872 locked cells, as 1.2 does.
     - ``make rev2-bank``
   * - 54
     - The table's delay counted the new wire alone: 23.4 ps for the TAP
       change that costs 64.2 ps of slack at sign-off, and 25.3 ps for the
       AHB change that costs 44.7 ps.
     - low
     - The table gives each connection's stage delay, with the driver's
       arc into all its loads. The slack through every rewired pin is
       reported on 1.2 and 1.3 (``make rev2-timing-reports``).
     - ``runs/rev2.rst``

Review of the 1.25 GHz speed grade (release 1.4)
------------------------------------------------

This review read only the requirements, the grade's targets and the plan's
section on the grade, and ran nothing. Among the cases that held: a
descriptor keeps 800 - 27 - 400 = 373 ps from the west pin to its register
and a verdict 418 ps from its register to the east pin; the bank's port
split gives 480 ps outside and 293 ps inside, with the uncertainty counted
once; the latency in cycles does not change, so a score return from the
farthest bank keeps its stages; the drop shares add to 2.4% at peak and 3%
at 1.25 times peak, and the register-file powers scale to 4.444 and 1.667
mW; the SLVT share comes to about 3% against 32%; the class table's counts
agree (88 endpoints a bank, 704 flat); and hold does not depend on the
period. The rows below are the faults it showed, numbered on from the
review of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 55
     - The bank's spare pitch of 17 um breaks the plan's own bound of pitch
       plus 7.5 um within the 19.4 um reach, which allows 11.9 um. A cell
       in a tile's corner with its group 4 um away could be 25 um from a
       spare.
     - high
     - The plan now gives the bound as a worst case and the reach check as
       the criterion. The check sums the x and y distances from every
       function cell to the nearest spare of each kind, and a corner cell
       is also served by the next tile's group. The pitches tried are
       listed with their measured reach.
     - ``make grade-reach`` on the sign-off outputs (bank 18.7 um within
       19.4 um, top 25.7 um within 26.3 um); the bank with group 0 alone
       fails
   * - 56
     - No figure shows that synthesis at 800 ps fixes the forwarding and
       saturating add, a loop of one cycle that must lose 49 ps of 764 ps
       of logic. The synthesis estimate's only figure is a BIST port path.
     - high
     - The plan sets the pass condition (setup slack at SS in ``func`` and
       ``bist`` on the routed grade for every class) and the next step
       should a class still miss after three layout attempts (the
       saturation compare beside the sum).
     - ``make grade-path-classes``: every setup endpoint under 40 ps of
       slack on the grade's sign-off netlists, by class
       (``runs/grade.rst``)
   * - 57
     - The register-file pipelines, the worst class at -49.4 ps, were left
       out of the SLVT cones, and their logic after the 240 ps read must
       lose 10%. The register files' clock arrives 35 ps after the
       capturing flops'.
     - medium
     - Synthesis is free to use SLVT on every path. Balancing the register
       files' clock is held back for a second attempt, because it costs
       hold on their write inputs.
     - ``make grade-path-classes`` (class ``register file pipes``)
   * - 58
     - The worst copy's 1.45% at 1.25 times peak is below the top's own
       sign-off drop of 1.49%, though the levels' drops add.
     - medium
     - The plan now keeps the two cases apart: the sign-off ``ir`` check
       takes every register file at the specification's power, every bank
       at its peak at once, and the per-copy check floods one bank, as the
       peak workload does, at 1.25 times its power.
     - sign-off ``ir`` at both levels; ``make check-drop`` on the grade
   * - 59
     - The bank's power terms add to 35.4 mW, not 34.3 mW, and the top's
       311 mW leaves nothing for its own cells beside eight banks of 39 mW.
     - low
     - The plan starts from the specification's 25.5 mW of register files
       (28.3 mW at 1.25 GHz) and gives about 38.4 mW a bank.
     - sign-off ``power`` at both levels
   * - 60
     - Synthesis misses the bank's 293 ps inside budget by 19 ps on a BIST
       fail output, which a port register at its pin would not.
     - medium
     - The synthesis estimate counts a port buffer and wire of its own. The
       plan points to the routed bank's output paths, which the sign-off
       ``slack`` check times in ``bist`` at SS.
     - sign-off ``slack`` and ``sdc`` of ``rpe_bank_1250mhz``
   * - 61
     - The plan gave two hold margins, and a hold buffer ahead of a
       register that ends a setup-critical path would slow it.
     - medium
     - One statement: the flow repairs with 6 ps at FF and sign-off needs
       0 after the 8 ps uncertainty. The record gives the worst setup slack
       of the routed grade, above which every hold-repaired endpoint lies.
     - sign-off ``slack`` in ``func``, ``bist`` and ``shift`` at FF
       (``runs/grade.rst``)
   * - 62
     - "53% with a tolerance of 1%" does not say 53.53% or 54%, nor whether
       it is a limit.
     - low
     - The plan says that the check holds the 1.0 to 1.3 banks within 52%
       to 54% of the core and reports the grade's figure against 53%,
       since the grade keeps the 1.3 outline.
     - ``make grade-checks`` (outline: 54.2%, reported)
   * - 63
     - The table said "as in 1.0" where the text said 1.3. (The loss of
       88.9 ps and a fifth of 888.9 ps that the review also gave follow a
       period of 888.9 ps; the constraints use 888.8 ps.)
     - low
     - The table now says that these items are those of 1.0, kept through
       1.3.
     - none
   * - 64
     - The top's +12.1 ps and the score returns' margin come from the 1.3
       layouts, shift-mode hold is quoted for 1.3 only, and the SLVT share
       is an estimate from synthesis.
     - low
     - Every figure of the grade is taken again from its own layouts.
     - sign-off of both levels in every mode at SS and FF, ``make
       check-flat-timing`` and ``make check-slvt`` on the grade

Review of the area and power recovery (release 1.5)
---------------------------------------------------

This review read only the requirements, the grade's targets and the plan's
section "1.25 GHz grade, area and power recovery", and ran nothing. Among
the cases that held: a write input gains the lag and the lead, about 38 ps
at FF, which clears the 50 ps that a file asks with the bank's 6 ps margin;
a descriptor input needs 33 ps of delay before derates and margin; trimming
seven of eleven buffers gives back about 181 ps at SS; the scan shift check
does not depend on the 10 ns period; the worst copy's drop scales to about
1.59% against 3%; the power goals lie below 1.4's at both levels; and the
SLVT shares are far from 32%. The rows below are the faults it showed, each
with the change to the plan and the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 65
     - At the lead window's floor of 5 ps at FF, a write input of a file
       that lagged 14 ps in 1.4 keeps -18 + 14 + 5 - 1.9 = -0.9 ps and
       needs hold cells again.
     - medium
     - The FF floor is 10 ps, derived from the least lag of 1.4 and 2 ps
       of added derate, and the check also fails where a path at the
       files' pins misses.
     - ``make recovery-file-clock`` (lead and the four path groups in
       every mode at SS and FF)
   * - 66
     - The window's ceilings did not protect the planned slacks: a lead of
       100 ps at SS left the write setup at +86.5 ps, a lead of 45 ps at
       FF the read hold at +126.9 ps. The gain on the write hold was given
       as 28 to 58 ps and the lead at SS as 25 to 65 ps without a
       derivation.
     - medium
     - The SS ceiling is 85 ps for a write setup above +100 ps, the read
       hold is planned above +120 ps, and the changes are given as lag
       plus lead at each corner.
     - ``make recovery-file-clock``
   * - 67
     - The read setup of "above +60 ps" depended on the files' access time
       and derate, which the section did not give.
     - medium
     - The 1.4 figures are the worst paths on the sign-off parasitics with
       the 10% derate of the typical-only views applied, early at FF and
       late at SS, and marked as estimates.
     - ``make recovery-file-clock``
   * - 68
     - The forwarding and saturating add was lowered from +28.1 ps to
       "above +15 ps" without a reason.
     - medium
     - The plan says that no fix acts on this register-to-register class
       and that a new placement and tree move it by a few ps, so it is
       planned above +20 ps.
     - sign-off ``slack`` of the bank; timing reports of 1.5
   * - 69
     - The descriptor padding left out the 5% derates, which add about 5
       to 7 ps, and did not name the input behind +7.4 ps or its cells.
     - medium
     - The plan adds the derates (44 ps, four or five buffers) and names
       ``desc_data[24]`` with 11 hold cells.
     - sign-off ``slack`` of the top at SS and FF; ``runs/recovery.rst``
   * - 70
     - Shift hold near the register files was not quantified; the tree
       near the files changes where their buffers leave the leaves'
       parents.
     - medium
     - The plan states that the chains are unchanged and judged by
       sign-off in ``shift`` at FF.
     - sign-off ``slack`` in ``shift`` at FF at both levels
   * - 71
     - BIST writes launch from the BIST controller's registers, not from
       the pipeline behind +219.5 ps, and no BIST figure was given.
     - high
     - The file check times the four groups in ``bist`` as well as in
       ``func`` and ``shift``. On 1.4 the worst write setup at SS in
       ``bist`` is the same +219.5 ps.
     - ``make recovery-file-clock`` (``bist`` rows)
   * - 72
     - The drop figures seemed to disagree: the top's 1.66% exceeds the
       worst copy's 1.61%, and the power used for scaling was TT.
     - low
     - The plan keeps the two cases apart (every bank at peak against one
       bank flooded at 1.25 times peak) and notes that both are dominated
       by the unchanged register files.
     - sign-off ``ir`` of both levels; ``make check-drop`` with the maps
       of the eight copies
   * - 73
     - Hold at FF was planned at +3 ps below the repair margins with no
       figure for the gap between the last repair and sign-off.
     - high
     - The plan gives 1.4's gap (within 1 ps in the bank) and plans +2
       ps. The first top of 1.5 read +1.2 ps at sign-off where the router
       read +3.6 ps on ``scan_in[1]``, so the top now repairs hold in its
       routed ECO stage on the extracted wires, to 8 ps, with the
       constraints read again there (+5.6 ps at sign-off).
     - sign-off ``slack`` at FF at both levels; ``make
       check-flat-timing``
   * - 74
     - The rule of half the hold cells of 1.4 was not stated, the class
       estimates could exceed it, and the counts of one repair call were
       mixed with a stage's.
     - high
     - The plan states the rule (1,232 and 837), gives the counts of both
       levels taken through global routing before the layout (1,023 and
       670), and says which counts are a stage's.
     - ``make recovery-accounting`` (fails where a level keeps more than
       half)
   * - 75
     - The bank's power margin of 0.04 mW was not derived, and a small
       rise in the rebuilt tree would take it.
     - medium
     - The goals carry 1% of the cells' own power for a new placement
       and tree. They first read 38.07 mW and 308.9 mW; the top of 1.5
       took 309.06 mW, and the derivation was corrected to count only the
       internal power and leakage of the cells taken out, since the
       switching of their wires stays: 38.11 mW and 309.9 mW.
     - sign-off ``goals`` of both levels
   * - 76
     - Removing the crosstalk buffers was not shown harmless for the long
       nets over the banks, the score returns and the verdicts, and the
       resets lose their noise buffering.
     - medium
     - The plan states that sign-off checks slew, load and timing on
       these nets and not noise, and lists the resets' noise as unchecked.
     - sign-off ``slack`` and ``electrical`` of the top; timing reports
       of 1.5
   * - 77
     - The SLVT rule, its count and the top's 4.3% against 3.9% were
       unclear, and the bank's "under 4%" had no reason.
     - low
     - The share is that of ``make check-slvt`` over the standard cells,
       and the router's own count is named as such.
     - ``make check-slvt``
   * - 78
     - Hold at SS and setup at FF at the files, and the port registers'
       clock after the tree change, were not planned.
     - low
     - The file check reports all four groups at both corners, and the
       port registers' arrival is held by sign-off's ``clocks`` check.
     - ``make recovery-file-clock``; sign-off ``clocks``
   * - 79
     - Wording: "nothing else" though the layout changes, "three
       settings", "14 for the register files", and the spare reach tied
       to 1.4's figures.
     - low
     - The section says that the layout changes inside the same
       footprint, names two settings and a hook file, one buffer for each
       of the files' 14 clock pins, and points to "Reach and pitch".
     - none

Review of the three-way derivative (release 2.0)
------------------------------------------------

The derivative's plan and limits were first reviewed against the
requirements and the budgets. Its rows are 80 to 84 below, each with the
run that settles it. The specification's section "Three-way derivative"
was then read by a reader who got only the requirements and that section,
and who worked nine cases through it by hand and ran nothing else. Among
the cases that held: every tie in a full set is decided by the rule, and
the lowest (sum, way) of the written way and the lesser of the other two
equals the sequential choice for every written way (checked exhaustively on
small sums); a parity drop in any one way makes the next miss write that
way; the 82-bit ``MBIST_STATUS`` puts the new files of bank b at bits
6 + 10b, 7 + 10b and 10 + 10b; the top of 4 x 120 + 18 + 40 = 538 um by
2 x 100.8 + 9.99 + 57.3 = 269 um is twice as wide as tall; a third spine
stage would give 172 um a stage and a latency of 15 cycles; and the files
draw 37.5 mW a bank, about 48 mW with the logic, 390 mW in all. Rows 85 to
99 are the faults it showed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 80
     - Scaling the two-way part's drop budgets by the early power density
       gave the bank 0.85% and the top 1.72%, so the locked split of 0.6%
       and 1.8% seemed to starve the bank, and the plan's reason for the
       split did not match its own figures.
     - high
     - The split stands, scaled from release 1.3's measured drops (0.26%
       and 1.49%) rather than from its budgets: the derivative needs about
       0.3% in the bank and 1.6% to 1.7% at the top. The drop near the file
       row is checked on an early grid before the grid is fixed.
     - The router's drop on the first placed bank (0.49% VDD, 0.49% VSS at
       53.4 mW); sign-off ``ir`` of both levels; ``make 3way-checks``
       (per-copy drop of eight copies)
   * - 81
     - A miss right after a write to the same set compared the written sum
       with both other ways and combined the results, about 25 to 35 ps
       more in the loop in LVT at SS.
     - high
     - The lesser sum of the other two ways and its number are formed for
       each way from the view-stage registers, the descriptor ahead's
       registered choice selects one, and the loop keeps one compare.
     - ``make model`` (three-way pipeline model); the testbench's
       three-way cases; the placed loop in ``runs/3way.rst``
   * - 82
     - The cell ceiling of twice the estimate lets a bank whose files were
       synthesized as flops pass the size check.
     - medium
     - The ceiling stays twice the estimate, as for every level. Such a
       bank holds fewer than ten files, which the floorplan check fails,
       and breaks the utilization window.
     - ``make 3way-floorplan-selftest`` (the floorplan check fails on a
       row of files other than the expected one); outline check
   * - 83
     - The derivative's limits carry no outline, so a bank drawn far
       below 53% utilization passes every locked check.
     - medium
     - Both outlines are written in the plan at freeze and join the
       derivative's limits then, as die-area goals.
     - Section "Freeze" of the plan; the outline check of
       ``make 3way-checks``
   * - 84
     - Ten files with five pin channels need about 111 um of edge against
       a side of about 106 um, and a bank that is not square breaks the
       top's 2:1 with the base's strips.
     - medium
     - The files stand in one row in a rectangular bank, and the floorplan
       stage derives the south strip so that the top stays twice as wide
       as tall with every channel under 10 um.
     - The floorplan check (files, channels) on the first placement; the
       outline check (aspect, gaps, strips, spine)
   * - 85
     - The spine's fallback of a third stage was planned for requests only.
       Returns run 189 to 250 um a stage from the west banks to the east
       strip, and a stage on each side would give a latency of 16 cycles,
       over the bound of 15.
     - high
     - The plan gives the return lengths too, allows at most one added
       stage, on the side that misses, and states the latency. The first
       layout met both sides with over 90 ps at SS, so no stage is added
       and the latency stays 14.
     - Setup of the top's first layout (+90.6 ps worst); sign-off
       ``slack`` and the latency goal of the top
   * - 86
     - Rivals registered at edge 6 would put a compare behind the decay and
       sum of a way forwarded from two descriptors ahead, in the view
       stage, a path that was neither named nor timed.
     - medium
     - The rivals are formed after edge 6 from its registers, in parallel
       with the loop, so the view stage keeps its base logic. The rival
       paths are timed with the loop.
     - ``make 3way-loop``: loop +143.5 / +155.1 ps, rivals +61.8 /
       +63.9 ps on the placed bank
   * - 87
     - The rule for the descriptor behind a write was not stated: which
       tag, validity, parity and sum the written way takes, that a hit
       ahead selects by its hit way, and what a poisoned write leaves.
     - medium
     - The plan says that the written way is taken whole from the write
       ahead, that the select is keyed on the way written (hit or miss),
       that a poisoned write leaves the way invalid, and that a descriptor
       in another set takes the least of three.
     - Three-way pipeline model; the testbench's three-way cases
       (poisoned write ahead, hit ahead, miss after write at every
       spacing)
   * - 88
     - "Forwarding unchanged" did not say how three ways are forwarded at
       once, with a poison bit each, nor whether a replaced stored word is
       checked for parity.
     - medium
     - The plan says that each way is taken from the newest of four
       sources, that three ways can come from three descriptors, that the
       way number is two bits, and that a replaced stored word is not
       checked.
     - Three-way pipeline model; the spacing run and the three-way cases
   * - 89
     - The channel track count was wrong (42 M3 tracks in 6 um, where M3
       has a 36 nm pitch), and the M5 straps over the files were not set
       against the nets that leave over them.
     - medium
     - The plan gives about 180 M3 and 135 M5 tracks in a 6.5 um channel
       and the M5 strap pitch of 1.8 um over the files.
     - Global route of the first bank without overflow, and routing with
       no violation
   * - 90
     - The outlines were not given, and the targets that differ from the
       requirements (80 files, the cell estimate, the outlines) were not
       listed.
     - medium
     - The plan lists what differs from the two-way part and gives both
       outlines and die areas at freeze.
     - Section "Freeze"; outline check
   * - 91
     - The drop figures of release 1.3 did not add up (0.26% + 1.49% at
       peak is 2.19% at 1.25 times, against a worst copy of 1.45%).
     - medium
     - The plan states what each figure holds: the level checks count
       every bank at peak, while the per-copy check floods one copy at a
       time with the workload and adds each point's bank and top drops.
     - Sign-off ``ir`` at both levels; per-copy drop of ``make
       3way-checks``
   * - 92
     - The formula for the south strip counted the side strips twice.
     - low
     - T = 2W + 8.99 + S - 2H - 9.99.
     - Outline check
   * - 93
     - The row sum was ambiguous about the track alignment and the core
       margin, and the square bank's row was given as 114 um.
     - low
     - The sum is written term by term on the bank's core.
     - The floorplan stage's channel width (3.30 um a share, 6.59 um a
       channel)
   * - 94
     - The loop's need for a restructure rested on 1.3's bank slack, not on
       the loop's own.
     - low
     - The plan gives the trial netlist's loop before and after the
       restructure, at 888.8 and 700 ps.
     - ``runs/3way.rst``
   * - 95
     - The early file clock's skew and which flops share it were not
       stated, nor the write setup at SS that the lead costs.
     - low
     - Only the files' clock pins hang on the early branch, and the file
       clock check measures the lead and the four path groups.
     - ``make 3way-file-clock``; sign-off ``slack`` in ``shift`` at FF
   * - 96
     - The TAP instruction and the validity and clearing of the fail bits
       were not restated for the derivative.
     - low
     - The plan restates them.
     - BIST netlist simulation with faults in files 4, 5 and 8
   * - 97
     - The base IDCODE was not shown beside the new one, and manufacturer
       0 is not a JEDEC code.
     - low
     - Both values are given; the integrator sets bits 11 to 1 as for the
       base.
     - ``tap`` and ``revision`` runs
   * - 98
     - The /16 file of way w was file w in one place and file 6+w in
       another.
     - low
     - Files are numbered m = 0 to 9 in both documents.
     - none
   * - 99
     - The drop report for each way, and for a way that is forwarded, was
       not stated.
     - low
     - The plan says that a drop is reported per level, whatever the way,
       and that a replaced stored word is not checked.
     - The ``parity`` run and the three-way parity cases

Review of the derivative's first full pass (release 2.0)
--------------------------------------------------------

This review read what had landed of the derivative's first full pass: its
records, its project checks and their outputs, and the sign-off runs. The
rows below are the faults it showed, numbered on from row 99, each with its
failing case, its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 100
     - The derivative's run record linked its two layout pictures as
       ``../rpe_bank/`` and ``../rpe_top/``, which point outside ``runs/``,
       and its sign-off excerpt named the folder that the build link
       resolves to where the other records name ``build/``.
     - low
     - The links count from ``runs/``, and the excerpts give paths from
       the root of the checkout, as the record says.
     - none (documents)
   * - 101
     - Flat timing read -3.8 ps of hold at FF on ``desc_data[58]`` and the
       record blamed the west strip's clock. The check had read the
       constraints before the parasitics, so its reference register (bank
       2's ``u_level24.write_generation``) was picked from arrivals without
       wire delay. On the wires it is clocked at 230.0 ps (early), 12.2 ps
       before the register that the mean on the wires picks.
     - medium
     - The derivative's flat timing reads the constraints after the
       parasitics, as sign-off does. The west strip's registers then stand
       at the engine's mean (260.2 against 259.1 ps at FF), and the input
       reads +8.4 ps on the same outputs; nothing in the layout changes.
     - ``make 3way-checks`` (flat timing); ``make 3way-port-timing``
   * - 102
     - The bank's timing report read +1.1 ps of hold at FF where sign-off
       read +3.8 ps on the same layout and parasitics. Its reference
       register, ``u_level24.history1_scores[30]`` at 114.8 ps, was picked
       before the parasitics were read; sign-off's is at 118.0 ps.
     - low
     - The derivative's timing reports read the constraints after the
       parasitics and give +3.8 ps.
     - ``make 3way-timing-reports``
   * - 103
     - 8 of the 126 return merge registers stood 11.0 um from the spine's
       east end against the plan's 10 um. Cells that global placement left
       in their rows pushed them west when they were legalised.
     - medium
     - The registers are legalised in a region of their own, the spine's
       last 10 um; all 126 stand within 9.95 um. Returns keep +124.3 ps of
       setup at SS and +8.2 ps of hold at FF.
     - ``make 3way-checks`` (outline, on the routed top); ``make 3way-returns``
   * - 104
     - The port timing of the top's views against flat timing was not
       given for the derivative, though an integrator of 1.5 had it
       (-50.8 ps of clock-to-output on the verdicts at 4 fF).
     - low
     - Port timing per group, at SS and FF in every mode, top alone and
       flat, with the reference and mean arrival behind each difference;
       the hand-off check gives the views against flat.
     - ``make 3way-port-timing``; ``make handoff``
   * - 105
     - Mutant survivors bank 19 and top 92, 93, 101 and 110 were said to
       change nothing at the ports on reasoning alone.
     - medium
     - Each is proved equal to the design, with no depth bound, on the
       unit that holds it under the specification's input rules, and each
       proof has a companion that fails (a killed mutant, or the proof with
       one input rule dropped). What carries the proofs from the units to
       the ports is listed in ``runs/3way.rst``.
     - ``make 3way-survivors``
   * - 106
     - The way choice's equivalence with the two-compare form was proved
       once outside make.
     - low
     - A proof in make with a hand-written two-compare reference; a tie
       turned the wrong way fails at sums 2, 2, 2 with way 2 written ahead,
       and a reversed tie bit in the RTL at sums 1093, 68, 68.
     - ``make 3way-choice-equiv``
   * - 107
     - Sign-off's equivalence of the routed bank rested 4 of its 15,991
       compare points on random cycles: the parities of the /24 read words
       (``u_level24.fetch_failed[0]`` and ``[2]``) and of the written words
       (``u_level24.write_word[0]``, ``u_level8.write_word[0]``), which
       synthesis builds from full-adder sums and AND-OR gates so that no
       inner node matches the RTL's XOR trees.
     - medium
     - The equivalence checker proves the routed bank equal to the RTL
       whole, in 5 s, and finds a difference when one XOR in a parity tree
       is made an XNOR.
     - ``make 3way-bank-equiv-final`` and its self-test
   * - 108
     - The derivative's spine stages are about 266 um and its nets are not
       buffered against crosstalk, but no coupling figure was given.
     - medium
     - The coupling share, driver slew and a first-order noise estimate of
       377 nets of the routed top are reported, and the nets over a share
       of 0.45 are listed in the integration notes. Noise itself is not
       analysed.
     - ``make 3way-coupling``
   * - 109
     - Nothing checked that a fast timing view was written with the fast
       corner alone; with several corners loaded, a view takes the slow
       delays and hides hold misses at the level above.
     - medium
     - The hand-off check holds every clock-to-output arc and minimum
       period of a fast view below the typical and slow ones; a slow view
       given as the fast one fails, and so does a fast view written with
       both corners loaded.
     - ``make handoff``

Review of the TAP update edge and BIST status (releases 1.6 and 2.1)
--------------------------------------------------------------------

This review read only the requirements, the plan's section "TAP update edge
and BIST status" with the sections that it changes, the interface's TAP
section and memory BIST cases, and the RTL patches. The rows below are
numbered on from row 109.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 110
     - IDCODE is the same on a mended and an unmended part, so test
       software cannot tell whether a run written with ``tck`` stopped will
       start, or whether a status read right after ``rst_n`` can show a
       false pass.
     - medium
     - None in the RTL: the mend changes no identifier and adds no
       feature. The integration notes list the releases that carry it, and
       a tester of 1.3, 1.5 or 2.0 keeps ``tck`` running after a run is
       written and waits 3 ``tck`` cycles after ``rst_n`` before a status
       read.
     - integration notes, "Releases 1.6 and 2.1"
   * - 111
     - The tops are synthesized and laid out again rather than changed by
       a script on their routed databases, so the 1.125 GHz part loses 1.3's
       metal-only layout and the crosstalk buffers of 1.0, and the frozen
       table holds only ports, pins and outline.
     - medium
     - None: a new layout was chosen over an ECO on the routed tops, and
       each is signed off whole with its release's locked limits, the same
       bank, outline and pin places. The flow of 2.0 drops the crosstalk
       buffers, as in 1.5 and 2.0; noise stays among the items not
       analysed.
     - sign-off of ``rpe_top_*_tap``, ``frozen``
   * - 112
     - ``bist_done`` is reset at the next ``clk`` edge, so with ``rst_n``
       falling 0.3 ns before a rising ``tck`` edge, a capture 40.3 ns later
       (the third edge) still reads done 1.
     - low
     - The interface gives three ``tck`` cycles after ``rst_n``; such a
       capture reads the completed run's fail bits, which the case allows.
     - ``+test=bist``
   * - 113
     - The plan said a request lowers done within four core cycles; done
       follows ``pending``, one edge after ``ready_allow``, so it is five.
       It also said status is captured only after a change of instruction,
       which polling contradicts.
     - low
     - Five cycles, and the first capture after a request follows a change
       of instruction.
     - plan, "Test access port"
   * - 114
     - The interface referred to a section of the integration notes that
       did not exist.
     - low
     - The section "Releases 1.6 and 2.1" gives what each release does.
     - integration notes
   * - 115
     - The derivative's paragraph still described the fail bits of 2.0.
     - low
     - It names the sequencer's 80-bit register of 2.1.
     - plan, "Identifiers and BIST"
   * - 116
     - A table of one bank and one top outline stood in the new section,
       which covers three parts, without naming its part.
     - low
     - The table is the derivative's, which the new section had cut off
       from the end of "Freeze"; it stands there again.
     - plan, "Three-way derivative", "Freeze"
   * - 117
     - The new comment in the sequencer was three capitalized sentences.
     - low
     - One lower-case comment of two lines.
     - ``eco/tap/rtl-tap.patch``
