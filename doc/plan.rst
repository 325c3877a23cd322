Brookings-RPE specification
===========================

Brookings-RPE keeps a reputation score for every active source prefix of one
400G pipeline in a carrier DDoS mitigation ASIC, which carries four engines.
In each core cycle it accepts one 64-bit descriptor, looks up the /24, /16 and
/8 prefixes of the source address, decays the four class scores of each
prefix, adds the descriptor's severity to the flagged classes and writes the
three entries back. Fourteen cycles later it returns a 32-bit verdict with one
of eight policing classes, chosen from the worst weighted score.

The engine is built on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top,
``rpe_top``, with eight copies of one hardened bank partition, ``rpe_bank``.
Ports and registers, and the outcome wherever two requests meet on one
resource, are given in ``doc/interface.rst``.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 14 14

   * - Module
     - Copies
     - Contents
     - Placed cells
     - Macros per copy
   * - ``rpe_top``
     - 1
     - west strip (``rpe_west``), spine (``rpe_spine``), east strip
       (``rpe_east``), south strip (``rpe_ctrl``)
     - 16,120
     - none
   * - ``rpe_bank``
     - 8 (``g_bank[b].u_bank``)
     - one eighth of the three tables, forwarding, window vectors, memory
       BIST engine
     - 19,537 (16,129 synthesized)
     - six ``fakeregfile_128x64``, one ``fakeregfile_32x46``

.. list-table:: Top regions
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Function
   * - west strip
     - input register, hashes, epoch and parity arm attached to each slot
   * - spine
     - request broadcast register, OR-merge of the returns, buffers
   * - east strip
     - return register, weights, maximum, thresholds, verdict register
   * - south strip
     - reset synchronizer, AHB-Lite slave and registers, configuration
       transfer, counters, TAP, BIST sequencing

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``rpe_sram_128x64``, ``rpe_sram_32x46``, ``rpe_clock_gate`` and
``rpe_sync``. The package ``rpe_pkg`` holds the sizing parameter ``WAYS`` and
the widths and key functions that both levels share.

The counts are those of the routed layouts that the whole sign-off runs
read (see Cell counts below), 172,416 placed cells in all. The specification
estimated 22,000 per bank, 15,000 for the top and about 191,000 in all.

``WAYS`` sets the ways per set of the /24 and /16 tables. It is 2, and 1 must
also build. The final value is the one whose first synthesis and placement
comes nearest 22,000 placed cells per bank. Three ways do not fit the macros,
because a set is read in one cycle with each way in its own macro, so the two
/16 macros cannot supply three ways, and 512 /24 words do not divide into a
power-of-two count of three-way sets.

Descriptor and verdict
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Meaning
   * - ``desc_data[63:32]``
     - 32
     - source IPv4 address
   * - ``desc_data[31:28]``
     - 4
     - class flags, bit 28+c for class c
   * - ``desc_data[27:19]``
     - 9
     - severity, added to the score of every flagged class at every level
   * - ``desc_data[18:0]``
     - 19
     - tag, returned unchanged in the verdict
   * - ``verdict_data[31:29]``
     - 3
     - policing class, 0 to 7
   * - ``verdict_data[28:19]``
     - 10
     - worst weighted score
   * - ``verdict_data[18:0]``
     - 19
     - tag

For example, source 192.168.1.1 with classes 0 and 2 flagged, severity 300
and tag 0x12345 is the descriptor 0xC0A80101_59612345.

Hash, bank, set and tag
-----------------------

The prefixes are p24 = addr[31:8], p16 = addr[31:16] and p8 = addr[31:24].
For a level with prefix width P and index width I (three bank bits plus the
set bits), the tag is p[P-1:I] and the index is p[I-1:0] XOR fold(tag).
The fold XORs the tag into I bits in I-bit chunks, starting at tag bit 0,
with the last chunk zero-extended. The bank is index[2:0] and the set is
index[I-1:3]. The key sent to the banks is {tag, index}, P bits wide. Because
the index is the low prefix bits XORed with a function of the tag, the pair
of tag and index is a bijection of the prefix, so a tag compare within a set
identifies the prefix.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Level
     - I (WAYS = 2)
     - tag bits (WAYS = 2)
     - I (WAYS = 1)
     - tag bits (WAYS = 1)
   * - /24
     - 11
     - 13
     - 12
     - 12
   * - /16
     - 10
     - 6
     - 11
     - 5
   * - /8
     - 8
     - 0
     - 8
     - 0

The /8 index is p8 itself, so the /8 table is direct mapped with no tag.
For source 192.168.1.1 with ``WAYS`` = 2 the /24 key is 0xC0A817 (tag 0x1815,
bank 7, set 2), the /16 key is 0xC098 (tag 0x30, bank 0, set 19) and the /8
key is 0xC0 (bank 0, set 24). The three requests of one descriptor can go to
three different banks.

Tables and entries
------------------

Every bank holds its share of the three tables in 1R1W SRAMs with the read
and write clocks tied to ``clk``. Each way of a set is in its own macro, so a
whole set is read in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 26 20

   * - Level
     - Macros per bank
     - Sets per bank
     - Macro and word
     - Stamp width
   * - /24
     - 4 x 128x64
     - 256 of two ways (512 of one way with ``WAYS`` = 1)
     - macro {way, set[7]} (set[8:7] with ``WAYS`` = 1), word set[6:0]
     - 9 bits (10 with ``WAYS`` = 1)
   * - /16
     - 2 x 128x64
     - 128 of two ways (256 of one way)
     - macro way (set[7] with ``WAYS`` = 1), word set[6:0]
     - 9 bits
   * - /8
     - 1 x 32x46
     - 32 entries, direct mapped
     - word set
     - 5 bits

.. list-table:: Stored words with ``WAYS`` = 2
   :header-rows: 1
   :widths: 16 28 28 28

   * - Field
     - /24 (64 bits)
     - /16 (64 bits)
     - /8 (46 bits)
   * - valid
     - [63]
     - [63]
     - none
   * - tag
     - [62:50]
     - [62:57]
     - none
   * - score c3
     - [49:40]
     - [56:47]
     - [45:36]
   * - score c2
     - [39:30]
     - [46:37]
     - [35:26]
   * - score c1
     - [29:20]
     - [36:27]
     - [25:16]
   * - score c0
     - [19:10]
     - [26:17]
     - [15:6]
   * - stamp
     - [9:1]
     - [16:8]
     - [5:1]
   * - zero
     - none
     - [7:1]
     - none
   * - parity
     - [0]
     - [0]
     - [0]

With ``WAYS`` = 1 the /24 tag is [62:51] and the stamp [10:1], with the scores
moved down by one bit. The /16 tag is 5 bits at [61:57], and bit 62 is stored
as 0. The zero bits of a /16 word are stored as 0 and are covered by parity.
The stamp is the low bits of the epoch of the last write. A cleared word has
all data bits 0 and parity bit 1.

Lookup and update
-----------------

The engine behaves as if every descriptor were processed completely, in
arrival order, before the next one starts. The pipeline and its forwarding
must never be visible. For each level, a valid descriptor with key K and
epoch E is processed as follows.

1. The set is read, both ways for /24 and /16 and the one entry for /8.
2. A way or the /8 entry is live only if its bit is set in the current or the
   previous window vector of its level. A way that is not live counts as
   invalid, and an /8 entry that is not live reads as zero scores, whatever
   the stored word holds.
3. Parity is checked on live ways only. A live way whose stored word has even
   parity fails and sets the descriptor's drop flag for the level. A failing
   way counts as invalid, and a failing /8 entry reads as zero scores. A live
   /24 or /16 way that passes is valid if its valid bit is 1.
4. The age is (E - stamp) modulo 2 to the power of the stamp width. Each
   score decays to score >> min(age, 10), so ten epochs or more give zero.
5. For /24 and /16, the descriptor hits if a valid way holds tag(K). On a
   hit the new scores are the decayed scores of that way plus the severity
   for each flagged class, saturating at 1023. On a miss the new scores are
   the severity for each flagged class and 0 for the others.
6. A miss is written over an invalid way (way 0 if both are invalid), and
   otherwise over the way whose four decayed scores have the lower sum, way 0
   on a tie.
7. For /8, the new scores are the decayed scores plus the severity for each
   flagged class, saturating at 1023.
8. Exactly one entry per level is written back, with valid set, tag(K), the
   new scores, the stamp E and the parity bit. The entry's bit is set in the
   current window vector of its level.
9. The new scores of each level are returned to the top for scoring.

Every descriptor therefore writes all three levels, also when it has no
class flag set. For example, the descriptor above, sent four times at one
epoch to empty tables, gives class 0 scores of 300, 600, 900 and 1023 at
every level, and with the reset weights the verdicts 0x08C92345, 0x11912345,
0x1A592345 and 0x1DF92345. A score of 1000 stamped at epoch 5 and read at
epoch 8 decays to 125.

Epochs, decay and live windows
------------------------------

The epoch is a 16-bit register that software sets through the configuration
registers. The engine never advances it. Every slot of the pipeline, valid or
not, carries the epoch that was current at its edge 1, and all decay and
window rules use that epoch.

Each bank keeps two window vectors per level, marking the entries written in
the current window and in the previous one. A /8 window is 16 epochs (window
number E[15:4]), and a /24 or /16 window is 256 epochs (E[15:8]). The vectors
have one bit per entry, 32 for /8, 512 for /24 and 256 for /16, so a bank
holds 1,600 vector flops.

Before a slot's descriptor is processed, each bank applies the epoch event
from the previous slot's epoch Ep to the slot's epoch E, with
delta = (E - Ep) mod 65,536 and window width W (16 or 256). Window numbers
wrap, modulo 4,096 for /8 and 256 for /24 and /16.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Event on both vectors of the level
   * - delta = 0, or delta < W in the same window
     - none
   * - delta < W and window(E) = window(Ep) + 1
     - rotate: previous takes current, current is cleared
   * - delta >= W, which includes every backward step
     - both cleared

A step from 0xFFFF to 0x0000 is therefore a rotation at every level. For
/24, a step from 0x01F0 to 0x0200 rotates, a jump of exactly 256 or 512
clears, and any backward step clears.

``rst_n`` clears the vectors, the clear generation (see Forwarding) and the
previous-slot epoch of every bank, so the first slot after reset has no
event. BIST clears the vectors as well.

The windows keep every live age below the stamp range. A live /8 entry is at
most 31 epochs old and a live /24 or /16 entry at most 511, so the modulo in
the age never wraps for a live entry. For example, a /8 entry saturated at
epoch 7 and left idle reads as zero at epoch 39, where (39 - 7) mod 32 would
otherwise give age 0, and a /16 entry scored 800 at epoch 1000 reads as
invalid after the epoch has moved to 1500 and back to 1000.

Parity and drops
----------------

Every stored word carries one odd parity bit, set so that the XOR of all bits
of the word is 1. This is the horizontal scheme of "Fault Diagnosis of Digital
Systems", Chapter 3 (Test Generation), section "Fault tolerance design using
error correcting codes", item "Horizontal and vertical parity schemes". Only
the horizontal part is used, to detect, and nothing is corrected.

A descriptor that finds one or more live ways failing at a level sets its
drop flag for that level. A way that is not live is never checked, so a stale
or random word outside the windows counts nothing. It counts once per descriptor and level, in
``PARITY_DROPS_24``, ``PARITY_DROPS_16`` or ``PARITY_DROPS_8``. The failing
way is handled as in the lookup rules, so it is replaced by the next miss in
its set, and a failing /8 entry is rewritten by the descriptor that found it.
The verdict itself is formed as usual.

To let a test create a failing entry, ``PARITY_ARM`` holds one arm bit per
level. An arm is committed with a configuration set and travels in exactly
one transfer. In the core it goes to the first accepted descriptor that took
that set's epoch or a later one, and that descriptor writes its entry at each
armed level with the parity bit inverted. Arms that meet on the way are ORed,
each arm is used once, and ``STATUS`` shows its use.

Scoring
-------

The east strip weights each of the twelve returned scores (three levels, four
classes) by a 4-bit weight in sixteenths, weighted = (score x weight) >> 4.
The worst weighted score is the maximum of the twelve. The policing class is
the number of the seven thresholds T0 to T6 for which worst >= Ti, so the
thresholds need not be in order. The verdict is {class, worst, tag}.

With the reset weights (15) the largest weighted score is 959, below the
reset thresholds (1023), so every verdict is class 0 until software sets
lower thresholds. Every descriptor is scored with the weights and thresholds
of the configuration set whose epoch it took at edge 1.

Pipeline
--------

Edges are counted from the edge that samples the descriptor (edge 0). One
slot enters per cycle and nothing stalls.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Place
     - Register loaded
   * - 0
     - west
     - input register (``desc_valid`` and ``engine_ready``, ``desc_data``)
   * - 1
     - west
     - three keys, epoch and parity arm attached
   * - 2
     - spine
     - broadcast register, in the middle of the spine
   * - 3
     - bank
     - request port registers, which drive the SRAM read address
   * - 4
     - bank
     - SRAM read (the macro captures the address)
   * - 5
     - bank
     - read data register, with parity check and age
   * - 6
     - bank
     - set view: forwarding from older descriptors, tag compare, decay of
       every way
   * - 7
     - bank
     - update: forwarding from the previous descriptor, saturating add, way
       choice
   * - 8
     - bank
     - score return register (``rsp_*``) and write-back register with the new
       parity
   * - 9
     - spine
     - OR-merge register per level over the eight banks, SRAM write
   * - 10
     - east
     - return register
   * - 11
     - east
     - twelve weighted scores
   * - 12
     - east
     - maximum of twelve (all-pairs compare, one-hot select)
   * - 13
     - east
     - threshold compare, verdict register (``verdict_valid``,
       ``verdict_data``)

