TAP update edge and BIST status (releases 1.6 and 2.1)
======================================================

Two faults were found in the TAP's access to memory BIST, in every
released part. Both are mended by one ECO patch on the sources of revision 2
and of the three-way derivative (``eco/tap/``), and each part's top is laid
out again in its release's footprint (``doc/plan.rst``, "TAP update edge and
BIST status").

Faults
------

The run bit of ``MBIST_CTRL`` was a flop on the rising edge of ``tck`` that
loaded in Update-DR, so it changed at the edge that leaves Update-DR. A run
written with ``tck`` held low after the falling edge in Update-DR did not
start until ``tck`` ran again. The instruction register was loaded the same
way in Update-IR. IEEE 1149.1 latches both on the falling edge.

``MBIST_STATUS`` captured ``{bank_fail & done_synced, busy_synced,
done_synced}``. A core reset clears the banks' fail bits and the
sequencer's done within a few ``clk`` edges, while the synchronized done
reads 1 for up to two more ``tck`` edges, so a capture in that window read
``done`` 1, ``busy`` 0 and no fail bits after a failing run. The crossing's
waiver gave as its reason that the fail bits stand still between runs,
which a core reset breaks.

Both new tests fail on the released RTL of revision 2 and of the
derivative with only the testbench patch (``make tap-bench-before``, the
simulator in four states):

.. code-block:: text

   [16959.912 ns] ERROR tap: run bit written in Update-DR with tck stopped started no run, engine_ready 1 after 8 core cycles
   [33433.373 ns] ERROR bist: status after core reset, captured at tck edge 2 after rst_n fell: MBIST_STATUS 0x000000000000001
                  (done 1, busy 0, fail bits 0x00000000000000), expected done 1 and busy 0 with fail bits 0x7efdfbf7efdfbf, or done 0 with none
   [38957.237 ns] ERROR bist: status after core reset, captured at tck edge 1 after rst_n fell: MBIST_STATUS 0x000000000000001 ...
   [40898.595 ns] ERROR bist: status after core reset, captured at tck edge 2 after rst_n fell: MBIST_STATUS 0x000000000000000000001
                  (done 1, busy 0, fail bits 0x00000000000000000000), expected done 1 and busy 0 with fail bits 0x7fdff7fdff7fdff7fdff, or done 0 with none

Fix
---

The instruction register and the run bit are clocked on the falling edge of
``tck``. The BIST sequencer takes the banks' fail bits into a register of
its own at the edge where done rises, with no reset, and the TAP captures
that register behind the synchronized done. On the mended RTL both tests
pass in both parts, and so do the other ten bench runs.

The banks are not changed. Each top is synthesized and laid out again with
its release's bank views by the flow of 2.0. The first layouts placed 170
of the top's pins elsewhere in their regions, since the pin placer follows
the netlist, and the frozen check failed on ``pins`` and ``pin_order``. The
floorplan now takes every pin from the released DEF (``TOP_PIN_PLACES``),
and the released tops rebuilt with the changed scripts gave their DEFs
unchanged (1.3 ``20485b75``, 1.5 ``03d05308``, 2.0 ``fc4fe22b``).

Layouts
-------

Each top was synthesized and laid out in 3 to 4 minutes with 4 threads,
and its spare groups and decap added in under a minute. After the routed
ECO stage the router's own timing read:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Top
     - Released (setup, hold)
     - Mended (setup, hold)
   * - 1.125 GHz (1.3 against 1.6)
     - 1.0's flow: +96.0, +8.0 ps
     - +126.3, +8.1 ps
   * - 1.25 GHz grade (1.5 against 1.6)
     - +85.1, +8.0 ps
     - +95.1, +8.1 ps
   * - derivative (2.0 against 2.1)
     - +124.3, +8.1 ps
     - +112.3, +7.9 ps

Before the whole runs, each top passed a sign-off probe of ``frozen``,
``crossings``, ``slack``, ``clocks`` and ``electrical`` (hold at FF +3.1,
+3.2 and +6.8 ps). The new crossing passed as ``qualified`` at the first
try, so sign-off verifies its structure where the released one is taken
on its reason alone.

Sign-off
--------

Each part's bank and then its top ran whole, with ``--record`` to write
their first rows into ``runs/signoff.csv``, at commit dc36c7f (later
commits change records, documents and hand-off rules only):

