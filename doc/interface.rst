Brookings-RPE interface
=======================

``rpe_top`` takes one descriptor per core cycle on its west edge and returns
one verdict per accepted descriptor on its east edge, both on ``clk``.
Software reaches the configuration and the counters through an AHB-Lite slave
on ``hclk``, and memory BIST through an IEEE 1149.1 TAP on ``tck``. Both are
on the south edge, with the clocks, resets and test pins. The function behind
the ports is specified in ``doc/plan.rst``. Each of the eight ``rpe_bank``
partitions connects only to ``rpe_top``.

rpe_top ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 21 40

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - 888.8 ps period
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous, low for at least 16 ``clk`` edges
     - core reset, active low, synchronized inside
   * - ``desc_valid``
     - in
     - 1
     - west
     - ``clk``, 400 ps input delay
     - descriptor valid
   * - ``desc_data``
     - in
     - 64
     - west
     - ``clk``, 400 ps input delay
     - descriptor
   * - ``engine_ready``
     - out
     - 1
     - west
     - ``clk``, 355 ps output delay
     - level, high when descriptors are accepted
   * - ``verdict_valid``
     - out
     - 1
     - east
     - ``clk``, 355 ps output delay
     - verdict valid
   * - ``verdict_data``
     - out
     - 32
     - east
     - ``clk``, 355 ps output delay
     - verdict
   * - ``hclk``
     - in
     - 1
     - south
     - 2.0 ns period
     - AHB-Lite clock
   * - ``hresetn``
     - in
     - 1
     - south
     - ``hclk``, 1.0 ns input delay, low for at least 2 edges
     - AHB-Lite reset, active low, released synchronously
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 48
     - south
     - ``hclk``, 1.0 ns input delay
     - AHB-Lite address and data phase
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 34
     - south
     - ``hclk``, 1.0 ns output delay
     - AHB-Lite response
   * - ``tck``
     - in
     - 1
     - south
     - 20 ns period
     - TAP clock
   * - ``trst_n``
     - in
     - 1
     - south
     - asynchronous, low for at least 20 ns
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 2
     - south
     - sampled on rising ``tck``, input delay a quarter of the ``tck`` period
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - south
     - changes on falling ``tck``
     - TAP data out, 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - south
     - static in each mode
     - 1 in scan, opens every clock gate and holds the TAP reset inactive
   * - ``scan_en``
     - in
     - 1
     - south
     - static in ``func`` and ``bist``
     - scan shift enable
   * - ``scan_in[4:0]``
     - in
     - 5
     - south
     - 2 ns input delay in ``shift``
     - chains 0 to 3 on ``clk``, chain 4 on ``hclk``
   * - ``scan_out[4:0]``
     - out
     - 5
     - south
     - 2 ns output delay in ``shift``
     - chain outputs, tied low in the RTL and stitched after placement

Descriptor and verdict streams
------------------------------

The descriptor stream has no back-pressure. A descriptor is accepted at a
rising ``clk`` edge when ``desc_valid`` is high and ``engine_ready`` was high
in the cycle that ends at that edge. ``desc_data`` is ignored while
``desc_valid`` is low. A descriptor offered while ``engine_ready`` is low is
dropped, gives no verdict and is counted in ``DESC_DROPPED``, except while
the synchronized core reset is active.

``engine_ready`` is high only when the core is out of reset, holds a
configuration set, has no BIST active and every bank has finished its clear
or BIST run. It is low from reset, and with a set committed, a descriptor
can first be accepted at the 139th ``clk`` edge after ``rst_n`` rises, or the
140th where the synchronizer takes an extra edge. It is also low from the
cycle after a BIST request until the run and the clear after it have
finished. The core holds a configuration set after a core
reset only once a ``COMMIT`` made since the last ``hresetn`` has been sent,
so without one ``engine_ready`` stays low until software commits.

``rst_n`` reaches the core through a synchronizer. Descriptors offered in the
2 to 3 cycles after ``rst_n`` falls, before the synchronized reset acts, may
be accepted and are then lost without a verdict. Descriptors offered while
the synchronized reset is active are neither accepted nor counted.