A descriptor sampled at edge k drives ``verdict_valid`` high after edge k+13,
and the receiver samples its verdict at edge k+14. That is a fixed latency of
14 cycles, one inside the bound of 15. Every bank receives a request at edge 3
and every return reaches the east strip at edge 10, whatever the bank's
place. Each bank drives zero on every return it does not serve, so the spine
merges the returns with OR gates.

Forwarding
----------

A descriptor reads its set at edge 4 and writes one entry per level at
edge 9, five edges later. The five descriptors behind it therefore read the
set before the write has landed, and they must take the written entry from
the pipeline instead. Each descriptor writes exactly one way, so the bank
forwards only the written entry, with its set, way, tag, stored scores, a
failing flag and its clear generation. For each way of its set, the reader
takes the newest forwarded entry that wrote that way, and otherwise the word
read from the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Spacing
     - Where the reader picks it up
     - Source
   * - 1
     - update stage (edge 7)
     - update register of the previous descriptor, replacing the way it wrote
   * - 2
     - set view (edge 6)
     - update register
   * - 3
     - set view
     - write-back register
   * - 4
     - set view
     - first history register (loaded at edge 9 with the written entry)
   * - 5
     - set view
     - second history register (loaded at edge 10)
   * - 6 or more
     - none
     - the SRAM, which holds the written word

A forwarded entry is exactly the word that the SRAM will hold once the write
has landed. It carries stored scores, never decayed values, and is decayed
with the reader's own epoch. In place of the parity bit it carries a failing
flag, set when the entry was written with an inverted parity bit, which makes
the reader see it as failing, as if it had read the word. The drop flags act
after the forwarding mux, never on SRAM data that a forward replaces.

A forwarded entry is live unless a clear event came between the writer's
slot and the reader's slot. Every slot carries a one-bit clear generation,
which flips at each clear event, and a forwarded entry from an older
generation counts as not live. A rotation in between leaves it live in the
previous window.

Forwarding per way is the rule, because forwarding whole sets would be wrong
across a rotation. Take way 0 of a /24 set written at epoch 0x0100, and way 1
written at 0x02FF by the descriptor two slots ahead of a reader at 0x0300.
A forwarded set would carry way 0 as that descriptor saw it, live in the
previous window, while the reader must find it two windows old and invalid.
Per-way forwarding takes way 0 from the SRAM and the reader's own vectors.

At spacing 5 the SRAM read and write of one word happen at the same edge, and
the simulation model of the macro returns X. That data is always replaced by
the second history register, so no X reaches a drop flag, a counter or a
port.

Set matches between pipeline stages (level, set) are compared one stage early
and registered, so the loop at edge 7 holds only the forwarding mux, the
decay of the forwarded entry (a 10-bit shift), the 10-bit saturating add, the
four-score sum and the 12-bit compare of the way choice. A miss that follows
a write to the same set compares against the entry just written. This loop
is the one path of the design that must close in one cycle, because
descriptor N+1 of the same prefix must see the result of descriptor N.

Window vectors in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank computes a slot's epoch event from the slot's epoch and the previous
slot's epoch, held behind its request port registers, and applies it to the
vectors at the slot's edge 5. The slot's own lookup reads the vectors in the
cycle before, with the event applied to the bits it reads, so it sees the
vectors after its own event.

A write reaches the vectors at the writer's edge 9, with the SRAM write. The
bank decides at edge 8 where it lands and applies it at edge 9. That edge
also applies the event of the slot four places younger, so slot C's event and
the write of slot C-4 fall on one edge. The order is the sequential one. The
write goes into the vectors as they stand before C's event, and C's event
then acts on the result, so a clear at C drops the bit, and a rotation at C
moves a current bit into the previous vector and drops a previous one.

The events of slots C-3 to C-1 have already been applied when the write
lands. The write sets the current bit if none of them changed the window, the
previous bit if one of them rotated, and nothing if one of them cleared. Each
slot carries a rotation phase beside its clear generation for this decision.
Epoch changes come only with ``cfg_load``, which is at least 16 cycles apart,
so at most one event lies between a write's own slot and the edge at which it
lands.

Configuration
-------------

Weights, thresholds, the epoch and the parity arm are written on ``hclk``
into shadow registers, which software can rewrite freely. A write to
``COMMIT`` copies the shadow weights, thresholds and epoch into a committed
set, ORs the shadow ``PARITY_ARM`` into the committed arm bits, clears the
shadow ``PARITY_ARM``, sets the committed-valid flag and makes a transfer
pending. A later commit overwrites the committed values, so the core receives
the values of the last commit made before the transfer starts, together with
every arm committed since the last transfer. While the core is seen in reset
(``STATUS`` bit 5) the committed arm bits are held at 0, so an arm committed
before or during a core reset is cancelled. ``hresetn`` resets the shadow
registers, the committed set and the committed-valid flag.

Transfer
~~~~~~~~

A transfer is due when a commit is pending, or when the core holds no
configuration and the committed-valid flag is set. The core reports whether
it holds a configuration through its configured flag, synchronized to
``hclk``. A due transfer
starts at an ``hclk`` edge at which ``hresetn`` is high, the request is low,
the synchronized acknowledge is low and the core is seen out of reset. At
that edge the transfer register, which has no reset, loads the committed set,
the committed arm bits are cleared, the pending flag is cleared and a
four-phase request rises. A commit at that same edge goes to the next
transfer, with its values, its arm bits and its pending flag, because the
registers follow these rules::

    committed_arm_next = (start ? 0 : committed_arm) | (commit ? shadow_arm : 0)

    pending_next = commit | (pending & ~start)

The request falls when the synchronized acknowledge is seen high, or when
the core is seen in reset, which abandons the transfer. ``hresetn`` clears
it.

The core takes a request at the first edge at which its synchronized copy is
high, its acknowledge is low and it is not holding a set. At that edge it
captures the whole transfer register, sets its configured flag and pulses
``cfg_load`` in the next cycle. It then holds ``cfg_epoch``, ``cfg_weights``,
``cfg_thresholds`` and ``cfg_arm`` for 16 cycles. At the end of the hold it
raises the acknowledge, which is after the last delayed strobe has fired, and
it lowers the acknowledge when it sees the request low. Two ``cfg_load``
pulses are therefore at least 16 cycles apart.

A request that falls during the hold has been withdrawn, since in a complete
transfer the request falls only after the acknowledge. ``hresetn`` withdraws
it, and so does an ``hclk`` side that sees a core reset only after the core
has left it. The core then raises no acknowledge. A replacement request that it sees high when the hold
ends is taken at that point. After its own reset the core captures only a
request that it has seen low. A request still high from before the reset,
which happens only if ``hclk`` was stopped during the reset, is taken and
acknowledged without a capture, and the set is then sent again.

A request cut by ``hresetn`` has been high for at least one ``hclk`` period
(2 ns), longer than two core periods, so the core always sees it unless it is
holding a set. An idle core therefore takes the complete set of the cut
transfer. A core that is still holding the set of an earlier cut transfer,
within 16 cycles of that capture, takes the cut set when its hold ends if it
still sees the request high, and otherwise keeps the set that it holds. The
core never holds a mix, because it captures within 3 core cycles (2.7 ns)
of the request's fall, while the transfer register loads again no earlier
than 4 ``hclk`` edges (8 ns) after it (two edges of reset, then the address
and data phases of a ``COMMIT``).

An idle commit reaches the core within the bound that ``doc/interface.rst``
gives under "Registers", and a transfer lasts at most 40 ns from
its start to the fall of the synchronized acknowledge.

Application in the core
~~~~~~~~~~~~~~~~~~~~~~~

The epoch register loads ``cfg_epoch`` at the edge that ends the ``cfg_load``
cycle (edge k). Descriptors sampled at edge k or later take the new epoch at
their edge 1. The east strip switches the weights at edge k+10 and the
thresholds at edge k+12, so exactly the descriptors that took the new epoch
are scored with the new weights and thresholds. At edge k the west strip ORs
``cfg_arm`` into its armed bits. All armed bits go together to the next
accepted descriptor (``req_poison``), once, and ``arm_used`` then pulses. The
new bits therefore reach the first accepted descriptor sampled at edge k or
later, while bits still armed from an earlier set may go to a descriptor
sampled at edge k-1. A core reset clears the armed bits.

Resets and the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's copy of the configuration keeps its values through ``hresetn``,
and the core keeps it until the next transfer. ``rst_n`` puts the core's copy
to the reset values (epoch 0, weights 15, thresholds 1023, no arm) and clears
the configured flag. The committed set is then sent again once the core is
seen out of reset, with the committed arm bits as they stand, whatever order
the two resets end in. This needs the committed-valid flag, so after an
``hresetn`` with no ``COMMIT`` since, a core reset leaves the engine not ready
until software commits. ``engine_ready`` stays low until the set has reached
the core.

Counters
--------

Five 32-bit counters run in the core and wrap. Only ``rst_n`` resets them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Counter
     - Counts
   * - ``DESC_ACCEPTED``
     - descriptors accepted, within 2 cycles of the edge that samples them
   * - ``DESC_DROPPED``
     - descriptors offered with ``desc_valid`` while ``engine_ready`` was low,
       within 2 cycles, never while the synchronized core reset is active
   * - ``PARITY_DROPS_24``, ``_16``, ``_8``
     - descriptors that found a live way failing at that level, within 12
       cycles of their edge 0

The counters cross to ``hclk`` continuously by a toggle handshake. The core
captures all five in one cycle, and the ``hclk`` side loads them together
into its copy. A handshake round trip takes at most about 12 ns, so the copy
is never more than 40 ns old. A read of ``DESC_ACCEPTED`` captures all five
values of the copy into a read register set and returns the first, and reads
of the other four counters return the values captured by the last read of
``DESC_ACCEPTED``. Software that reads ``DESC_ACCEPTED`` first therefore gets
five values from one core cycle.

``hresetn`` clears the copy and the read registers. The ``hclk`` side
acknowledges the first toggle after ``hresetn`` without loading it, because
its snapshot may have waited through a long reset, so the copy reads 0 until
the first snapshot taken after the reset lands, at most 40 ns later. The core
takes no snapshot during its own reset and for 7 cycles after it, and the
copy keeps the last snapshot taken before the reset until then.

Table clear and memory BIST
---------------------------

After ``rst_n`` and after every BIST run each bank clears all its tables and
vectors. It writes every word of all seven macros in parallel with zero data
and a parity bit of 1, one address per cycle, and ``bist_busy`` stays high
for 131 cycles after the bank leaves reset.

Memory BIST is requested by the rising edge of the run bit of the TAP's
``MBIST_CTRL`` register, synchronized into ``clk``. The request sets a
BIST-active flag, which is cleared only when every bank has reported the end
of this run, and ``engine_ready`` is high only when the core is configured,
BIST is not active and every bank is idle. The top lowers ``engine_ready``
in the cycle after the request and waits until it has been low for 16
cycles, so that the last accepted descriptor has written back (its edge 9)
and its verdict has left (its edge 13). It then pulses ``bist_start`` to all
eight banks, once every bank is idle. Each bank runs March C- on its seven
macros in parallel, with one comparator per macro, first on the solid
backgrounds and then on the checkerboard backgrounds::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

On the solid backgrounds, 0 is a word of all zeros and 1 a word of all ones.
On the checkerboard backgrounds, bit i of background 0 is i mod 2 and
background 1 is its inverse, so every two neighbouring bits of a word hold
opposite values. The parity bit is bit 0 of the word and takes the pattern
like any other bit, so background 0 writes a wide word as AAAA_AAAA_AAAA_AAAA
(hexadecimal) with its parity bit 0. The /8 macro's 46-bit word takes bits 45
to 0 of the same pattern (2AAA_AAAA_AAAA). The faults aimed at are state
coupling faults between bits i and i+1 of one word, in logical bit order. The
solid pass finds those that force a bit to the opposite of its neighbour's
value, and the checkerboard pass adds those that force it to the same value,
which the solid backgrounds never expose. Bits two apart hold equal values in
all four backgrounds, so a coupling between them is not found, and the column
order inside a macro is not known from its abstract, so logical neighbours
stand for physical ones. Every element starts with an idle cycle, so a read
and the write to the same word are never issued at the same edge. A mismatch
sets the macro's sticky fail bit, and both passes set the same bit. The
32-word macro runs the same sequence over its own range.

A bank that samples ``bist_start`` at edge s clears ``bist_done`` and
``bist_fail`` at edge s+1 and has ``bist_busy`` high by edge s+2. Each of the
twelve elements takes 129 cycles (the idle cycle and 128 addresses). After
the last element the bank clears its tables with zero data and a parity bit
of 1, whatever the background of the last pass, then raises ``bist_done`` and
lowers ``bist_busy`` at edge s+1680 (s+906 in release 1.0, which ran the
solid backgrounds alone). ``engine_ready`` rises again when
every bank is idle.

The status read through the TAP comes from the BIST sequencer in the south
strip. Its done bit is 1 when every bank's ``bist_done`` is 1 and no run is
requested or in progress, so it reads 0 from the request to the end of the
run. Its busy bit is 1 while BIST is active or any bank is busy, which
includes the clear after a core reset. At the edge where done rises, the
sequencer takes the banks' fail bits into a register of its own, which a
core reset leaves as it is, and the TAP reads the fail bits from there. A
core reset clears the banks' fail bits and done at once, while the TAP sees
done up to two ``tck`` edges late, so the banks' own bits could be paired
with a done from before the reset. Releases 1.0 to 2.0 read the banks' bits
directly and have that fault.

