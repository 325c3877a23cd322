Design review
=============

The rows below were found by reviews that read only the requirements and the
plan, worked concrete cases through it step by step and recomputed its
budgets, reporting only faults they could show with a failing case.

Review of the plan
------------------

Rows 1 to 13 come from the first review of the plan and rows 14 to 19 from a
second one, whose six cases all held for the plan. Every row is fixed in the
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
     - Trial placement of ``rpe_bank`` at the slow corner (``make place``),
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
       (``make place``), placed cell counts in the run table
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
     - Four-state reset simulation with ``tck`` stopped (``make signoff``),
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
       ``engine_ready`` low until it lands, and the core's copy kept through
       ``hresetn``.
     - ``+test=resets`` (each reset alone at its minimum length, in traffic
       and in each cycle of a transfer), ``+test=config``
   * - 9
     - An /8 entry saturates at epoch 7 and goes idle. At epoch 39 its age is
       (39 - 7) mod 32 = 0, so it returns 1023 undecayed and polices
       legitimate traffic.
     - medium
     - Two window vectors per bank make every /8 entry that is not from the
       current or previous 16-epoch window read as zero. The /24 table has
       the same protection (row 16).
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
     - Placement of ``rpe_top`` at the slow corner (``make place``) and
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
     - The bank outline is sized from placed area with the buffers, about
       90 um square, and ``WAYS`` is judged on placed cells.
     - Trial placement of ``rpe_bank`` (``make place``), with placed cells
       and utilization in its run record, and the floorplan check in CI
   * - 14
     - ``hresetn`` falls while the core is still capturing a committed set.
       The shadow registers feeding the crossing reset under it, so the core
       takes reset values or a mix, such as thresholds of 0 that give class 7
       to every descriptor. A toggle request cleared from 1 to 0 also looks
       like a new request.
     - high
     - A transfer register without reset, loaded only when a transfer
       starts, under a four-phase request that ``hresetn`` clears. A
       transfer starts only after the synchronized acknowledge has been low
       for 16 ``hclk`` cycles, so a late acknowledge of an abandoned transfer
       is not taken for a new one.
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
       clears the committed arm it carries, and the transfer after a core
       reset carries none.
     - ``+test=parity`` (an arm followed by epoch-only commits and a core
       reset)