A descriptor accepted at edge k gives ``verdict_valid`` high after edge k+13,
so the receiver samples its verdict at edge k+14. Every accepted descriptor
gives exactly one verdict, in acceptance order, unless ``rst_n`` intervenes.
``verdict_data`` carries no meaning while ``verdict_valid`` is low. The
verdict format and its computation are specified in ``doc/plan.rst``.

rpe_bank ports
--------------

Times are given from edge t, the edge at which the bank samples a request
(edge 3 of the descriptor). Every functional input is registered inside the
bank before use and every output comes from a flop. ``cfg_bank_id`` is tied at
the top and is constant, and the scan and test inputs act directly.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 28 42

   * - Port
     - Dir
     - Width
     - Timing
     - Function
   * - ``clk``
     - in
     - 1
     - 888.8 ps period
     - core clock
   * - ``rst_n``
     - in
     - 1
     - sampled on ``clk``
     - registered copy of the synchronized core reset
   * - ``cfg_bank_id``
     - in
     - 3
     - static
     - bank number b, tied to b by the top
   * - ``req_valid``
     - in
     - 1
     - sampled at t
     - the slot holds a descriptor
   * - ``req_flags``
     - in
     - 4
     - sampled at t
     - class flags
   * - ``req_severity``
     - in
     - 9
     - sampled at t
     - severity
   * - ``req_epoch``
     - in
     - 16
     - sampled at t
     - epoch of the slot, present in every slot, valid or not
   * - ``req_poison``
     - in
     - 3
     - sampled at t
     - invert the parity of this descriptor's write at [0] /24, [1] /16,
       [2] /8
   * - ``req_key24``
     - in
     - 24
     - sampled at t
     - /24 key {tag, set, bank}
   * - ``req_key16``
     - in
     - 16
     - sampled at t
     - /16 key {tag, set, bank}
   * - ``req_key8``
     - in
     - 8
     - sampled at t
     - /8 key {set, bank}
   * - ``rsp_valid``
     - out
     - 3
     - from flops loaded at t+5
     - this bank served [0] /24, [1] /16, [2] /8 of the slot
   * - ``rsp_drop``
     - out
     - 3
     - from flops loaded at t+5
     - a live way failing parity was found at that level, only with
       ``rsp_valid``
   * - ``rsp_score24``, ``rsp_score16``, ``rsp_score8``
     - out
     - 3 x 40
     - from flops loaded at t+5
     - new scores {c3, c2, c1, c0}, 10 bits each, zero when not valid
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, sampled at edge s
     - run March C- on all seven macros, solid then checkerboard backgrounds, then clear
   * - ``bist_busy``
     - out
     - 1
     - high from edge s+2 at the latest until edge s+1680 for a run
     - clear after reset, BIST run, or clear after a run in progress
   * - ``bist_done``
     - out
     - 1
     - cleared at s+1, set with the fall of ``bist_busy`` after a run
     - a BIST run has completed since the last ``bist_start`` or reset
   * - ``bist_fail``
     - out
     - 7
     - cleared at s+1, sticky
     - [3:0] /24 macros 0 to 3, [5:4] /16 macros 0 and 1, [6] /8 macro
   * - ``test_mode``
     - in
     - 1
     - static in each mode
     - test enable of the clock gates
   * - ``scan_en``
     - in
     - 1
     - static in ``func`` and ``bist``
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - ``shift`` only
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 4
     - ``shift`` only
     - chain outputs, tied low in the RTL

A bank serves level L of a slot when ``req_valid`` is high and bits [2:0] of
that level's key equal ``cfg_bank_id``. The /24 macro number is {way, set[7]}
with ``WAYS`` = 2 and set[8:7] with ``WAYS`` = 1, and the /16 macro number is
the way, or set[7] with ``WAYS`` = 1. For a request sampled at edge t, the
``rsp_*`` outputs hold the result for the one cycle after edge t+5, and in
every other cycle and for every level the bank does not serve they are zero,
so the top merges the eight banks with OR gates.