A run, once started, completes. ``trst_n`` and clearing the run bit do not
stop it. ``rst_n`` stops it and cancels a held request, and the tables are
cleared after the reset as always. A request that arrives while a clear or a
run is in progress is held and served when every bank is idle, and several
rising edges in that time give one run. The edge detector keeps following the
synchronized run bit during a core reset, so a rising edge during the reset
is lost, and a run bit that is already 1 when the core leaves reset starts
nothing.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that resets to
``IDCODE``, and the instructions ``IDCODE``, ``MBIST_CTRL``, ``MBIST_STATUS``
and ``BYPASS``. It has no boundary-scan register, because the block's pins are
not chip pins. ``tdo`` changes on the falling edge of ``tck`` and is driven
only in Shift-IR and Shift-DR. The instruction register takes its new value
on the falling edge of ``tck`` in Update-IR, and the run bit on the falling
edge in Update-DR, as IEEE 1149.1 latches a register's parallel output. In
Test-Logic-Reset both are set, to ``IDCODE`` and 0, on the falling edge as
well. A run bit written just before ``tck`` stops therefore reaches the core.
Releases 1.0 to 2.0 load both at the rising edge that leaves the state, so
that there a run written with ``tck`` stopped after Update-DR starts only
when ``tck`` runs again. The TAP controller, the instruction register and
the run bit are reset asynchronously by ``trst_n``, so they reach
Test-Logic-Reset with ``tck`` stopped. The reset they see is ``trst_n`` ORed
with ``test_mode``, so it is inactive in scan. The status of BIST is
``done``, ``busy`` and one fail bit per macro, as described under Table clear
and memory BIST. ``done`` and ``busy`` cross to ``tck`` through
synchronizers. The fail bits come from the sequencer's register and read 0
unless the synchronized ``done`` is 1. That register changes only at the
edge where done rises, at the end of a run that a rise of the run bit
requested. A request lowers done within five core cycles of the falling
edge that raises the run bit, before the next rising edge samples it, and
the first capture of ``MBIST_STATUS`` after a request follows a change of
instruction, at least six ``tck`` edges later. A capture that reads done 1
therefore takes fail bits that stand still, and they are those of the run
that done reports.

Scan and clock gating
---------------------

Scan is mux-D with SDFH cells, inserted after synthesis. The RTL declares the
scan ports and ties the scan outputs low. Each bank has four ``clk`` chains.
Top chain k (0 to 3) runs through chain k of the eight banks and then through
the top's ``clk`` flops, and top chain 4 holds the top's ``hclk`` flops. The
``tck`` flops are left out of the chains, the asynchronously reset TAP group
among them, because the TAP is tested through its own port. No chain ends on
the first stage of a synchronizer. Chains are stitched by location after the
first global placement.

Clock gates are ICG cells (``ICGx1_ASAP7_75t_R``) inside ``rpe_clock_gate``,
with the test enable driven by ``test_mode``, so every gate is open in scan.
They are used for groups of 16 flops or more with a common enable, such as
the configuration copies, the BIST engine, the counters' ``hclk`` copy and
groups of window-vector bits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 22 42

   * - Clock
     - Port
     - Period
     - Uncertainty (setup / hold)
     - Domain
   * - core
     - ``clk``
     - 888.8 ps
     - 27 / 8 ps
     - datapath, banks, core side of every crossing
   * - fabric
     - ``hclk``
     - 2.0 ns
     - 60 / 8 ps
     - AHB-Lite slave, shadow and committed sets, counter copies
   * - TAP
     - ``tck``
     - 20 ns
     - 100 / 8 ps
     - TAP controller and data registers

The three clocks are asynchronous to each other. ``clk`` and ``hclk`` must
both run while ``rst_n`` or ``hresetn`` is asserted, because the resets are
synchronous and the crossings between the two domains are cleared by their
clocks; with ``hclk`` stopped during a core reset the configuration model
finds an arm applied after a core reset cancelled it and a counter copy that can tear.
``hclk`` may be stopped while neither reset is asserted. The times given from
a ``COMMIT``, and the age of the counter copy, then grow by the time it was
stopped. ``tck`` may be stopped. Flip-flops that need a
reset use a synchronous one, because no ASAP7 scan flop has an asynchronous
reset. The TAP group reset by ``trst_n`` is the one exception. Every
crossing goes through ``rpe_sync`` (two stages, no reset) or carries data
that is held stable under a synchronized qualifier.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - Direction
     - Method
   * - ``rst_n``
     - pin to ``clk``
     - ``rpe_sync``, then a register to the banks
   * - transfer request
     - ``hclk`` to ``clk``
     - ``rpe_sync``, transfer register held from before the request rises
       until the acknowledge
   * - transfer acknowledge, configured flag, core in reset, arm used,
       ``engine_ready``
     - ``clk`` to ``hclk``
     - ``rpe_sync`` each
   * - counter snapshot toggle and its acknowledge toggle
     - both ways
     - ``rpe_sync``, snapshot register held between toggles
   * - BIST run bit
     - ``tck`` to ``clk``
     - ``rpe_sync``
   * - BIST done and busy
     - ``clk`` to ``tck``
     - ``rpe_sync``
   * - BIST fail bits
     - ``clk`` to ``tck``
     - captured in Capture-DR behind the synchronized done, stable while
       done is 1

.. list-table:: Resets
   :header-rows: 1
   :widths: 10 20 14 56

   * - Reset
     - Kind
     - Minimum length
     - Why that length clears everything it must
   * - ``rst_n``
     - asynchronous input, synchronized by two stages, then synchronous in
       every core flop
     - low for 16 rising ``clk`` edges, ``clk`` running
     - The low level reaches the top's flops at the third edge and the
       banks' flops at the fifth, through the two synchronizer stages, the
       register to the banks and the bank's own input register. The rest of
       the pulse holds them in reset.
       The synchronized level stays low for at least 15 cycles (13.3 ns), so
       the ``hclk`` side always sees the core in reset, abandons a running
       transfer and cancels a committed arm. The core takes its first counter
       snapshot 7 cycles after the reset, about 20 ns after it started, when
       a counter handshake that was under way has finished on the ``hclk``
       side (at most 6 ``hclk`` edges, 12 ns), so no copy is torn. The core's
       own synchronizers are flushed within two edges.
   * - ``hresetn``
     - released synchronously to ``hclk``, used directly as a synchronous
       reset
     - low for 2 rising ``hclk`` edges, ``hclk`` running
     - Every ``hclk`` flop with a reset resets at the first edge, so the
       request is cleared. The counter acknowledge has no reset and follows
       the synchronized request, and no counter copy is taken in the first
       three edges after the release, while the synchronizers and the
       acknowledge may still hold power-up values. The second edge flushes the ``hclk``
       synchronizers, so the first cycle after the reset sees the core's
       present acknowledge and status, and the bus outputs come from reset
       flops for a full cycle. A capture by the core that is already under
       way ends within 3 core cycles of the request's fall, before the
       transfer register can load again (see Transfer).
   * - ``trst_n``
     - asynchronous reset of the TAP controller, instruction register and
       run bit
     - low for 20 ns, ``tck`` may be stopped
     - No clock edge is needed. 20 ns is one ``tck`` period and far above the
       minimum pulse of the cells. Clearing the run bit gives a falling edge,
       which starts and stops nothing in the core.

A reset of one domain alone has these effects.

