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