Every output is zero while the registered reset is low. After the bank samples
``rst_n`` high, ``bist_busy`` is high after the second edge at the latest and
stays high for 131 cycles, the clear of 128 addresses. The top ignores the
bank status for 6 cycles after it raises ``rst_n`` to the banks and for 15
cycles after it raises ``bist_start``, and the paths between ``rpe_ctrl`` and
the banks are single-cycle. The top sends ``bist_start`` only when every bank is idle and
sends no valid request while any bank is busy. A bank ignores ``req_valid``
and ``bist_start`` while it is busy.

AHB-Lite slave
--------------

The slave has zero wait states. A transfer is taken when ``hsel`` and
``hready`` are high and ``htrans`` is NONSEQ or SEQ. Every beat of a burst is
decoded on its own. IDLE and BUSY transfers get an OKAY response and change
nothing. While ``hready`` is low, which is another slave's wait state, the
address phase is held and nothing is taken.

Only 32-bit accesses (``hsize`` = 2) to the mapped words below are served.
``haddr[7:2]`` selects the word and ``haddr[1:0]`` is ignored. Every other
access gets the two-cycle ERROR response (``hreadyout`` low with ``hresp``
high, then both high) and changes nothing. Those accesses are a transfer with
another ``hsize``, an access to an unmapped word, and a write to a read-only
register. A read of ``COMMIT`` returns 0 with OKAY. Reserved bits read 0 and
ignore writes. During ``hresetn`` the slave drives ``hreadyout`` high and
``hresp`` low.

A write takes effect at the end of its data phase. A read in the transfer
that follows a write returns the new value, also when both address the same
register. ``hrdata`` carries no
meaning outside the data phase of a read.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 20 11 13 47

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x52504531
     - constant ("RPE1")
   * - 0x04
     - ``STATUS``
     - RO
     - see below
     - engine and transfer state
   * - 0x08
     - ``COMMIT``
     - WO
     - none
     - a write of any value commits the shadow registers
   * - 0x10
     - ``WEIGHT24``
     - RW shadow
     - 0x0000FFFF
     - /24 weights
   * - 0x14
     - ``WEIGHT16``
     - RW shadow
     - 0x0000FFFF
     - /16 weights
   * - 0x18
     - ``WEIGHT8``
     - RW shadow
     - 0x0000FFFF
     - /8 weights
   * - 0x20
     - ``THRESH01``
     - RW shadow
     - 0x03FF03FF
     - T0 and T1
   * - 0x24
     - ``THRESH23``
     - RW shadow
     - 0x03FF03FF
     - T2 and T3
   * - 0x28
     - ``THRESH45``
     - RW shadow
     - 0x03FF03FF
     - T4 and T5
   * - 0x2C
     - ``THRESH6``
     - RW shadow
     - 0x000003FF
     - T6
   * - 0x30
     - ``EPOCH``
     - RW shadow
     - 0x00000000
     - epoch
   * - 0x34
     - ``PARITY_ARM``
     - RW shadow
     - 0x00000000
     - parity arm per level, cleared by ``COMMIT``
   * - 0x40
     - ``DESC_ACCEPTED``
     - RO
     - 0x00000000
     - counter, a read captures all five counters
   * - 0x44
     - ``DESC_DROPPED``
     - RO
     - 0x00000000
     - counter as captured by the last read of 0x40
   * - 0x48
     - ``PARITY_DROPS_24``
     - RO
     - 0x00000000
     - counter as captured by the last read of 0x40
   * - 0x4C
     - ``PARITY_DROPS_16``
     - RO
     - 0x00000000
     - counter as captured by the last read of 0x40
   * - 0x50
     - ``PARITY_DROPS_8``
     - RO
     - 0x00000000
     - counter as captured by the last read of 0x40