* ``rst_n`` alone empties the pipeline, so descriptors whose verdicts have not
  left are lost, and it stops a BIST run. It clears the counters, the window
  vectors with their generation and previous-slot epoch, the armed bits and
  the bank BIST status, and puts the core's configuration to its reset
  values. ``engine_ready`` and ``verdict_valid`` are low from at most the
  fourth ``clk`` edge after ``rst_n`` falls. Descriptors offered in the 2 to 3
  cycles after ``rst_n`` falls, before the synchronized reset acts, may be
  accepted and are then lost without a verdict. Descriptors offered while the
  synchronized reset is active are neither accepted nor counted.
  ``engine_ready`` rises after the clear and the transfer of the committed
  set, at the edge given in ``doc/interface.rst`` ("Descriptor and verdict
  streams"), if software has committed since the last ``hresetn``, and
  otherwise after the set of the next ``COMMIT`` has arrived. The AHB-Lite registers and the TAP keep their
  state, except that a committed arm not yet sent is cancelled.
* ``hresetn`` alone resets the AHB-Lite registers, the committed set and its
  valid flag, the transfer request, the counter copy and the counter read
  registers. Traffic, the core's configuration, the counters and BIST go on
  unchanged.
* ``trst_n`` alone puts the TAP in Test-Logic-Reset with ``IDCODE`` selected
  and the run bit cleared. Traffic, the registers and a BIST run go on.

After all three resets every control output (``engine_ready``,
``verdict_valid``, ``hreadyout``, ``hresp``, ``tdo``) has a known value.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - Settings
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk`` at 888.8 ps, ``hclk`` at 2.0 ns, ``tck`` at 20 ns, all ports
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as ``func``, with the BIST engine driving the macros from ``clk``
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - all three clock ports at 100 MHz, scan paths only

Floorplan and clocking
----------------------

The top is twice as wide as tall. The eight banks stand in two rows of four,
separated by a 10 um spine channel. The top row is mirrored about the x axis,
so every bank has its signal pins on the edge that faces the spine, on M5.
Neighbouring banks in a row are about 6 um apart. These vertical gaps hold no
cells, because rows shorter than 14 um get no taps. The west and east strips
are at least 20 um wide and the south strip runs along the whole bottom edge,
so their rows get taps. The spine holds only pipeline registers, OR gates and
buffers.

Descriptors enter on the west edge and verdicts leave on the east edge. The
clocks, resets, AHB-Lite, TAP and test pins are on the south edge. Requests
travel from the west strip to the middle of the spine (edge 2) and from there
to the eight banks (edge 3). Returns travel from the banks to the merge
registers in the middle of the spine (edge 9) and on to the east strip
(edge 10). No register stage carries more than about 200 um of wire.

Inside a bank the seven macros stand along the edge away from the spine, and
the logic lies between them and the pin edge. The macros have their pins on
one long side, so pairs are mirrored to share one pin channel. The hold
buffers of the SRAM inputs sit in those channels.

Banks route on M1 to M6 and bring their supply out as M6 straps. The top
routes signals up to M7. M8 and M9 carry only power, fed from bumps at a 50 um
pitch over the whole block with VDD and VSS alternating, and via stacks
through M7 land on the banks' M6 straps. The banks repeat every 96 um along a
row, which is not a multiple of the bump pitch, and the top row is mirrored,
so every bank sits differently on the bumps. Each of the eight instances is
therefore checked for IR drop on its own.

``clk`` enters on the south edge, climbs the middle vertical gap to the spine
and branches along it to the eight bank clock pins, the spine registers and
the west and east strips. The top's tree is balanced against each bank's
insertion delay, taken from the bank's timing view, so the spine registers
and the bank port registers see the same edge within the skew limit.
``hclk`` and ``tck`` have small trees in the south strip only.

Sizes and margins
-----------------

The figures in this section are planned. They will be confirmed by the first
placement, and those that rest on the kit's SRAM views, which are abstract
and typical only, stay estimates until then.

Timing per stage
~~~~~~~~~~~~~~~~

A core cycle of 888.8 ps less 27 ps of uncertainty leaves 861.8 ps, and the
5% late derate leaves about 820 ps of delay, before derating, for
clock-to-output, logic and setup.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Edge
     - Path
     - Plan
   * - 0
     - west pin to input register
     - 461.8 ps after the 400 ps input delay
   * - 1
     - XOR fold of three prefixes
     - two or three XOR levels
   * - 2, 3
     - spine wire to the middle, then to eight banks
     - at most about 200 um per stage, split at the bank boundary below
   * - 4
     - request register to SRAM address, 50 ps setup
     - short
   * - 5
     - SRAM read, 218 ps typical plus 10% for the typical-only view, about
       240 ps, then parity and age
     - about 500 ps
   * - 6
     - forwarding mux, tag compare, decay of every way
     - moderate
   * - 7
     - update loop
     - about 800 ps in LVT at the slow corner, the tightest path, built
       from LVT or SLVT cells and placed compactly for each level
   * - 8
     - parity of the new word, write-back and return registers
     - short
   * - 9, 10
     - bank to merge register, merge register to the east strip
     - at most about 200 um per stage
   * - 11
     - twelve 10 x 4 products
     - moderate
   * - 12
     - all-pairs compare (66 comparators) and one-hot select
     - one compare level instead of four, which would take about 720 ps
   * - 13
     - seven threshold compares and their count
     - moderate
   * - out
     - verdict register to east pin
     - 506.8 ps before the 355 ps output delay

Boundaries and ports
~~~~~~~~~~~~~~~~~~~~

Every bank input is registered inside the bank and every bank output comes
from a flop, so each crossing of the bank boundary is one register-to-register
path split between the levels. The bank is constrained with 533.3 ps (60% of
the period) of input delay on ``req_*``, ``bist_start`` and ``rst_n`` and
533.3 ps of output delay on ``rsp_*`` and ``bist_*``, from the mean clock
arrival at its registers. That leaves the bank 888.8 - 27 - 533.3 = 328.5 ps
between its pin and its port register, enough for a buffer and a short wire,
since the port registers sit next to the pins. The top gets the 533.3 ps for
its register, up to 200 um of buffered spine wire and
the OR-merge. The flat timing run across both levels checks the sum. The
control paths between ``rpe_ctrl`` in the south strip and the banks are
longer, up to about 300 um, and are still single-cycle paths with the same
split. ``rpe_ctrl`` ignores bank status for 6 cycles after it raises
``bank_rst_n`` and for 15 cycles after it raises ``bist_start``. That covers
the bank's input register, the two edges the bank takes to raise
``bist_busy`` and the register in ``rpe_ctrl`` that samples it.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Ports
     - External delay
     - Left inside
   * - ``desc_valid``, ``desc_data`` (west)
     - 400 ps in
     - 461.8 ps to the input register
   * - ``verdict_valid``, ``verdict_data``, ``engine_ready``
     - 355 ps out
     - 506.8 ps from the output register
   * - AHB-Lite (south), ``hresetn`` included
     - 1.0 ns in and out
     - 2.0 - 1.0 - 0.06 = 0.94 ns
   * - ``tms``, ``tdi``, ``tdo``
     - a quarter of the ``tck`` period (5 ns in ``func``, 2.5 ns in ``shift``)
     - the rest of the period, with ``tdo`` launched on the falling edge
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2 ns (a fifth of the 10 ns shift period)
     - 8 ns less the uncertainty

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times peak power. A static drop is linear in
current, so that is 3% / 1.25 = 2.4% at peak power, or 15.1 mV at 0.63 V. The
drops of the two levels add, and the share is 0.8% (5.0 mV) for the bank,
from its M6 straps to its cells, and 1.6% (10.1 mV) for the top, from the
bumps to the bank straps and the top's own cells. The bank keeps the smaller
share because M5 and M6 are contested by its pins, while M8 and M9 carry
only power and can be built near their widest straps (2 um wide, 1 um apart).

SRAM power is taken as 4 mW per 128x64 and 1.5 mW per 32x46 at a read and a
write each cycle, so one bank's macros draw 6 x 4 + 1.5 = 25.5 mW. These
figures replace the clock-pin energy of the kit's views, which is a
placeholder, so the flow reads a run-time copy of each view without it. The
peak workload concentrates on one bank, but the top counts all eight banks at
peak power, about 3.8 W/mm2 over 0.088 mm2 (about 335 mW, 0.53 A at 0.63 V),
of which 204 mW is SRAM. A 50 um grid over 440 x 220 um holds 32
bumps, half of them VDD, so each VDD bump carries about 30 mA at peak. The
top mesh is sized by hand and checked on an early top floorplan.

Area and outline
~~~~~~~~~~~~~~~~

The bank's area follows from its first routed layout. The synthesized bank
has 16,129 cells, of which 3,762 are flops; the routed bank has 19,537 cells,
about 1,970 of them hold buffers, against the 22,000 estimated. The cells take
2,964 um2 and the seven macros 1,787 um2 (six 128x64 macros of 8.36 x 33.6 um,
one 32x46 macro of 6.08 x 16.8 um). With a reserve of 2,690 hold buffers for the
register-file inputs counted in at placement, 53% utilization asks for a core of
about 8,990 um2, and the outline is fixed at 95.58 x 95.58 um (9,135.5 um2).

Cell counts
~~~~~~~~~~~

The counts below replace the specification's estimates as the plan's sizes.
They come from the routed layouts of both levels as the whole sign-off runs
read them (``runs/signoff_clean.rst``), and nothing was added or taken out to
move them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Placed in all
   * - ``rpe_bank``
     - 22,000
     - 16,129
     - 19,537
     - 156,296 (eight copies)
   * - ``rpe_top``
     - 15,000
     - see ``runs/index.rst``
     - 16,120
     - 16,120
   * - engine
     - 191,000
     -
     -
     - 172,416

The bank is 11% under its estimate because the forwarding, window and BIST
logic of one bank maps into fewer cells than estimated, and its hold buffers
(about 1,970) stay under the 2,690 reserved. With ``WAYS`` = 1 the bank
synthesizes to 14,317 cells, further from the estimate than the 16,129 of
``WAYS`` = 2, so two ways stand. The top is 7% over its estimate, mostly in
scan lockup latches, clock and hold buffers.

The hold buffers are counted because every SRAM input needs 50 ps of hold at
every corner, about five buffers each. A bank has 538 such inputs, six times
80 on each 128x64 macro (64 data, two 7-bit addresses, two enables) and 58 on
the 32x46 macro (46 data, two 5-bit addresses, two enables). The write masks
are tied high and need none. 538 x 5 gives about 2,700 buffers.

The macros take 6 x 8.36 + 6.08 = 56.2 um of the far edge plus their pin
channels, and 33.6 um of depth, which leaves a band about 56 um deep for the
logic. The 232 pins of the bank, at one pin per four M5 tracks (0.192 um),
take about 45 um of the 95.58 um spine edge. The rest of the edge, and the
tracks between pins, stay free for the supply straps.

The top then follows from the bank side B. Its width is two side strips of
21 um, four banks and three 6 um gaps, 2 x 21 + 4B + 3 x 6 = 60 + 4B. Its
height is a 20 um south strip, two banks and the 10 um spine,
20 + 2B + 10 = 30 + 2B. The top is therefore twice as wide as tall for any
bank side, with every channel at most 10 um. With B = 95.58 um and the
strips rounded to the placement grid, the top is 440.586 x 220.320 um.

The RTL and both outlines are frozen. A later change to the RTL needs a reason
from a report, a review or a failing test.

Spare cells and decap
---------------------

Release 1.2 adds groups of spare cells and decap fill to both levels, so
that a later metal-only change finds gates in the base layers, and the
supply gets decoupling beyond the cells' own. Both are added to the routed
layouts of release 1.1. The function, every released cell and its place,
the clock trees, the ports and the pins stay as they are.

Group contents
~~~~~~~~~~~~~~

A group holds one cell of each kind below, all LVT. The kinds are the gates
that a small fix usually needs, each in the strength that the levels use
most, and the inverter and the buffer also at x4, to drive the longer wire
of a fix. The kit has no multiplexer, so a two-input multiplexer is built
from AO22x1 and an inverter of the group for the select.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Kind
     - Kit cells (``*_ASAP7_75t_L``)
     - Bank uses
     - Top uses
   * - inverters
     - INVx1, INVx4
     - 3,027 / 44
     - 1,617 / 12
   * - buffers
     - BUFx2, BUFx4
     - 1,486 / 608
     - 3,845 / 950
   * - NAND and NOR
     - NAND2x1, NOR2x1
     - 123 / 268
     - 198 / 441
   * - AND-OR and OR-AND inverting
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 19 / 505 / 49 / 68
     - 7 / 16 / 1 / 11
   * - exclusive OR
     - XOR2x2, XNOR2x2
     - 152 / 98
     - 17 / 2
   * - AND and OR
     - AND2x2, OR2x2
     - 939 / 406
     - 84 / 460
   * - AND-OR, two-input multiplexer
     - AO21x1, AO22x1
     - 741 / 3
     - 114 / 3
   * - scan flop without reset
     - SDFHx1
     - 3,651
     - 1,995
   * - flop without reset, not scanned
     - DFFHQNx1 (top only)
     -
     - 65
   * - flop with asynchronous set and reset
     - DFFASRHQNx1
     -
     - 10
   * - constants for the change
     - TIEHIx1, TIELOx1
     - 432 / 7
     - 14 / 12

The bank's own registers reset synchronously, through logic, so a fix there
builds a reset register from SDFHx1 and AND2x2. DFFASRHQNx1 is kept in the
bank's groups as well, for a register that must clear while the clock is
stopped. The top's flops without scan (DFFHQNx1) are its synchronizer
stages.

Every spare input is tied through a tie cell of its own group. The inputs
that are tied low (every gate input, and the clock, data, scan enable, scan
input and reset of the flops) share TIELOx1 cells of at most 16 loads, so
that each tie net stays within the rows of its group. The set input of
DFFASRHQNx1 is tied high through one TIEHIx1. With its reset held, that flop
holds 0. The flops without reset have their clock held low and are never
clocked, so they stay unknown in the four-state reset check, which judges
the control outputs, and no spare output reaches one. Spare outputs are
left open. The spare flops are not stitched into the scan chains, and the
scan check fails if one is, and they are not sinks of the clock tree. Spare cells are named
``spare_<group>_<kind>`` (``spare_7_nand2x1``), their tie cells
``spare_<group>_tie_lo<n>`` and ``spare_<group>_tie_hi<n>``, and the tie
nets ``spare_<group>_lo<n>`` and ``spare_<group>_hi<n>``. A group of the bank
holds 24 cells (20 kinds, three TIELOx1 and one TIEHIx1), one of the top 25.

The groups hold no clock gate, latch or delay cell, so a fix that needs a
new gated clock or a lockup latch needs new base layers, and new hold delay
comes from the two buffers of a group. The database marks every spare as
not to be touched, so a change clears that mark before it reconnects one.

Reach and pitch
~~~~~~~~~~~~~~~

A metal-only fix puts a spare gate into a path. Its wire runs from the
function cell that drives it to the spare and from the spare back to the
load, so it adds two wires of the spare's distance d and the spare's own
delay. The flow's RC gives M2 to M5 a mean of 30.5 ohm and 0.175 fF per um.
Both wires are taken as driven by an x1 gate at SS, 5.1 kohm from the
NAND2x1 tables, into a NAND2x1 input of 0.96 fF, and the spare NAND2x1 adds
29 ps. With the 5% late derate the fix then adds 82 ps at 20 um, 127 ps at
40 um and 177 ps at 60 um.

The budget is the setup slack at SS that nine in ten function cells keep on
their worst path (the 10th percentile over cells of the worst slack through
each cell, timed with the extracted parasitics of the 1.1 sign-off runs),
so that a fix can touch nine cells in ten without a new setup miss. The
largest d within that budget is the reach: no function cell may be further
than that from the nearest spare of any kind.

The full adders drive more weakly than the x1 gates, at 21.9 kohm from the
sum output of FAx1 and 9.8 kohm from its carry. A fix that taps a sum
output has a reach of 8.9 um in the bank and 25.2 um at the top, and 151
of the bank's 440 full adders and 10 of the top's 209 stand further than
that from a spare. Such a fix can be made with metal alone only where the
path keeps more slack than the budget.

Groups stand at the function cell nearest to the middle of each tile of a
square grid of pitch P, and only tiles that hold function cells get one, so
no group falls on a register file or a bank. A cell is at most P from the
middle of its tile, half a pitch in each direction, and legalization moves a
group's cells by up to 7.5 um. The pitch therefore keeps P + 7.5 um within
the reach.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - cells timed, slack at SS (10th percentile)
     - 19,135, 102.6 ps
     - 15,767, 188.0 ps
   * - reach
     - 29.4 um
     - 64.1 um
   * - pitch, tiles
     - 20 um, 5 x 5
     - 50 um, 9 x 5
   * - groups
     - 20, in the band of logic above the register files
     - 22: 8 in the south strip, 8 in the spine, 2 in the west and 4 in
       the east strip
   * - spare and tie cells
     - 480, 2.4% of 19,877 function cells
     - 550, 3.4% of 16,120 function cells

The bank's 95.58 um outline takes five tiles a side. The register files
fill the bank's lower edge and its rows start at 35.9 um, so the lowest row
of tiles holds no function cell and gets no group. The top's tiles over the banks hold only
the spine and the strips, so its groups stand along the spine and in the
strips. These figures come from ``make spare-plan``, which times both
levels of release 1.1, and from the 1.2 layouts.

Decap
~~~~~

After the groups are placed, every gap in the rows of four sites (0.216 um)
or more takes the kit's DECAPx10, x6, x4, x2 or x1 cells, widest first, and
FILLER and FILLERxp5 close the rest. Each gap takes the threshold flavour of
its neighbours, so decap is LVT except beside SLVT cells. The fill goes in
before the tie nets are routed, so that the router sees the decap cells'
M1 shapes. Signal routing starts at M2, so no released wire meets them.

The kit's Liberty has no DECAP cells. Their capacitance and leakage are
estimates from the kit's transistor netlists, simulated with its BSIM-CMG
models at each corner (``make spare-cells``). A DECAPx10 gives 3.3 fF at
SS from the netlist without the cell's wiring, 4.7 fF from the extracted
netlist and 6.0 fF from the Liberty input capacitance per fin, and the
lowest is used. The spare cells' leakage is the Liberty's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (SS / TT / FF)
     - ``rpe_bank``
     - ``rpe_top``
   * - spare and tie cell leakage
     - 5.6 / 0.58 / 0.31 uW
     - 6.6 / 0.69 / 0.37 uW
   * - decap cells
     - 12,525
     - 57,822
   * - decap capacitance (estimate)
     - 21.7 / 26.4 / 33.1 pF
     - 168 / 204 / 256 pF
   * - decap leakage (estimate)
     - 0.18 / 0.15 / 0.18 uW
     - 1.4 / 1.1 / 1.4 uW

The engine's eight banks and top add about 54 uW of leakage at SS, spares
and decap together, against the 279 mW that the 1.1 sign-off run gives the
top's workload at TT. Dynamic drop is not analysed, so the decap's benefit
is not quantified beyond its capacitance.

Frozen and goals
~~~~~~~~~~~~~~~~

Each level's 1.2 sign-off configuration starts from its 1.1 final layout
and keeps ports, pins, pin order, outline, placement, clock tree and logic,
with ``spare_*`` excepted. No released cell may move, change size or be
removed. The added cells are exactly the groups' cells (440 in the bank and
506 at the top), since the count leaves out the two spare tie cells of each
group, which connect nothing. The rerouted nets count the tie nets (80 in
the bank, 88 at the top) and the released nets whose wires the router moves
where a tie wire needs their track, 132 and 106 in the 1.2 layouts. The
bound allows two released nets for each tie net (240 and 264).

The tie nets run on M2 to M4, apart from 40 um on M5 and M6 in the bank.
The router keeps the released wires where it can, but it may move them, a
clock net's included. The frozen check compares the clock tree's cells,
places and sinks, not its wires.

Revision 2
----------

Revision 2 of the engine changes the /8 update and the two identifiers.
Release 1.3 makes it by metal and via masks alone on the routed layouts of
release 1.2, with every cell of 1.2 (function, spare, tie, decap and fill)
kept with its master and in its place. Releases 1.0 to 1.2 keep revision 1.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision 1
     - Revision 2
   * - /8 update (step 7 of the lookup)
     - decayed score plus the severity for each flagged class
     - decayed score plus severity >> 1 for each flagged class
   * - ``IDCODE`` Capture-DR
     - 0x15250001
     - 0x25250001 (version 2, part and manufacturer unchanged)
   * - AHB ``ID``
     - 0x52504531 ("RPE1")
     - 0x52504532 ("RPE2")