.. code-block:: text

   SIGNOFF PASS rpe_bank_rev2_tap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpe_bank_3way_tap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpe_top_3way_tap: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rpe_top_rev2_tap: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rpe_bank_1250mhz_tap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rpe_top_1250mhz_tap: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       8 of 8 items passed     (each bank: cells_added, cells_removed, cells_resized,
                                               cells_moved and nets_rerouted 0)
   PASS  crossings    10 of 10 items passed   (each top; listed with a reason and not verified: other/trst_n)

.. list-table:: Tops against their releases (sign-off figures)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.3
     - 1.6, 1.125 GHz
     - 2.0
     - 2.1
   * - setup at SS, top
     - +97.6 ps
     - +121.8 ps
     - +149.1 ps
     - +120.1 ps
   * - hold at FF, top
     - +4.5 ps
     - +3.2 ps
     - +4.4 ps
     - +3.1 ps
   * - flat hold at FF (descriptor inputs)
     - +6.0 ps (bank)
     - +1.1 ps
     - +3.8 ps (bank), +6.1 ps
     - +1.6 ps
   * - power at TT, top
     - 279.56 mW
     - 279.09 mW
     - 387.66 mW
     - 387.94 mW
   * - drop at peak, top
     - 1.49%
     - 1.49%
     - 1.661%
     - 1.661%
   * - worst copy at 1.25 x peak (estimate)
     - 1.45% VDD, 1.25% VSS
     - 1.45% VDD, 1.25% VSS
     - 1.14% VDD, 0.90% VSS
     - 1.14% VDD, 0.90% VSS
   * - top function cells
     - 16,120
     - 10,695
     - 11,001
     - 11,410
   * - mutants, top (all, control)
     - 96.7%, 85%
     - 96.7%, 85%
     - 100%, 80%
     - 100%, 85%

The top of 1.6 at 1.125 GHz is laid out without the crosstalk buffers that
1.0's flow added, and has 5,425 fewer function cells than 1.3's. 2.1's top adds the fail
register and its enables to 2.0's. Its hold at FF reads 3.1 ps where the
routed ECO stage repaired to 7.9 ps, as 2.0 read 4.4 ps against 8.1 ps.
The mutant draws move by one or two numbers with the new expressions. The
survivors of 2.1 are 92, 93 and 102, which are 2.0's 92, 93 and 101 and are
proved equal on their units (``make 3way-survivors``); 2.0's survivor 110,
which read the fail bits around a core reset, is now caught by the new
``bist`` case. The survivors of 1.6's tops are 30, 92, 93 and 104 in both grades.

The grade's top of 1.6 reads setup +101.6 ps at SS and hold +6.8 ps at FF
at 800 ps (1.5: +89.8 and +5.6 ps), 309.16 mW at TT under 1.5's goal of
309.9 mW (1.5: 309.02 mW), a drop of 1.65% at peak, and 10,552 function
cells against 10,512. Its bank passed with 1.5's figures and power goal.

Project checks
--------------

``make tap-3way-checks``, ``make tap-rev2-checks`` and ``make
tap-grade-checks`` passed: scan shift
and four-state reset at both levels, flat timing in every mode at SS and FF
with the constraints read after the parasitics, SLVT share, outline with
the merge region and utilization, per-copy drop with the eight maps, BIST
on the final netlists with the releases' faults, and the spare reach with
each release's bounds (bank 31.9 um and top 57.4 um for 2.1, 29.4 um and
64.1 um for 1.6 at 1.125 GHz, 16.9 um and 50.2 um in the grade). The worst
copy at 1.25 times peak reads 1.45% on VDD for 1.6 at 1.125 GHz, 1.60% in
the grade and 1.14% for 2.1, as in their releases (estimates). Flat hold at
FF is +1.1 ps, +4.1 ps and +1.6 ps. The new fail register's flops are on the scan chains
(chain 3 of 2.1's top ends on one of them).

On 2.1's top, the score returns read setup +138.9 ps into the merge
registers at SS and hold +12.5 ps at FF (2.0: +124.3 and +8.2 ps), before
the spares and decap (``make tap-3way-returns``). Port timing per group
passed in every mode at SS and FF, the descriptor inputs' hold at FF at
+4.5 ps on the top alone and +1.6 ps flat, the whole difference coming from
the ``clk`` reference (``make tap-3way-port-timing``). The coupling report
counts 43 of 377 long, spine and reset nets over a share of 0.45, largest
0.776 (2.0: 45 of 376), and noise is still not analysed (``make
tap-3way-coupling``).