Every other word from 0x00 to 0xFC is unmapped. ``hresetn`` gives every
register its reset value. A shadow register reads back what software last
wrote to it. The committed set and the core's copy cannot be read.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ready
     - ``engine_ready``, synchronized to ``hclk``
   * - [1]
     - transfer busy
     - 1 while the request is high or the synchronized acknowledge is high,
       and while the core holds no configuration after a ``COMMIT`` made since
       the last ``hresetn`` (the resend after a core reset is due). It can
       read 1 for a few cycles after ``hresetn``, until an acknowledge already
       raised has fallen.
   * - [2]
     - commit pending
     - 1 from a ``COMMIT`` until its transfer starts, 0 after ``hresetn``
   * - [3]
     - arm pending
     - 1 while the committed arm bits are non-zero, which is from a ``COMMIT``
       with a non-zero arm until a transfer loads them or the core is seen in
       reset, 0 after ``hresetn``
   * - [4]
     - arm used
     - the core's flag, synchronized to ``hclk``. It is cleared when the core
       takes a set that carries an arm and by a core reset, and set when an
       armed descriptor is accepted. It can therefore read 1 after a new arm
       has been taken, if an earlier arm went to a descriptor at the edge at
       which the new set was applied. ``hresetn`` does not change it.
   * - [5]
     - core in reset
     - the core reset, synchronized to ``hclk``
   * - [31:6]
     - reserved
     - 0

When bits [2:1] both read 0 after a ``COMMIT``, with no ``hresetn`` since, the
core holds the set of that commit, or of a later one.

.. list-table:: Configuration fields
   :header-rows: 1
   :widths: 20 16 64

   * - Register
     - Bits
     - Field
   * - ``WEIGHT24``, ``WEIGHT16``, ``WEIGHT8``
     - [4c+3:4c]
     - weight of class c (0 to 3) at that level, in sixteenths, 0 to 15
   * - ``THRESH01``, ``THRESH23``, ``THRESH45``
     - [9:0], [25:16]
     - even threshold (T0, T2, T4) and odd threshold (T1, T3, T5)
   * - ``THRESH6``
     - [9:0]
     - T6
   * - ``EPOCH``
     - [15:0]
     - epoch
   * - ``PARITY_ARM``
     - [2:0]
     - arm the parity inversion at [0] /24, [1] /16, [2] /8

Weights, thresholds, epoch and arm reach the core only through ``COMMIT``. A
commit copies the shadow weights, thresholds and epoch into the committed
set, ORs the shadow ``PARITY_ARM`` into the committed arm bits and clears the
shadow ``PARITY_ARM``. A transfer sends the committed set to the core and
clears the committed arm bits, as specified under Configuration. An idle
commit is applied in the core within 8 ns of the end of its data phase.
The edge at which it is applied varies by a cycle with the phase of the two
clocks, so a testbench takes it from the core (``cfg_load`` in ``rpe_ctrl``)
or from the verdicts. After ``hresetn`` nothing is sent to the core until the
first ``COMMIT``, not even after a core reset.

A read of ``DESC_ACCEPTED`` captures all five counters from the ``hclk`` copy
and returns the first. The copy was taken from one core cycle at most 40 ns
before the data phase of the read, and is never older than the copy captured
by an earlier read. Reads of 0x44 to 0x50 return the values of the last read
of ``DESC_ACCEPTED``, so software reads 0x40 first to get five values from
one core cycle. After ``hresetn`` these registers read 0 until the first copy
taken after the reset has landed, at most 40 ns later. Reads of 0x44 to 0x50
return 0 until a read of ``DESC_ACCEPTED`` has captured that copy. A descriptor
enters ``DESC_ACCEPTED`` or ``DESC_DROPPED`` within 2 core cycles of the edge
that samples it, and a parity drop enters its counter within 12 cycles of
that edge.

Test access port
----------------