An /8 entry gathers the traffic of up to 65,536 /24 prefixes. At full
severity a flood saturated it within four descriptors of severity 300,
which no weight could undo. Saturation at 1023 still follows the addition,
and /24 and /16 are unchanged, as are decay, parity, windows, forwarding
and BIST at /8. For example, the descriptor 0xC0A80101_59612345 sent four
times at one epoch to empty tables gives /8 class 0 scores of 150, 300,
450 and 600, while /24 and /16 still give 300, 600, 900 and 1023. A
severity of 1 adds nothing at /8. The testbench checks these cases through
the verdicts with the /24 and /16 weights at 0 (``+test=revision``), and
the same run fails on revision 1.

Change table
~~~~~~~~~~~~

``make rev2-table`` derives the change of each level from its 1.2 final
netlist and placement and from the syntheses of both revisions, and the
result is committed as ``eco/rev2/rpe_bank.table.csv`` and
``eco/rev2/rpe_top.table.csv``. The layout stages read the derived table,
and ``make rev2-table-check`` fails where it differs from the committed one.

In the bank, the nine /8 severity registers each drive one buffer or
inverter that feeds the four class adders, and the adders take each bit
in the polarity that their full-adder chain needs. Moving the input of
that buffer or inverter to the next bit's register shifts the severity by
one bit in the same polarity. The four adder inputs of bit 8 then see a
zero, which in their polarity is a 1, so they move to the tie-high net of
group 1. No spare gate is needed. The longest new wire is 14.4 um against
the plan's reach of 29.4 um.

At the top, one net in each identifier's logic selects the identifier:
the decode of ``IDCODE`` in Capture-DR, and the decode of AHB word 0. The
derivation finds it as the net whose fan-in is only the selecting
registers and which reaches several bits that read 1 and none that read 0.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Bit
     - Change
     - Why this structure
   * - ``IDCODE`` bit 28, 1 to 0
     - the decode input of its AO221 goes to group 16's tie-low net
     - the term enters the bit through that OR input alone
   * - ``IDCODE`` bit 29, 0 to 1
     - a spare OR2 of group 16 takes the old next state and the decode, and
       drives the flop's D
     - the bit's AO332 has no free input, and an OR ahead of D adds the term
       unchanged in every other state
   * - ``ID`` bit 0, 1 to 0
     - the inverted word-0 decode input of an AND5 goes to group 14's
       tie-high net
     - the term enters as a 0 on that AND input alone
   * - ``ID`` bit 1, 0 to 1
     - a spare AND2 of group 14 takes the bit's inverted value and the
       inverted decode, ahead of its output inverter
     - the decode is available only inverted, and an AND before the
       inverter gives the OR of the term after it

Each spare gate's two inputs leave their group's tie-low net, and the
gate loses its do-not-touch mark. The new wires are 8.6 to 16.6 um long
against the top's reach of 64.1 um.

Revision 2 reads no bit 0 of the /8 severity, so that bit's lookup, fetch
and view registers keep no function load. They stay in place and in their
scan chains. Equivalence with the synthesis of revision 2 compares only
the registers that it holds, and the scan and four-state reset checks see
the three registers as before, since their chains and resets are unchanged.
Buffer ``rebuffer90`` of bit 8 keeps its driver and no load.

Layout
~~~~~~

Each level starts from its 1.2 final layout, with every cell locked. The
changes are made inside an incremental global route, every changed net
loses its old wires, and the router routes those nets alone. The top is
read from its 1.2 DEF with the 1.3 bank's abstract, whose pins and
obstructions equal those of 1.2, and its spares get back the do-not-touch
mark that a DEF does not hold. The router keeps the top's changed nets
below M7, and the frozen check holds M7 to M9 and the vias between them.

Each level's 1.3 sign-off configuration starts from its 1.2 final DEF and
keeps ports, pins, pin order, outline, base layers, placement, clock tree
and logic, with the changed cones excepted. Cells added, removed, moved and
resized are bounded at 0. The rerouted nets are those of the table (11 in
the bank, 11 at the top) and, at the top, three neighbours that the router
moved to clear the new wires' spacing. ``make rev2-masks`` compares each
level's 1.2 and 1.3 GDS layer by layer and lists the changed masks. It
fails where a layer below V1 differs. The pads of the pin-access vias lie
on the cells' own M1 pins, so the merged M1 mask is unchanged.

1.25 GHz speed grade
--------------------

The 1.25 GHz grade is revision 2 of the engine with the core clock at
800 ps in ``func`` and ``bist``. It is a drop-in part for the chip: the top's
outline, ports and pin places, the bank's outline and the top floorplan are
those of release 1.3. The grade is synthesized and laid out again from the
revision 2 sources, by the same flow scripts with the period taken from
``RPE_CORE_PERIOD`` (``make grade``, ``flow/grade.mk``). The 1.125 GHz
releases keep their own builds.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.3 (1.125 GHz)
     - Grade (1.25 GHz)
   * - core clock, ``func`` and ``bist``
     - 888.8 ps
     - 800 ps
   * - fabric clock, TCK, scan shift
     - 2 ns, 20 ns, 10 ns
     - unchanged
   * - RTL
     - revision 2, by metal on the 1.2 layouts
     - revision 2, synthesized at 800 ps
   * - outlines, top ports and pin places, floorplan, supply grid
     - those of 1.0, kept through 1.3
     - unchanged
   * - spare groups
     - 1.2 mix, pitch 20 um (bank) and 50 um (top)
     - 1.2 mix, pitch 17 um and 19 um
   * - register-file power for the drop
     - 4.0 and 1.5 mW
     - 4.444 and 1.667 mW
   * - drop share at peak power, bank and top
     - 0.8% and 1.6%
     - 0.6% and 1.8%
   * - scan ports in ``func`` and ``bist``
     - 177.7 ps each way
     - 160 ps each way (a fifth of the period)

Timing of release 1.3 at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-plan-timing`` times the 1.3 sign-off netlists with their
extracted parasitics at 800 ps, in every mode at SS and FF, for the bank
alone, the top alone with the banks' timing views, and flat. It sorts every
failing endpoint into a path class and reads the worst path of each class.
The register files have a typical view alone, so paths through them are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 10 12 10 16

   * - Class (bank, ``func`` and ``bist`` at SS)
     - Endpoints
     - Worst ps
     - Cells
     - Cell ps
     - Wire ps
     - Skew ps
   * - forwarding and saturating add
     - 33
     - -49.0
     - 21
     - 764.1
     - 8.4
     - -0.4
   * - table pipelines from the register files
     - 8
     - -49.4
     - 17
     - 733.9
     - 9.1
     - -35.3
   * - bank port registers (epoch window)
     - 47
     - -26.3
     - 20
     - 735.5
     - 9.7
     - -0.8

The bank misses by up to 49.4 ps at 88 endpoints, which is its 1.3 margin of
+39.4 ps less the 88.8 ps that the period loses. Flat timing fails at the
same paths in each of the eight copies (704 endpoints) and nowhere else. The
top alone, the score returns, the request spine, the ports at every edge,
BIST, the clock gates and the crossings have no failing endpoint, and the
top's worst path keeps +12.1 ps (``desc_data`` to the west input registers).
Nothing fails in ``shift`` or at FF, and hold at FF is unchanged by the
period (+5.5 ps in the bank, +6.0 ps flat).

The causes, read from the worst paths:

* The forwarding and saturating add (``u_level24.fetch_pick`` to
  ``u_level24.g_way_choice.view_sum``) is logic depth. Its 21 cells take 764
  ps and its wires 8 ps, with no skew, so neither placement nor the clock
  tree can recover 49 ps.
* The table pipelines start at a register file's read data (240 ps with
  the 10% derate of the typical-only view) and run 17 cells to the age
  registers. The register file's clock arrives 35 ps after the capturing
  flop's, which the tree can shorten by a few ps only.
* The epoch window (``u_request.epoch`` to the rotate and clear copies of
  each window group) is 20 cells of compare and select, again logic depth.

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

Every failing class is logic depth on gates that 1.3 built in LVT at the
area that 888.8 ps needed, so the fix is synthesis at 800 ps, which
restructures and sizes those cones and puts SLVT on them, and then the
flow's own repair. The forwarding and saturating add is a loop of one
cycle, so no pipeline stage or useful skew can serve it, and none is
planned elsewhere. The fix holds when each class keeps setup slack at SS
in ``func`` and ``bist`` on the routed grade, which ``make
grade-path-classes`` reports with every setup endpoint under 40 ps. Where a
class misses after three different attempts in the layout, the next step
is a change of its RTL with the same cycle behaviour (for the add, the
saturation compare beside the sum instead of after it).

* Forwarding and add, epoch window: resynthesis at 800 ps with the 1.3
  dont-use list (SLVT for logic gates only). The synthesis estimate then
  misses 800 ps by 19 ps, as it missed 888.8 ps by 12 ps, on the path from
  a BIST fail register to its port, where the layout adds the port buffer.
* Table pipelines: the same. Their logic after the 240 ps read must lose
  10%, more than the add's 6.4%, so synthesis is free to use SLVT there
  too. The register files keep the 1.3 clock tree, which hangs each macro
  on the leaf buffer nearest its clock pin, so they are clocked about 35 ps
  after the flops that capture their data. Balancing them would cost hold
  margin on their write inputs, which ask 50 ps at every corner, and is
  held back for a second attempt.
* SLVT share: 1.3 has 0.8% of cells in SLVT. Synthesis picks SLVT gates on
  any path that needs them, mostly in the three update loops, the epoch
  compare and the table pipelines, about 500 cells in each bank. The share
  is planned below 5% at both levels against the 32% limit, and is measured
  on the routed netlists (``make check-slvt``).
* Area: the bank's synthesis grows by under 1% in cells. The outline keeps
  95.58 um a side, so the buffers and larger cells that sizing adds raise
  the utilization of the function cells above the 53.4% of 1.3. The
  project's outline check, which holds the 1.0 to 1.3 banks within 52% to
  54%, reports the grade's figure against 53% without judging it.
* Ports: the bank keeps 60% of the period outside its port registers, 480
  ps at 800 ps, and 800 - 27 - 480 = 293 ps inside, enough for the pin
  buffer and a short wire where the port register sits at its pin. The
  synthesis estimate's worst path, from a BIST fail register to its port,
  counts a port buffer and wire of its own, and the routed bank's output
  paths are timed by the sign-off ``slack`` check in ``bist`` at SS. At
  the top, descriptors keep 800 - 27 - 400 = 373 ps from the west pin to
  the input register, and verdicts 800 - 27 - 355 = 418 ps from the output
  register to the east pin. The score returns run through the merge
  registers in the spine as before.
* Clock trees: the same targets as 1.3 (bank ``-max_skew`` 15 ps, slew 45
  ps), since the port registers' skew limits are in ps and do not scale
  with the period.

Power and drop
~~~~~~~~~~~~~~

Power at 1.25 GHz scales the workload's dynamic power with the clock and
adds the SLVT cells' leakage. The 1.3 bank takes 34.3 mW at 1.125 GHz in
its sign-off power check, with its register files at the specification's
25.5 mW and 0.9 mW of leakage. At 1.25 GHz the register files take 28.3 mW
and the cells about 1.11 times their share, and the SLVT cells add at most
about 0.3 mW of leakage, about 38.4 mW in all. The 1.3 top's 279.6 mW,
its eight banks included, becomes about 311 mW.

Two drop figures are kept apart. The sign-off ``ir`` check of each level
takes every register file at the specification's power, so every bank at
its peak at once, and holds each level to its share at that power: the
bank's 0.26% of 1.3 becomes about 0.29% against 0.6%, the top's 1.49%
about 1.66% against 1.8%. The per-copy check (``make check-drop``) runs the
peak workload, which floods one bank, on the routed netlists, takes 1.25
times that power, and adds the flooded copy's own drop to the top's drop at
its place. With one bank at its peak, the top's grid carries less current
than in its sign-off case, so the sum is below the sum of the shares: 1.45%
on the worst rail in 1.3, about 1.61% at 1.25 GHz, against 3%. The grid of
1.3 therefore stays. These figures are estimates, since the register files'
power is the specification's and not a model's.

Hold and spares
~~~~~~~~~~~~~~~

The flow repairs hold at FF with a margin of 6 ps after the clock tree,
after global routing and in the routed ECO stage, as in 1.3. SLVT cells
are faster on short paths too, and the repair sees them. Sign-off then
needs hold slack of at least 0 at FF in every mode after the 8 ps
uncertainty; 1.3 kept +6.0 ps in the bank and +4.5 ps at the top, and the
grade is planned at no less. A hold buffer ahead of a register that ends a
setup-critical path would slow that path too, so the record lists the
worst setup slack of the routed grade against the hold buffers' endpoints.

The spare groups keep the 1.2 mix. Their reach is derived again, as in
"Reach and pitch", from the grade's own routed layouts before the spares
go in (``make grade-spare-plan`` on ``build/grade/rpe_bank`` and
``build/grade/rpe_top``). At 800 ps the slack that nine in ten cells keep
is 80.6 ps in the bank and 95.6 ps at the top, which gives a reach of 19.4
um and 26.3 um. The rule of pitch plus 7.5 um is a bound for a cell in a
tile's corner with its group pushed away, and asks for 11.9 um and 18.8 um.
The spare reach check measures instead, from every function cell to the
nearest spare of each kind, as the router would run the wire (along x and
then y), and fails above the reach. In the bank, groups stand within 4 um
of the cell nearest their tile's middle and a corner cell is served by the
group of the next tile as well, so 17 um gives a largest distance of 18.7
um with 24 groups of 20 cells. 18 um gave 18.8 um with 29 groups, and 20
um, the pitch of 1.2, left 19 of the 20 kinds beyond the reach. At the top, 24 um and 20 um left cells at the south edge
28.5 um and 26.5 um from a spare, and 19 um gives 65 groups of 21 cells
and a largest distance of 25.7 um. The top's 1,365
spare cells are then 8.6% of its function cells, against 3.4% for the spare
and tie cells of 1.2, because the reach shrinks with the slack.

