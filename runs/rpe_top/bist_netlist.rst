Memory BIST on the final netlists
=================================

``make bist-netlist`` runs March C- through the TAP on the final ``rpe_top``
netlist with eight instances of the final ``rpe_bank`` netlist, and reads the
result back through ``MBIST_STATUS``. The testbench
(``tb/rpe_bist_netlist_tb.sv``) resets all three domains, reads ``IDCODE``,
waits for the clear after reset, plants at most one fault through the
register-file models' hooks, writes the run bit and reads the status until
``done`` is 1 and ``busy`` is 0. Each run checks that the fail bits are exactly
the expected ones and that ``busy`` was read as 1 at least once. A planted fault
must also have acted in its own macro. ``scripts/bist_netlist.py`` runs one
simulation per run and fails on a missing file, a run it cannot read, a
simulator error, a time-out or a log without a verdict.

The run was made with

.. code-block:: sh

   make bist-netlist BIST_TOP_NETLIST=build/snap/rpe_top/layout/final.v \
       BIST_BANK_NETLIST=build/snap/rpe_bank/layout/final.v CHECKS=build/dev-bist/checks

Netlists and models
-------------------

The netlists are the sign-off command's ``layout/final.v`` of both levels, as
exported from ``build/rpe_top/final.def`` and ``build/rpe_bank/final.def`` and
kept in ``build/snap``. The release run (``runs/signoff_clean.rst``) repeated
the three runs inside ``make signoff`` on its own ``build/signoff`` netlists,
which have the same hashes, with the same results.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - File
     - Module
     - Cells
     - SHA-256 (first 16 digits)
   * - ``build/snap/rpe_top/layout/final.v``
     - ``rpe_top``
     - 16,120
     - ``a722cdb5026189a3``
   * - ``build/snap/rpe_bank/layout/final.v``
     - ``rpe_bank``
     - 19,537
     - ``e00e5df9b62aa722``

The cells are the kit's models as ``scripts/sim_cells.py`` writes them. The
clock gates are the kit's ``ICGx1_ASAP7_75t_R`` model from that file, because
``tb/models/ICGx1_ASAP7_75t_R.sv`` defines the same module and serves the RTL
alone. The 56 register files are the project's models in ``tb/models``. Their
coupling fault acts in the one instance that ``coupling_path`` names, or in
every instance when it is empty, as the RTL testbench's ``bist`` test uses it.
With this change that test and the sign-off command's bench check (17 of 17
items) still pass.

The simulation is zero-delay with specify blocks off, so it has no path delays
and no timing checks, and no SDF is read. The only delay is the 50 ps clock to
output that ``sim_cells.py`` gives every flop and latch. The clocks run at
their specified periods (``clk`` 0.8888 ns, ``hclk`` 2 ns, ``tck`` 20 ns).

Results
-------

Fail bit 2 + 7b + m of ``MBIST_STATUS`` belongs to macro m of bank b.

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 20 14

   * - Run
     - Fault
     - Expected
     - ``MBIST_STATUS``
     - Result
   * - clean
     - none
     - no fail bit
     - 0x000000000000001
     - pass
   * - stuck
     - bit 37 stuck at 0 in bank 5, macro 2 (``g_sram24[2]``)
     - bit 39 alone
     - 0x000008000000001
     - pass
   * - coupling
     - a rise of bit 21 in word 0 sets bit 21 of word 3, in bank 2, macro 6
       (``g_sram8[0]``)
     - bit 22 alone
     - 0x000000000400001
     - pass

Lines from the stuck run:

.. code-block:: text

   [1030.000 ns] IDCODE 0x15250001
   [2530.000 ns] register files written by the clear: 48 of 128x64, 8 of 32x46
   [2530.000 ns] stuck-at-0 on bit 37 of bank 5 macro 2: rpe_bist_netlist_tb.dut.g_bank[5].u_bank.g_sram24[2].u_sram.u_macro.where_am_i
   [5890.000 ns] MBIST_STATUS 0x000008000000001 after 2 reads: done 1, busy 0, fail bits 0x00002000000000
   [5890.000 ns] MBIST_STATUS fail bit 39: bank 5 macro 2 (g_sram24[2])
   [5890.000 ns] cycles: run bit written to bist_start 5 clk, bist_start to every bank idle 907 clk
   [5890.000 ns] cycles: run-bit write to the read of done 168 tck, 3784 clk
   bist result: fault stuck, expected 0x00002000000000, read 0x00002000000000, 16 checks, 0 errors
   bist netlist: PASS

and from the coupling run, where the fault acted once in each of the two
elements that write ones:

.. code-block:: text

   [2530.000 ns] coupling from word 0 to word 3 on bit 21 of bank 2 macro 6: rpe_bist_netlist_tb.dut.g_bank[2].u_bank.g_sram8[0].u_sram.u_macro.where_am_i
   [5890.000 ns] MBIST_STATUS fail bit 22: bank 2 macro 6 (g_sram8[0])
   [5890.000 ns] coupling fault acted 2 times

Cycle counts and run times
--------------------------

The three runs gave the same counts. Each status read takes about 75 ``tck``
cycles, longer than the whole run, so the first read found ``busy`` at 1 and the
second found ``done``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Interval
     - Cycles
   * - run-bit write to the end of the status read that found ``done``
     - 168 ``tck`` (3,784 ``clk``)
   * - end of the run-bit write to ``bist_start`` at the banks
     - 5 ``clk``
   * - ``bist_start`` to ``bist_busy`` low in every bank
     - 907 ``clk``

The 907 cycles are seven passes of 129 cycles (six March C- elements and the
clear, each with its idle cycle) and four cycles to start and drain. Each
simulation covers 5.89 us and took 2 to 3 s to compile and run on three cores
in about 0.45 GB. The make target took 9 s for all three runs.

Failing input
-------------

The same stuck-at fault with a clean expectation fails the target, as it must:

.. code-block:: sh

   make bist-netlist BIST_TOP_NETLIST=build/snap/rpe_top/layout/final.v \
       BIST_BANK_NETLIST=build/snap/rpe_bank/layout/final.v CHECKS=build/dev-bist/checks \
       BIST_RUNS="stuck_expected_clean:fault=stuck,bank=5,macro=2,bit=37,value=0,expect=0"

.. code-block:: text

   [5890.000 ns] ERROR fail bits 0x00002000000000, expected 0x00000000000000
   bist netlist: FAIL
   run stuck_expected_clean: FAIL
   bist netlist: FAIL
   make: *** [scripts/bist.mk:20: bist-netlist] Error 1

A missing netlist and an unreadable run also fail the target before any
simulation.

Not checked
-----------

The runs show the logic and connections of the BIST path on the routed
netlists, not its timing, which the sign-off timing checks cover in the
``bist`` mode. The faults act in the register-file models, not in the macros'
own views. Each run plants one fault, with one phase between ``tck`` and
``clk`` and no traffic. Runs under traffic and resets are covered on the RTL by
the testbench's ``bist`` test.