The TAP controller follows IEEE 1149.1. Registers shift least significant bit
first, from ``tdi`` towards ``tdo``. ``tdo`` changes on the falling edge of
``tck``, carries bit 0 of the selected register in Shift-IR and Shift-DR, and
is 0 in every other state. The controller reaches Test-Logic-Reset through
``trst_n`` or five rising ``tck`` edges with ``tms`` high, and there the
instruction register holds ``IDCODE`` and the run bit is 0. Capture-IR loads
0001. The instruction register takes its new value on the falling edge of
``tck`` in Update-IR, and the run bit of ``MBIST_CTRL`` on the falling edge in
Update-DR, so ``tck`` may stop right after that edge. In Test-Logic-Reset both
are set on the falling edge as well. Releases 1.0 to 2.0 differ here and in
the fail bits of ``MBIST_STATUS`` (``doc/integration.rst``, "Releases 1.6 and
2.1").

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 22 14 52

   * - Code
     - Instruction
     - DR length
     - Data register
   * - 0001
     - ``IDCODE``
     - 32
     - Capture-DR loads 0x15250001 (version 1, part 0x5250, manufacturer 0,
       bit 0 set)
   * - 0100
     - ``MBIST_CTRL``
     - 1
     - Capture-DR loads the run bit, Update-DR writes it
   * - 0101
     - ``MBIST_STATUS``
     - 58
     - Capture-DR loads the BIST status below, Update-DR does nothing
   * - 1111
     - ``BYPASS``
     - 1
     - Capture-DR loads 0
   * - every other code
     - ``BYPASS``
     - 1
     - Capture-DR loads 0

.. list-table:: MBIST_STATUS fields
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - done
     - every bank has completed a BIST run since its last ``bist_start`` or
       reset, and no run is requested or in progress, so 0 from the request
       to the end of the run
   * - [1]
     - busy
     - BIST is active (from the request until every bank has finished the run
       and the clear after it) or any bank is busy, including the clear after
       a core reset
   * - [2+7b+m]
     - fail
     - fail of macro m (as in ``bist_fail``) of bank b in the last completed
       run, taken when ``done`` rises and kept through a core reset, and 0
       while ``done`` reads 0

A rising edge of the run bit requests a run. To run again, the run bit is
written 0 and then 1. Clearing the run bit and ``trst_n`` do not stop a run,
and ``rst_n`` does. A rising edge while the core is in reset is lost. With
the core out of reset, ``busy`` reads 1 in any Capture-DR of ``MBIST_STATUS``
that comes at least 3 ``tck`` cycles after the Update-DR that raised the run
bit, which any change of instruction to ``MBIST_STATUS`` guarantees. The fail
bits are meaningful when ``done`` reads 1 and ``busy`` reads 0. A run with its
clear takes about 1,700 core cycles from the request (1.51 us at 1.125 GHz,
76 ``tck`` cycles at 50 MHz), against about 926 in release 1.0. ``done``
reads 1 in any Capture-DR of ``MBIST_STATUS`` that comes at least 3 ``tck``
cycles after the run and its clear have ended (1,701 core cycles after
``engine_ready`` fell for it). A tester at 50 MHz can therefore expect
``done`` about 79 ``tck`` cycles after the Update-DR that raised the run bit,
and polls ``MBIST_STATUS`` until it reads 1.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one
address or resource, or state that the order is free. In every case of the
descriptor path the outcome is that of the sequential semantics, in which each
descriptor is processed completely before the next.

Same set in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two descriptors on one set at one level, spacing 1 (consecutive
       cycles)
     - The second sees the first's write through the update register. Four
       identical descriptors with severity 300 on one class give 300, 600,
       900 and 1023.
   * - Spacing 2, 3 or 4
     - The second takes the entry that the first wrote from the update
       register, the write-back register or the first history register, and
       reads the other way from the SRAM.
   * - Spacing 5
     - The second's SRAM read and the first's write of one word happen at
       the same edge. The read returns X in simulation and is replaced by the
       second history register, so the second sees the first's write and no X
       reaches a drop flag, a counter or a port.
   * - Spacing 6 or more
     - The SRAM returns the written word.
   * - Several earlier descriptors on the set within five slots
     - For each way, the entry of the newest descriptor that wrote that way
       is used.
   * - Two new prefixes of one set at spacing 1 to 5, both ways invalid
     - The first is written into way 0 and the second into way 1, because
       the second sees way 0 valid.
   * - A miss right after a write to the same set
     - The way choice compares against the entry just written, with its
       decayed scores.
   * - An epoch change between the two descriptors
     - The second decays the forwarded entry with its own epoch. A clear
       between the two makes the forwarded /24 or /16 way invalid and the
       /8 entry zero, and a rotation leaves it live.
   * - A write one to six slots before the first slot of a new epoch
     - The written entry counts as written in its own window. After a
       rotation it is live in the previous window, and after a clear (a jump
       of 256 or more, 16 or more at /8, or a backward step) it is not live.
   * - A /24 way written at epoch 0x0100, the other way of its set written
       at 0x02FF, and a reader of the set at 0x0300 two slots later
     - The first way is not live for the reader, which finds it two windows
       old, although the other way is forwarded to it.
   * - The same prefix at different levels, or different sets
     - Independent.
   * - Idle slots between the descriptors
     - Count in the spacing like valid ones.

Parity inversion against forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An armed descriptor followed by its set at spacing 1 to 5
     - The reader sees the armed way as failing through the forwarded failing
       flag, sets its drop flag and counts it, exactly as a reader at spacing
       6 or more that reads the word from the SRAM.
   * - Both ways of a set failing
     - One drop per descriptor and level. The next miss writes way 0.
   * - An armed /8 write
     - The next reader of the entry sees zero scores, counts one drop and
       rewrites the entry with a correct parity bit.
   * - A /24 hit on the other way of a set with a failing way
     - A drop is counted, and the failing way stays until a miss replaces it.
   * - A failing word in a way or /8 entry that is not live
     - No drop is counted. The way counts as invalid and the /8 entry as
       zero, because parity is checked on live ways only.
   * - An armed write, then a clear event, then a reader of its set within
       five slots
     - The forwarded entry is not live, so the reader counts no drop and
       treats the way as invalid.
   * - Several levels armed in one set
     - The same descriptor inverts the parity at every armed level.
   * - An arm applied to a descriptor whose set was itself forwarded
     - Only the descriptor's own write is inverted.
   * - An arm with no descriptor offered
     - The arm stays armed in the core until an accepted descriptor that took
       its epoch or a later one takes it, or until a core reset cancels it. A
       later arm is ORed into it, and both go to the same descriptor.
   * - A later commit without an arm
     - Carries ``PARITY_ARM`` = 0 and never arms again.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``COMMIT`` with no transfer running and the core out of reset
     - The transfer starts one ``hclk`` edge after the end of the data phase,
       and the set is applied in the core as an idle commit is (Registers).
   * - ``COMMIT`` during a transfer
     - OKAY with no wait state. The commit is held pending (``STATUS`` [2])
       and its transfer starts at the first ``hclk`` edge at which the
       request and the synchronized acknowledge of the running transfer are
       both low.
   * - Several commits during one transfer
     - One more transfer, carrying the values of the last commit before it
       starts and the OR of their arms.
   * - ``COMMIT`` in the ``hclk`` cycle that ends at the edge where a pending
       transfer starts
     - The starting transfer carries the set and arms committed before that
       edge. The new commit's values and arm stay committed, its commit stays
       pending, and the next transfer carries them.
   * - A shadow write after ``COMMIT``
     - Changes neither the committed set nor a running transfer. It reaches
       the core only through a later commit.
   * - A shadow write and ``COMMIT`` in consecutive transfers
     - The commit copies the value just written.
   * - ``COMMIT`` with an arm, then ``COMMIT`` again before the transfer
       starts
     - The arms are ORed in the committed arm bits, ``STATUS`` [3] reads 1,
       and the transfer carries both.
   * - Two arms in two transfers, with no descriptor accepted between
     - The core ORs them, and both go to the first accepted descriptor that
       took the second set's epoch or a later one.
   * - ``COMMIT`` during a flood
     - The new epoch is taken by every descriptor sampled at or after the
       edge k at which the set is applied, and those descriptors, and only
       those, use the new weights and thresholds.
   * - Two commits in quick succession during a flood
     - The second set is applied no earlier than 16 cycles after the first,
       so every descriptor uses one complete set.
   * - ``COMMIT`` while the core is in reset
     - OKAY. The transfer starts after the core is seen out of reset. An arm
       committed while ``STATUS`` [5] reads 1 is cancelled.
   * - ``COMMIT`` with an arm after ``STATUS`` [5] has returned to 0, before
       the resend after a core reset starts
     - The resend carries the arm.

Register accesses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A read in the transfer after a write to the same register
     - Returns the written value.
   * - A read of ``DESC_ACCEPTED`` while the counters count
     - Returns a copy taken at most 40 ns before the data phase. Which
       increments of the last 40 ns it contains is free, but a later read
       never returns an older copy.
   * - Reads of 0x44 to 0x50 after a read of ``DESC_ACCEPTED``
     - Return the values captured with it, all from one core cycle, whatever
       the counters have done since.
   * - A read of ``DESC_ACCEPTED`` while the core is in reset
     - Returns the last copy taken before the reset. The first copy after the
       reset, at most 40 ns after the core leaves it, counts from 0.
   * - A counter read within 40 ns after ``hresetn``
     - Returns 0 until the first copy after the reset has arrived and, for
       0x44 to 0x50, a read of ``DESC_ACCEPTED`` has captured it.
   * - ``STATUS`` during a transfer
     - Bit 1 reads 1.
   * - A transfer during another slave's wait state
     - Nothing is taken until ``hready`` is high.
   * - A transfer directly after an ERROR response
     - Served normally.

Memory BIST
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A BIST request during traffic
     - ``engine_ready`` falls in the next cycle and stays low until every bank
       has finished the run and the clear after it. Every descriptor accepted
       before it falls gives its verdict, and later offers are dropped and
       counted. ``bist_start`` follows 16 cycles later, each bank raises
       ``bist_done`` 1,680 cycles after it samples ``bist_start``, and
       ``engine_ready`` rises 4 cycles after that, 1,701 cycles after its
       fall. After the run the tables are empty.
   * - A request during the clear after reset or during a run
     - Held and served when every bank is idle. Several rising edges in that
       time give one run.
   * - The run bit cleared during a run
     - The run completes.
   * - The run bit written 1 and ``tck`` stopped after the falling edge in
       Update-DR
     - The run starts. ``engine_ready`` falls within 4 core cycles of that
       edge, and the run completes with ``tck`` stopped.
   * - The run bit rising while the core is in reset, or already 1 when the
       core leaves reset
     - No run starts.
   * - A state coupling fault that forces a bit of a word to the value of
       its neighbour (bit i+1 or i-1)
     - The checkerboard pass finds it, and the macro's fail bit reads 1 after
       the run. The solid pass cannot, since both bits always hold the same
       value there.
   * - ``MBIST_STATUS`` read during a run
     - ``busy`` reads 1, and ``done`` and the fail bits read 0.
   * - ``rst_n`` during a run
     - The run stops, the held request is cancelled, the tables are cleared,
       and ``done`` and the fail bits read 0.
   * - ``rst_n`` after a completed run, and ``MBIST_STATUS`` captured in
       the next three ``tck`` cycles
     - Each capture reads either ``done`` 1 with the fail bits of that run,
       or ``done`` 0 and fail bits 0. Captures after that read ``done`` 0.
   * - ``trst_n`` during a run
     - The run completes. The TAP is in Test-Logic-Reset and the run bit is
       0, and the status can be read after the run.
   * - ``hresetn`` during a run
     - No effect on the run.
   * - ``COMMIT`` during a run
     - The transfer takes place and the set is applied. Its arm waits for the
       first descriptor accepted after the run.

Resets
~~~~~~

No port takes a transfer while the logic behind it is in reset. The
descriptor port is closed by ``engine_ready``, the AHB-Lite slave takes
nothing during ``hresetn``, and the TAP stays in Test-Logic-Reset while
``trst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``rst_n`` alone in mid-traffic
     - ``engine_ready`` and ``verdict_valid`` are low from at most the
       fourth ``clk`` edge after ``rst_n`` falls. Whether verdicts due in the
       edges before that still appear is free, and every later one is lost.
       Descriptors accepted in the 2 to 3 cycles after ``rst_n`` falls give
       no verdict. Tables, vectors, counters, armed bits and BIST status are
       cleared and the core's configuration returns to its reset values. The
       ``hclk`` registers and the TAP keep their state, except that a
       committed arm is cancelled.
   * - ``rst_n`` during a configuration transfer
     - The transfer is abandoned and the core captures nothing stale after
       its reset. Once the core is seen out of reset the committed set is sent
       again, with the committed arm bits as they then stand, and
       ``engine_ready`` rises after that set has arrived and the clear has
       ended.
   * - ``hresetn`` alone in mid-traffic
     - Traffic, verdicts, the core's configuration and the counters are not
       affected. Every register reads its reset value.
   * - ``hresetn`` during a configuration transfer, in any cycle
     - The request is cleared, and the core raises no acknowledge for a
       request that falls during its 16-cycle hold. A core that was not
       holding an earlier set takes the complete set of the cut transfer,
       arm included, because the request was high for at least one ``hclk``
       period. A core still holding the set of an earlier cut transfer takes
       the cut set at the end of its hold only if it still sees the request
       high, and otherwise keeps its set. It never holds a mix. A ``COMMIT``
       after the reset starts its transfer as soon as the request and the
       synchronized acknowledge are low.
   * - ``hresetn`` while the core holds no configuration
     - Nothing is sent, and ``engine_ready`` stays low, until software writes
       ``COMMIT``.
   * - ``hresetn``, then ``rst_n``, with no ``COMMIT`` between
     - The core returns to its reset values and ``engine_ready`` stays low
       until software writes ``COMMIT``.
   * - ``trst_n`` alone
     - The TAP is in Test-Logic-Reset. Nothing else changes.
   * - ``rst_n`` and ``hresetn`` together, released in either order
     - ``engine_ready`` stays low until software writes ``COMMIT``. That set is
       sent once both resets have ended, and ``engine_ready`` rises after it
       has arrived and the clear has ended.
   * - All three together from a random state
     - Every control output is known after the resets. The tables are cleared
       before the first descriptor is accepted.

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - First access
   * - ``rst_n``
     - The descriptor offered in the first cycle in which ``engine_ready`` is
       high is accepted. All its lookups miss, it takes the committed epoch,
       and its verdict follows 14 cycles later.
   * - ``hresetn``
     - A transfer whose address phase is in the first cycle with ``hresetn``
       high is served with zero wait states. A read returns the reset value,
       and a ``COMMIT`` is accepted, with its transfer starting one edge after
       its data phase if the synchronized acknowledge is low and the core is
       out of reset.
   * - ``trst_n``
     - The first rising ``tck`` edge at least 5 ns after ``trst_n`` rises
       moves the controller from Test-Logic-Reset as ``tms`` directs.

Revision 2
----------

Release 1.3 implements revision 2 at 1.125 GHz, and releases 1.4 and 1.5
the same revision at 1.25 GHz, with the same ports, registers and cycle behaviour.
Everything above holds for both but for the three items below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 2
   * - /8 update
     - Each flagged class adds severity >> 1 (rounded down) to its decayed
       score, saturating at 1023. /24 and /16 add the whole severity.
   * - ``IDCODE`` Capture-DR
     - 0x25250001 (version 2, part 0x5250, manufacturer 0, bit 0 set)
   * - ``ID`` (0x00)
     - 0x52504532 ("RPE2")

The descriptor 0xC0A80101_59612345 (classes 0 and 2, severity 300) sent
four times at one epoch to empty tables gives /8 class 0 scores of 150,
300, 450 and 600, and /24 and /16 class 0 scores of 300, 600, 900 and 1023.

Three-way derivative
--------------------

The three-way derivative is revision 2 with a third way in the /24 and /16
tables, at 1.125 GHz. Its top has the same ports, registers, timing and
cycle behaviour, and everything above holds for it but for the items below.
Its tables hold 768 /24, 384 /16 and 32 /8 entries per bank.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Three-way derivative
   * - way written on a miss
     - the lowest-numbered invalid way, else the way with the lowest sum of
       its four decayed scores, the lowest-numbered on a tie
   * - ``rpe_bank`` ``bist_fail``
     - 10 bits, bit m for file m: [5:0] the /24 files (way w in files
       2w and 2w+1), [8:6] the /16 files (way w in file 6+w), [9] the /8
       file
   * - ``MBIST_STATUS``
     - 82 bits: [0] done, [1] busy, [2+10b+m] sticky fail of file m of
       bank b, with the same instruction, timing and clearing as above
   * - ``IDCODE`` Capture-DR
     - 0x15253001 (version 1, part 0x5253, manufacturer 0, bit 0 set),
       against 0x25250001 for revision 2
   * - ``ID`` (0x00)
     - 0x52504533 ("RPE3"), against 0x52504532 for revision 2

Software tells the parts apart by ``ID`` and a tester by IDCODE. A BIST run
takes the same time as on the two-way part, since the files of a bank are
tested in parallel.