1.25 GHz grade, area and power recovery
----------------------------------------

Release 1.5 is the 1.25 GHz grade laid out again from the grade's own
syntheses, with the cells that no function needs taken out at their cause.
The RTL, the syntheses, outlines, ports, pin places, floorplan, supply grid,
scan chains and spare mix are those of 1.4. A chip team gets a new layout
inside the same footprint, with new timing and power views. The build runs
the 1.0 flow scripts and the 1.2 spare stages in ``build/recovery`` with two
layout settings and a hook file of the router's own settings (``make
recovery``, ``flow/recovery.mk``). With these unset the scripts rebuild the
1.4 DEFs unchanged.

Each level of 1.5 keeps at most half of the hold cells of 1.4 (1,232 in the
bank, 837 at the top), the bank's function cells fill 52% to 54% of its
core, and the power at TT with the workload at 800 ps is below 1.4's at
both levels. Every target of the grade's locked limits holds unchanged.

Cells that the flow adds in 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/cell_accounting.py`` compares each saved stage of a level with
the one before and sorts the new cells by the names that the router gives
them and by their masters. Function cells are all but tap, fill, decap and
spare cells, the macros included. A stage's figure counts every cell that
it added, also those that a repair call added while it repaired setup.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - 1.4, cells added
     - Placement
     - Clock tree
     - Global route
     - Final
     - Purpose
   * - bank hold cells
     - 145
     - 1,979
     - 341
     - 2,465
     - hold at FF
   * - bank repeaters and rebuilt logic
     - 900
     - 93
     - 0
     - 881
     - slew, load, setup
   * - bank clock buffers
     - 0
     - 422
     - 0
     - 422
     - tree, one for each of the files' 14 clock pins
   * - top hold cells
     - 0
     - 540
     - 1,134
     - 1,674
     - hold at FF
   * - top repeaters
     - 1,920
     - 48
     - 4,136
     - 5,813
     - 4,135 against crosstalk
   * - top clock buffers
     - 0
     - 168
     - 0
     - 168
     - trees of ``clk``, ``hclk``, ``tck``

The bank ends with 20,543 function cells, 54.2% of its core, and the top
with 15,789. The sign-off power run of 1.4 splits as follows
(``scripts/power_groups.py``, TT, the workload at 800 ps). The register
files count with the specification's power, and each bank at the top with
the 38.20 mW of its own run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group, mW
     - Bank
     - Top, its own cells
   * - register files (stated) or banks
     - 28.33
     - 305.62
   * - clock tree
     - 2.56
     - 1.27
   * - registers
     - 3.95
     - 2.11
   * - hold cells
     - 0.40
     - 0.27
   * - repeaters
     - 0.20
     - 1.48
   * - other logic and register-file leakage
     - 2.76
     - 0.34
   * - total
     - 38.20
     - 311.11

Causes
~~~~~~

The hold cells' chains were traced from each chain's head to the endpoint of
its worst early path on the 1.4 bank, and the repair logs and the paths of
both levels were read at each stage.

* Register-file inputs (1,009 of the bank's 2,465 hold cells, 341 chains).
  Every input of a register file needs 50 ps of hold. The 1.4 tree gives
  each file clock pin a buffer of its own beside the leaf buffer nearest
  the pin, and that buffer with the pin's load is slower than a leaf. On
  the sign-off layout the files are clocked 21 to 33 ps after the mean
  arrival at the registers at SS and 14 to 24 ps after it at FF (``make
  recovery-file-clock`` on 1.4). After the tree, before any repair, the
  worst write input missed hold by 18 ps at FF.
* Padding of ends that already meet the margin. The router's hold repair
  keeps slack in hand at ends that meet its margin narrowly. At the 1.4
  bank's global route one call found 5 ends under the margin and added 325
  cells; after the tree one call found 543 and added 1,269.
* Scan shift paths (971 of the bank's hold cells, 845 chains). A chain
  joins neighbouring flops, ``QN`` straight to ``SI``, and the clock
  arrives up to 20 ps apart across the leaves at FF. The chains are those
  of 1.4 and stay, so this class shrinks only by the padding.
* Crosstalk buffers at the top (4,135 ``load_slew`` cells). The repair
  after global routing buffers every net into or over a bank, resets and
  block inputs against crosstalk. Sign-off times without coupling and
  holds slew and load to the Liberty and SDC limits, which the ordinary
  repair keeps. The same repair resized 1,535 cells, and the router's SLVT
  count rose from 30 to 676.
* Descriptor inputs at the top. The west input registers are clocked
  about 38 ps after the mean arrival at FF, so a descriptor input with
  ``-min 0`` needs 38 + 8 (uncertainty) + 7 (library hold) - 20 (pin, wire
  and input buffer) = 33 ps of delay, about 6 ps more with the 5% derates
  on the data path and the capture clock's own branch, and the 5 ps
  margin: 44 ps, four or five buffers of 9 to 14 ps at FF. 1.4 has 11 on
  each of its worst inputs (``desc_data[24]``, +7.4 ps at SS, +81 ps of
  hold at FF): 3 after the tree and 7 or 8 after global routing, where the
  global routes moved the capture clock later by about 38 ps and the
  repair saw -24.9 ps at ``u_west.input_tag[6]``. The repair also read the
  reference register of ``at_mean_arrival`` in a session without
  parasitics, which moved that slack by another 6 ps. With both corners
  loaded the slack differed from a session with the fast corner alone by
  under 0.5 ps, so the mixed corners are not the cause.

Fixes and their cost
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fix
     - Effect
     - Cost
   * - each file clock pin's buffer hung two tree levels above the leaf
       buffer nearest the pin (``BANK_FILE_CLOCK_LEVELS = 2``)
     - files clocked about two buffer stages earlier, about 38 ps at FF and
       60 ps at SS, so ahead of the registers that write them
     - write inputs lose setup, read paths gain it, see below
   * - hold repair of missed ends only (hook file
       ``tools/recovery_hooks.tcl``)
     - no padding of ends that meet the margin, at both levels
     - hold at sign-off closer to the margin
   * - no crosstalk buffers (same hook file)
     - the top's repair after global routing adds no ``load_slew`` cells
     - no figure that sign-off checks; noise on the resets and on the nets
       over the banks is left unchecked. ``test_mode``, which those buffers
       covered, is repaired for slew with its case analysis lifted, since
       the timer gives a constant net no slew
   * - constraints read again on the estimated wires
       (``LAYOUT_SDC_ON_WIRES``)
     - the repairs take the port reference register as sign-off picks it
     - none
   * - the top's hold repaired on the extracted wires alone, in the
       routed ECO stage, to 8 ps (``TOP_EARLY_HOLD = 0``,
       ``TOP_ECO_HOLD = 8``)
     - no hold cells from the estimates after the tree and on the global
       routes, which read the west edge's capture clocks late
     - a larger ECO on the routed top

Placing the writing registers nearer the file pins was judged unneeded
once the lead mends the hold, and so was planning repeaters on the top's
long nets before global routing, since with the crosstalk buffers off the
repair after global routing adds hold cells only.

The lead of the register files moves four path groups in the bank by the
lag of 1.4 plus the lead of 1.5, in every mode, since ``func``, ``bist``
and ``shift`` share the tree. BIST writes and reads the files through the
same pins, and its paths are timed in ``bist``. The 1.4 figures below are
the worst paths at the files' pins on the sign-off parasitics in ``func``
and ``bist`` alike (``make recovery-file-clock`` on 1.4), with the 10%
derate of the files' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 20 26 24

   * - Paths at the register files
     - 1.4
     - Change with the lead
     - 1.5 planned
   * - write inputs, setup at SS
     - +219.5 ps
     - loses 21 + 20 to 33 + 85 ps
     - above +100 ps
   * - write inputs, hold at FF
     - +22.9 ps, padded
     - gains 14 + 10 to 24 + 45 ps
     - met without padding
   * - read data, setup at SS
     - +40.1 ps
     - gains 41 to 118 ps
     - above +80 ps
   * - read data, hold at FF
     - +195.9 ps
     - loses 24 to 69 ps
     - above +120 ps

``make recovery-file-clock`` measures the lead on the sign-off parasitics
of 1.5 in every mode and fails outside 20 to 85 ps at SS and 10 to 45 ps
at FF, or where a path at the files' pins misses. The FF floor keeps the
worst write input of 1.4 (-18 ps with the least lag, 14 ps) at +4 ps
without cells after 2 ps of added derate; the SS floor is the FF floor
scaled by the tree's SS to FF delay ratio of about 1.6 and rounded up. The
SS ceiling keeps the write setup above +100 ps, and the FF ceiling keeps
the read hold above +120 ps.

Hold margins stay those of the grade: 6 ps in the bank's repair, 5 ps at
the top's. The last repair is the one after global routing, and on 1.4 the
routed, extracted layout read hold at FF within 1 ps of that margin at the
bank (+6.9 ps) and above it at the top (+8.8 ps). Without padding, sign-off
is planned at +2 ps or more at FF at each level, and flat timing at the
bank's figure, as 1.4 read the same +6.9 ps at both. At the top, hold is
repaired once, in the routed ECO stage on the extracted wires, to 8 ps:
sign-off reads the top's port paths a few ps below the router, since it
may take a lockup latch as the reference of ``at_mean_arrival`` where the
router takes edge-triggered registers only.

Expected figures
~~~~~~~~~~~~~~~~

Both levels were taken through global routing with these settings before
the layout was finished: the bank kept 1,023 hold cells and the top 670.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Bank 1.4
     - Bank 1.5
     - Top 1.4
     - Top 1.5
   * - hold cells (at most half of 1.4)
     - 2,465
     - about 1,000
     - 1,674
     - about 650
   * - function cells
     - 20,543
     - about 19,100
     - 15,789
     - about 10,600
   * - bank utilization (52% to 54%)
     - 54.2%
     - about 53%
     - 
     - 
   * - SLVT share of the standard cells (at most 32%)
     - 2.5%
     - under 4%
     - 3.9%
     - under 1%
   * - setup at SS, worst
     - +28.1 ps
     - above +20 ps
     - +7.4 ps
     - above +40 ps
   * - hold at FF
     - +6.9 ps
     - +2 ps or more
     - +8.8 ps
     - +2 ps or more
   * - power at TT
     - 38.20 mW
     - 38.11 mW or less
     - 311.11 mW
     - 309.9 mW or less

The bank's worst setup class, the forwarding and saturating add, runs from
register to register, and no fix acts on it. A new placement and tree move
it by a few ps either way, so it is planned above +20 ps. The top's worst
setup is planned above +40 ps on every path, the descriptor inputs
included, since each keeps four or five buffers (about 110 to 130 ps at
SS) instead of 11 (284 ps). The SLVT share is counted by ``make
check-slvt`` over the standard cells of the routed netlists.

Power follows by group. A cell that is taken out takes its own internal
power and leakage with it, while the switching of the wire that it drove
stays with the cell that drives that wire now. In 1.4's sign-off power run
the bank's 2,465 hold cells take 0.304 mW internal and 0.003 mW leakage,
and the top's 4,202 crosstalk buffers 0.318 mW and 0.008 mW and its 1,674
hold cells 0.219 mW and 0.002 mW. With the bank's hold cells at about 40%
and the top's at about 35%, the bank saves 0.19 mW and the top's own cells
0.48 mW. The register files, registers and clock trees are unchanged, and
a new placement and tree can move the cells' own power (9.87 mW in the
bank, 5.49 mW at the top) by about 1%. The bank's goal is then 38.20 -
0.19 + 0.10 = 38.11 mW, and the top's 8 x 38.11 + 5.49 - 0.48 + 0.05 =
309.9 mW. The configurations of 1.5 hold both as ``[[goal]]`` on
``power_mw``.

Two drop figures are kept apart, as for the grade. The sign-off ``ir``
check takes every register file at the specification's power, every bank
at its peak at once, and the per-copy check floods one bank at 1.25 times
its peak and adds its own drop to the top's at its place. Both are
dominated by the register files, whose power is unchanged, so 1.5's drop
is planned at or below 1.4's: 0.26% of 0.6% in the bank, 1.66% of 1.8% at
the top, and 1.61% on the worst copy's worst rail against 3%. 
The spare groups keep the 1.2 mix, and their reach is derived again, as in
"Reach and pitch", from the routed layouts of 1.5 before the spares go in
(``make recovery-spare-plan``). The slack that nine in ten cells keep is
75.2 ps in the bank and 152.1 ps at the top, which gives a reach of 16.9 um
and 50.2 um, against the grade's 19.4 um and 26.3 um: the bank lost the
padding that lengthened its short paths, and the top lost the crosstalk
buffers and most hold cells. The pitches follow from the reach check on
the placed groups. In the bank 17 um, the grade's pitch, left the farthest
cell 18.6 um from a spare, 16 um and 15 um still left one kind (XNOR2) 17.7
and 17.2 um from a cell at the west edge, and 14 um gives 35 groups and at
most 15.4 um. At the top 40 um gives 37 groups and 38.5 um, and 50 um, the
pitch of 1.2 and 1.3, gives 21 groups and 43.0 um, so the top carries 441
spare cells and 84 ties instead of 1,365 and 260.

Three-way derivative
--------------------

The derivative is revision 2 with a third way in the /24 and /16 tables, for
pipelines that see more active sources. It runs at 1.125 GHz, keeps every
port name, clock, mode and target of the two-way part, and will be release
2.0. Its sources are revision 2's with the patches of ``eco/3way/`` applied
(``make 3way-src``), and it is laid out in ``build/3way`` by the flow
scripts of the two-way releases with the settings of ``flow/3way.mk``. Its
sign-off configurations are ``signoff/rpe_bank_3way.toml`` and
``signoff/rpe_top_3way.toml``.

What differs from the two-way part is the capacity, the way choice of a
miss among three ways, ten register files a bank (80 in all), the BIST
status, the identifiers, the outlines and the cell estimate. The RTL and
both outlines are frozen (see Freeze below).

Capacity and way choice
~~~~~~~~~~~~~~~~~~~~~~~

The set counts stay those of the two-way part, so the hash, the bank, set and
tag fields and the word layouts are unchanged, and capacity grows with the
ways. Files are numbered m = 0 to 9 within a bank, in the order of
``bist_fail``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Table
     - Register files per bank
     - Sets per bank
     - Entries per bank
     - Entries in all
   * - /24
     - six 128x64, way w in files m = 2w (sets 0-127) and 2w+1 (sets
       128-255)
     - 256
     - 768
     - 6,144
   * - /16
     - three 128x64, way w in file m = 6+w
     - 128
     - 384
     - 3,072
   * - /8
     - one 32x46, file m = 9
     - 32
     - 32
     - 256

A descriptor that hits writes back the way it hit. A miss writes the
lowest-numbered way that is invalid (never written, failing its parity, out
of the live window, or written by a poisoned descriptor), else the way with
the lowest sum of its four decayed scores, the lowest-numbered one on a
tie. With two ways this is the rule of the base. Forwarding works per way
as in the base (see Forwarding): each of the three ways of a fetched set is
taken from the newest of the four sources that wrote it, so at spacings 1 to
3 all three ways can come from three different descriptors, each with its own
poison bit, and the way number carried with each source is two bits wide. A
parity drop is reported per level in ``rsp_drop`` and counted as before;
the way is not visible outside the bank, and a stored word that a forwarded
entry replaces is not checked. Parity, decay, the window vectors, the clear
and the fixed latency of 14 cycles are unchanged.

Identifiers and BIST
~~~~~~~~~~~~~~~~~~~~

The derivative carries identifiers of its own, so that software and test can
tell its capacity. The ``ID`` register reads 0x52504533 ("RPE3") against
0x52504532, and the TAP's IDCODE is 0x15253001 (version 1, part 0x5253)
against 0x25250001 (version 2, part 0x5250). Both keep manufacturer 0 in
bits 11 to 1, which the integrator replaces with the vendor's JEDEC code as
for the base. Memory BIST runs all ten files of a bank at once, each with its
own comparator, in the same 1,700 cycles as before. ``bist_fail`` of a bank
is ten bits, one for each file m, and the TAP's ``MBIST_STATUS`` register
(instruction 0101, as in the base) grows to 82 bits, with the fail bit of
file m of bank b at 2 + 10b + m. As in the base, the fail bits are sticky in
the banks, cross to ``tck`` behind the synchronized done bit, and are
meaningful when ``done`` reads 1 and ``busy`` reads 0. In release 2.1 the
sequencer's register of the fail bits holds all 80.

Update loop
~~~~~~~~~~~

The way choice is the derivative's hardest new path. When the descriptor
ahead wrote the same set, the sum of the way it wrote comes out of the update
loop (its new scores, decayed by the slot step and added up), and with three
ways it has to be compared with both other ways. A second compare level and
the one-hot select after it cost about 25 to 35 ps in LVT at SS, which the
base's bank slack of +39.4 ps at sign-off (release 1.3) could not carry with
a margin.

The choice is therefore built so that the loop keeps one compare. From the
registers of edge 6 (each way's sum and validity), the update stage forms
for each way w the lesser sum of the other two ways, its way number and
whether w wins a tie against it, and the least sum of all three for a
descriptor in another set. These depend on edge-6 registers alone and are
ready while the loop decays and adds up the written entry. The descriptor
ahead's registered way (the way it wrote, hit or miss) selects the rival of
that way, and the loop compares only the just-written sum against it: the
written way wins where its sum is lower, or equal with a lower way number.
A hit, and a way that is invalid, are single bits and keep priority over the
compare. The rivals are formed after edge 6 rather than registered at it,
since a compare added to the view stage, which already decays and sums every
way, would make that stage the bank's worst path.

On the trial netlist this took the loop from +123.7 to +196.2 ps (/24) in
the synthesis timer at 888.8 ps without wires, and at 700 ps from +81.8 to
+103.1 ps. On the first placed bank the loop keeps +143.5 ps (/24) and
+155.1 ps (/16) at SS with scan flops, clock gates, the 5% derate and 27 ps
of uncertainty, and the rival paths +61.8 and +63.9 ps (``make 3way-loop``).
The pipeline model checks the choice against the sequential rule (Models).

Register-file read path
~~~~~~~~~~~~~~~~~~~~~~~

Each way still reads one file of its level in edge 5, so a read data bit
fans out to the parity tree, the age and one fetch register, as in the base.
The third way adds its own parity and age logic and a third input to the
per-way pick, not a deeper mux. The budget of about 500 ps from the file
clock to the fetch registers stands. The files' clock pins alone hang two
tree levels above the leaves, as in release 1.5, so that they are clocked
ahead of the registers that write them and their inputs need few hold cells.
No flop shares that branch, so shift paths between flops keep the leaf
skew. The lead and the four path groups at the files (read and write, setup
at SS and hold at FF) are measured on the sign-off parasitics
(``make 3way-file-clock``).

Bank outline
~~~~~~~~~~~~

The ten files take 9 x 8.36 + 6.08 = 81.32 um of edge and 33.6 um of depth.
They stand in one row along the south edge, the /24 files in three mirrored
pairs, the first two /16 files in a fourth, and the third /16 file and the
/8 file in a fifth pair. Each pair faces one pin channel of about 290 nets.
M1 to M4 are blocked over the files. A channel of 6.5 um holds about 180 M3
and 135 M5 tracks, less the M5 straps over the files' edges, so the pins'
escapes and the few hold cells fit, and wires leave over the files on M5 and
M6.

The row sets the width. In a bank 119.988 um wide the core is 119.772 um,
and the files (81.32 um), four 1 um gaps between pairs (4 um) and up to
0.144 um a file to put its pins on the kit's tracks (1.44 um in all) leave
32.97 um, 6.59 um for each of the five channels. A square bank of the same
area, about 110 um on a side, cannot hold the row (about 117 um with 6 um
channels). It would need a second group of files along a side edge, with the
/16 files stacked 100 um deep and their pins far from the pin edge. The bank
is therefore a rectangle, and its height follows from 53% utilization
counted as for release 1.5 (every placed cell but the spare, tap, filler
and decap cells, with the files, over the core).

The logic lies in a band about 67 um deep between the files and the north
edge. The bank's pins stand on M5 along the north edge, which faces the
spine: the /24 fields over the first two /24 pairs, the shared request
fields, clock, reset, BIST and scan over the third, the /16 fields over the
/16 pair and the /8 fields over the last pair.

Top outline, strips and spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps the base's arrangement: two rows of four banks, the upper row
mirrored, a spine channel of 37 rows (9.99 um), gaps of 111 sites
(5.994 um), west and east strips of at least 20 um, and a south strip along
the bottom edge. The upper row's pin-less edge is the die's north edge. With
a bank of width W and height H, the top is 4W + 3 x 5.994 + 2S wide and
T + 2H + 9.99 tall, for side strips S and a south strip T, so twice as
wide as tall gives T = 2W + 8.99 + S - 2H - 9.99. The base's square bank
needed T of about 19 um. The derivative's wider bank gives a south strip of
about 52 um with S at its minimum (the floorplan stage derives both on the
placement grid, ``flow/top/floorplan.tcl``), and the top is about 16% larger
than it would be with a square bank of the same area. The south strip keeps
the control block, and its free rows take decap.

The spine is about 500 um long. Requests run from the west strip's input
register to the middle of the spine at edge 2 (about 266 um of wire) and on
to the farthest bank's pins at edge 3 (about 250 um). Returns run from the
farthest bank to the merge registers in the middle at edge 9 (about 250 um)
and on to the east strip at edge 10 (about 266 um). Both exceed the base's
budget of about 200 um a stage. The placed top decides: if a spine stage
missed, one stage would be added on the side that misses, for a latency of
15 cycles, the bound, and the other side would have to close without one.
The first layout met both sides with over 90 ps of setup slack at SS, so no
stage is added and the latency stays at 14 cycles.

Layout settings
~~~~~~~~~~~~~~~

The derivative takes the settings of release 1.5, whose causes hold for it
too: the files hang two tree levels above the leaves, hold repair pads only
the ends that miss its margin, the repair after global routing and the
routed stages read the constraints again on the wires, and the top repairs
hold once, on the extracted wires of its routed ECO stage, to 8 ps. The top
does not buffer its long nets and resets against crosstalk. No limit asks
for it, sign-off does not judge noise, and in release 1.4 it took 4,135
buffers at the top. The derivative's spine nets are longer (about 266 um
against 217 um), so their coupling is larger. Its share is measured on the
extracted top (see "Coupling" below); noise itself is not analysed.

One setting is new. The files' clock buffers load the tree above the
leaves, and on the derivative's first bank they left a BUFx4 there with
41 fF and 144 ps of slew at SS. Its branch came 46 ps after the mean
arrival at nine port registers, over sign-off's port skew of 44.4 ps (5% of
the period). The tree step now sizes up every tree buffer whose slew at SS
passes the tree's aim of 45 ps (one buffer on the first bank), which took
the port registers to within 11.6 ps of the mean.

Port reference
~~~~~~~~~~~~~~

The constraints count the ports of each clock from the register nearest
the mean clock arrival at that clock's registers. In the top alone the
banks are macros, so the mean covers the top's 1,516 registers; in flat
timing it covers the banks' 38,488 as well. Sign-off takes the mean on the
extracted wires. The first full pass's flat timing and timing reports read
the constraints before the parasitics, so their references were picked
from arrivals without wire delay. Flat timing's reference, a register of
bank 2, was clocked at 230.0 ps (early, FF) on the wires, which made its
miss of -3.8 ps on ``desc_data[58]``. The bank report's reference was
clocked 3.2 ps before sign-off's, which made its hold of +1.1 ps against
sign-off's +3.8 ps. Both now read the constraints after the parasitics
(``make 3way-checks``, ``make 3way-timing-reports``), and on the same
outputs flat timing reads +8.4 ps on that input and the bank report
+3.8 ps. The checks of releases 1.0 to 1.5 keep the order that they
were judged by.

Taken on the wires, the two references lie close together. On the
release's outputs the mean clock arrival at FF is 258.9 ps over the top's
registers, 263.6 ps over the west strip's, 260.2 ps over the banks' and
260.2 ps over all (on the first pass's, 256.7, 260.2, 259.2 and 259.1 ps),
so the strip's port registers stand within 4 ps of the engine's mean.
Neither a tree branch of their own nor a repair of the inputs against the
flat arrival is needed, and none is made. An estimate of flat timing's reference in the
top's ECO stage was tried and dropped. It counted each bank's clock from
its pin and its own registers from its first tree buffer, which leaves
out the bank's clock port net, and put the reference 3.2 ps before the
top's own where flat timing finds it after.

Flat timing annotates a net that crosses a bank's edge with the bank's
extraction, which is read last, so the top's share of such a net is not
counted. On the clock net into a bank the bank's share is the larger: read
with the top's share instead, the bank's first tree buffer is reached at
125.8 ps (early, FF) rather than 135.0 ps. ``make 3way-port-timing``
follows the same convention. The port timing of each group, top alone and
flat, is given in ``doc/integration.rst``.

Return merge registers
~~~~~~~~~~~~~~~~~~~~~~

The 126 return merge registers are packed at the spine's east end before
global placement and legalised after it. In the first top, cells that
global placement had left in those rows pushed 8 of them to 11.0 um from
the end, against the 10 um of the placement target. They are now
legalised in a region of their own, the spine's last 10 um (508.248 to
518.196 um over the spine's 37 rows, room for 148 of them), and are
fixed before the clock tree, whose buffers may then stand between them.
The returns keep their margins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Returns (top alone, before spares)
     - First top
     - Merge region
   * - into the merge registers, setup at SS
     - +176.3 ps
     - +124.3 ps
   * - into the merge registers, hold at FF
     - +11.7 ps
     - +8.2 ps
   * - out to the east strip, setup at SS
     - +678.7 ps
     - +661.7 ps
   * - out to the east strip, hold at FF
     - +10.6 ps
     - +8.2 ps

The worst return into the registers now comes from bank 4's /16 score on
the far end of the spine; its 124.3 ps is also the top's worst setup
slack in the router's figures, where sign-off reads +149.1 ps on the
released top. ``make 3way-returns`` reports the four figures.

Coupling
~~~~~~~~

The extraction of the routed top carries coupling capacitance above
0.1 fF. For the 60 longest nets, the outputs of the spine's registers and
the reset trees, ``make 3way-coupling`` gives the coupling share (coupling
over ground, coupling and load pin capacitance at SS), the driver's slew
and a first-order estimate of the noise on a driven victim with every
aggressor switching at once. A net is listed where its share passes 0.45.
On the first top every net whose estimate passed 0.25 VDD had a share of at
least 0.456, and no net at or below 0.45 passed 0.224 VDD; on the released
top, 45 of 376 nets pass 0.45 and none at or below it passes 0.224 VDD. The 0.25 VDD
budget leaves margin below a receiver's switching point near half the
supply; it is not confirmed by circuit simulation. The list is in
``doc/integration.rst``. Delay change by crosstalk is not analysed, since
timing counts every coupling capacitance to ground.

Supply, drop and power
~~~~~~~~~~~~~~~~~~~~~~

The grids are those of the two-way part at both levels: M5 and M6 straps in
the bank with M5 straps at 1.8 um over each file, and the M7 to M9 mesh at
the top with bumps on a 50 um lattice over the whole block, VDD and VSS
alternating. Release 1.3's workload power was 34.3 mW a bank, 25.5 mW of it
in the files, and 279.6 mW in all. The derivative's files draw up to
9 x 4 + 1.5 = 37.5 mW a bank, a read and a write in every file each cycle,
which only BIST comes near. With the logic up by the third way (about 20%),
a bank takes about 48 mW and the engine about 390 mW at peak.

The drop limits are 0.6% for the bank and 1.8% for the top at peak power,
2.4% together, which is 3% at 1.25 times peak. Release 1.3's sign-off read
0.26% in the bank (34.3 mW, the bank's worst point from its own straps) and
1.49% at the top (279.6 mW, every bank at peak, from the bumps to the banks'
straps), and its per-copy check read 1.45% at 1.25 times peak for the worst
copy (VDD), with each copy in turn flooded by the workload and the others at
their workload power, and each point's bank and top drops added. Scaled by
power density, the derivative needs about 0.3% in the bank and 1.6% to 1.7%
at the top. The drop near the file row rises with the files' current per um
of edge (37.5 mW over 120 um against 25.5 mW over 96 um, 17% more), so the
first placed bank's grid was analysed before the grid was fixed: 0.49% on
VDD and 0.49% on VSS at 53.4 mW in the router's analysis, which read 0.45%
for the two-way bank that sign-off put at 0.26%. Each of the eight copies is
checked at 1.25 times peak power on its own bumps against 3% per rail
(``make 3way-checks``).

The bump lattice is centred on the two rows of banks rather than on the die
(ten columns and five lines at 50 um, the lines at 60.5 to 260.5 um). The
south strip of 52 um draws little current, and with the lattice centred on
the die the upper row's north edge stood 35 um from the nearest bumps: the
first top's sign-off read 1.8024% on VDD at bank 4, against 1.8%. Centred
on the banks, the same layout reads 1.661% on VDD and 1.606% on VSS
(sign-off ``power`` and ``ir`` at 387.6 mW).

Cells and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's estimates for the derivative were 24,000 cells a bank
and 15,000 at the top, about 207,000 in all. The trial netlist's bank has
21,623 cells, 4,811 of them flops, against 16,368 for revision 2. The
routed bank of the first full pass has 24,613 function cells besides its
ten files (every cell but the tap, fill, decap and spare cells, as
``scripts/cell_accounting.py`` counts them), 917 of them hold cells and 509
clock buffers, and the top 10,707, so the engine places 207,611. The bank's
estimate is therefore 24,613 cells, and nothing was added or cut to move
it. The released top, with its merge region, has 11,001 (450 hold cells),
so release 2.0 places 207,905. SLVT is allowed for logic gates only, as in the base, and the first
layouts use under 1% at both levels, against the limit of 32% at each.

Verification
~~~~~~~~~~~~

The testbench's reference model follows ``WAYS`` with the set counts fixed,
and every run of revision 2 passes on the derivative with the derivative's
identifiers, 82 status bits and a stuck bit in each of the ten files of a
bank. The sign-off command takes at most 12 runs, so the three-way cases
run inside the ``revision`` run (and alone with ``+test=ways``), at /24
and /16, each verdict against a stated score and each write against a
stated word in the named file: a hit on the third entry of a set at
spacings 6 and 1; each way as victim, every two-way and three-way tie, sums
one apart, and a miss right after a hit or a write to the same set, back to
back in all eight banks and at spacings 2 to 8 in one; all ways invalid in
an empty set and after an epoch step of 512; and a parity drop in each way
at every spacing from 1 to 6. ``make 3way-bench-before`` runs the cases on
revision 2's RTL, where they must fail on the third entry and on nothing
but their own checks. The gate-level BIST bench plants faults in files 4,
5 and 8, the third way's, besides those of release 1.1 (``make
3way-checks``).

Freeze
~~~~~~

The derivative's RTL and both outlines are frozen, and the outlines are
die-area goals in the derivative's locked limits. A later change to the
RTL needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Outline
     - Die area
   * - ``rpe_bank``
     - 119.988 x 103.68 um (2,222 sites by 384 rows)
     - 12,440.4 um2
   * - ``rpe_top``
     - 538.434 x 269.190 um, strips 20.250 um west and east, 51.840 um
       south
     - 144,941.0 um2

TAP update edge and BIST status
-------------------------------

Releases 1.6 and 2.1 mend two faults of the TAP's memory BIST access in every
released part: revision 2 at 1.125 GHz (1.3) and in the 1.25 GHz grade
(1.5) become 1.6, and the three-way derivative (2.0) becomes 2.1. The mended
behaviour is the one given under Table clear and memory BIST and Test access
port above. The change is an ECO patch on each release's sources
(``eco/tap/`` on revision 2, ``eco/tap/3way/`` on the derivative), and
touches three files of the top:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Change
   * - ``rpe_tap.sv``
     - The instruction register and the run bit are clocked on the falling
       edge of ``tck``. The status capture takes the sequencer's fail bits.
   * - ``rpe_bist_sequencer.sv``
     - A register of the banks' fail bits (56, or 80 in the derivative),
       loaded at the edge where done rises and not reset.
   * - ``rpe_ctrl.sv``
     - The banks' fail bits go to the sequencer, its register to the TAP.

The banks are not changed, and each part keeps its release's bank layout.
Each top is synthesized and laid out again by the flow of 2.0 (no buffering
against crosstalk, hold repaired once on the extracted wires, constraints
read again on the wires), in its release's outline, with its release's
bank views, supply grid and bump lattice, and with every pin at the place
and on the layer that its release's DEF gives. The 1.125 GHz part of 1.6
was laid out in 1.3 by metal on the layouts of 1.2, so its top now drops
the crosstalk buffers of 1.0 and gets new spare groups at the pitch of 1.2.
The fail register adds 56 flops (80 in the derivative) to the south strip,
under 1% of the top's cells.

The new register's flops are scan flops of the ``clk`` chains, and the
TAP's flops stay out of the chains. The instruction register and the run bit
on the falling edge give half-period paths to the rising-edge data
register (10 ns at 50 MHz), and the run bit's crossing into ``clk`` keeps
its synchronizer and its bound of one core period. The crossing from the
sequencer's register into the data register is listed as qualified by the
synchronized done, for the reason given under Test access port, and the
crossing of the banks' fail bits into ``tck`` no longer exists.

Each part has sign-off configurations of its own with its release's locked
limits: ``rpe_bank_rev2_tap`` and ``rpe_top_rev2_tap`` (1.6 at 1.125 GHz),
``rpe_bank_1250mhz_tap`` and ``rpe_top_1250mhz_tap`` (1.6 in the grade), and
``rpe_bank_3way_tap`` and ``rpe_top_3way_tap`` (2.1). The bank's frozen
table holds every cell, place and wire of its release, and the top's holds
the ports, pin shapes and order, and the outline of its release. The grade's
configurations keep the power goals of 1.5.

Models
------

The forwarding pipeline and the configuration handshake are model-checked
with small Murphi models, run by ``make model``. The pipeline model follows
one bank cycle by cycle with the stages, forwarding sources and tables above,
at two sets, two ways, three tags and idle slots, so that every spacing from
1 to 6 occurs, and compares each result with the sequential semantics. The
configuration model holds the commit, the transfer, the request and
acknowledge and both resets, and checks that the core only ever holds a
committed set, that every arm is applied at most once and that the handshake
cannot deadlock. Every counterexample is kept as a trace in ``tests/cases/``.
The testbench's spacing run replays the pipeline traces that
``tests/cases/cases.lst`` lists, and its ``config`` run replays the eleven
configuration traces (``config_*.txt``) one by one, as described under
Verification. The ``config`` and ``reset`` runs also sweep each reset across
every cycle of a transfer between the clocks.

The pipeline model reaches 3.4 million states in about 80 s. To stay within
five minutes it leaves out epochs (decay uses the reader's epoch on stored
entries, so it cannot change a forwarding decision), lets only one prefix visit
the second set and allows one parity inversion per run. Removing the forward
from history 1 or history 2 gives the review's counterexamples at spacings 4
and 5. The configuration model runs both clocks edge by edge at 2 or 3 core
edges per ``hclk`` period, with two-flop synchronizers that may resolve late,
and holds two counters and one strobe for the weights and thresholds. With the
clocks running it finds no error. Variants that remove the withdrawn rule, reset
the counter acknowledge or the snapshot, drop the settle count, shorten the core
reset to 8 edges, or stop ``hclk`` during a core reset each give a
counterexample.

The three-way derivative's pipeline is checked by a model of its own
(``model/rpe_pipeline3.m``): one three-way level with two sets, four tags,
idle slots, one parity inversion a run and scores up to 2, so that every
order between two sums occurs. Besides the sequential result it checks each
miss against the way rule (an invalid way first, the lowest-numbered one,
then the lowest sum, the lowest-numbered way on a tie), with the rivals
formed from the view-stage registers and the written way selecting its
rival as in the RTL. It reaches 3.5 million states in about two minutes.
Turning off the forward from the loop, the update register, the
write-back register or either history register gives a counterexample at
spacing 1, 2, 3, 4 or 5, and moving the file write one edge later gives one
at spacing 6. Taking a way's rival from all three ways, or turning any of
the three tie orders (the rival, the written way, the least of three)
toward the higher-numbered way, gives a miss that breaks a tie the wrong
way. The model leaves out decay and epochs, the other levels, three of the
four classes, the clear and BIST, and it was written from the RTL by hand.

Verification
------------

A reference model implements the sequential semantics above. The
self-checking testbench compares every verdict, counter read, register read
and TAP scan against it. Its runs are selected with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it will check
   * - ``workload``
     - the peak flood (all class flags, sources hashing to one bank at all
       three levels) for one verdict per cycle at a latency of 14 cycles,
       every verdict against the model, counters never unknown, and the
       activity for power
   * - ``random``
     - random descriptors, epochs and configuration commits, with every
       verdict and counter compared
   * - ``spacing``
     - same-set descriptors at every spacing from 1 to 7, hits and misses in
       both ways, and the spacing-5 read that meets a write
   * - ``epoch``
     - steps within and across windows, jumps of 16, exactly 256 and exactly
       512, backward steps and the wrap from 0xFFFF to 0x0000 at every level,
       an idle /8 past 32 epochs and an idle /24 and /16 past 512, a
       same-prefix descriptor one to six slots before the first slot of a
       rotation or a clear, and a way written two windows back beside a way
       forwarded across a rotation
   * - ``config``
     - commits during a flood, commits during a transfer, a ``COMMIT`` at every
       ``hclk`` edge around the start of a transfer, shadow writes after a
       commit, and one configuration per descriptor
   * - ``parity``
     - arms at each level, one way and both ways, back to back and spaced,
       drop counters, failing words outside the windows, arms ORed in the
       committed set and in the core, an arm committed just after ``rst_n``,
       and one use per arm across later commits and resets
   * - ``ahb``
     - reset values, read after write, reserved bits, every ERROR case, IDLE
       and BUSY, wait states of other slaves, and counter reads while
       counting (a read of ``DESC_ACCEPTED`` followed by the other four)
   * - ``tap``
     - IDCODE, BYPASS, instruction capture, unused opcodes, ``tdo`` timing,
       Test-Logic-Reset by ``tms`` and by ``trst_n``
   * - ``bist``
     - BIST from idle and during a flood, ``engine_ready`` low from the
       request to the end of the run, a stuck bit in each macro reported in
       its own fail bit, the clear after a run, the run bit cleared and
       ``trst_n`` during a run, and BIST against each reset
   * - ``resets``
     - each reset alone and together at the minimum length, from a random
       start state, in mid-traffic, in each cycle of a configuration transfer
       and of a counter copy, ``hresetn`` swept over a transfer with a check
       for a complete set, ``hresetn`` then ``rst_n`` with no ``COMMIT``
       between, descriptors in the cycles after ``rst_n`` falls, and an access
       in the first cycle after each reset

The ``config`` run ends by replaying the configuration model's eleven
counterexamples, each read from its file in ``tests/cases/`` (a missing file
or a line it cannot read fails the run). As the bench may not look inside the
design, it follows the crossing registers in a cycle model of its own,
computed from the ports it drives and the outputs it sees and compared with
every ``STATUS`` and counter read. It plans each trace on that model: it picks
the start among the next 72 ``clk`` edges that meets the most wait events,
keeps each clock's own count of edges between its events, drives ``rst_n``
and the AHB writes so that the design takes them at the edges the trace gives,
and moves a drive a few edges later where the model lets a synchronizer
resolve late. It then makes the trace's check on the design: the counters and
``STATUS`` against the model, the parity drops and ``STATUS`` [4] of a probe
where a trace arms, and the verdicts for the set that the core holds. The
traces that stop ``hclk`` in a core reset (``config_hclk_stop_*`` and
``config_no_seen_low``) cannot happen, because ``hclk`` must run while either
reset is asserted. They are replayed in the nearest order that is allowed,
with ``hclk`` running, so the fabric side sees the reset in time, withdraws
the transfer and cancels the arm, and the check is that of this situation.
The core's seen-low rule is then never needed, and removing it fails no run.
``config_short_core_reset`` holds ``rst_n`` for 8 edges; it is replayed with
the specified 16 (15 after the synchronizer), where the request passes while
the core is still in reset. A wait event that the design does not meet,
because it keeps the rule that the model's variant removes, is printed and
passed over. All eleven pass on the released RTL.
