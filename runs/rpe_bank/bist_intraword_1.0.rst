Intra-word coupling on the release 1.0 BIST
===========================================

The bank's memory BIST in release 1.0 runs March C- with solid backgrounds.
The engine drives one write bit to every data bit of a word and the same value
to the parity bit (bit 0), so every bit of a word always holds the same value
as its neighbours. A coupling fault between two bits of one word can only
change a read when the two bits hold different values, and March C- with
these backgrounds never writes such a word.

Fault and runs
--------------

``eco/tb-1-intraword-fault.patch`` adds a state coupling fault inside one word
to both register-file models and the fault kind ``intraword`` to the netlist
BIST testbench. While the aggressor bit of the chosen word holds 1, its victim
bit reads as 1. The stored word is not changed. The fault is selected by
instance path, word address and bit pair, as the stuck-at and inter-word
coupling faults are. Each model counts the reads of that word with the
aggressor at 1 (``intra_reads``) and, of those, the reads in which the fault
changed the data because the stored victim was 0 (``intra_flips``). The
testbench prints both counts at the end of the run and fails when
``intra_reads`` is 0.

``make eco-bist-before`` applies the patches of ``eco/`` to a copy of ``rtl/``
and ``tb/`` and runs the netlist BIST simulation with the patched models and
testbench on the release netlists.

The netlists are the release run's ``layout/final.v`` of both levels
(SHA-256 ``a722cdb5026189a3...`` for the top and ``e00e5df9b62aa722...`` for
the bank), the same files as in
``runs/rpe_top/bist_netlist.rst``. The two intra-word runs give ``expect=0``.
Without it the testbench expects the macro's own fail bit, as for the other
faults.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 38 18 10 10 10

   * - Run
     - Fault
     - ``MBIST_STATUS``
     - ``intra_reads``
     - ``intra_flips``
     - Result
   * - intraword
     - bit 12 to bit 13 of word 77, bank 6, macro 1 (``g_sram24[1]``)
     - 0x000000000000001
     - 2
     - 0
     - undetected
   * - intraword_narrow
     - bit 30 to bit 29 of word 21, bank 3, macro 6 (``g_sram8[0]``)
     - 0x000000000000001
     - 2
     - 0
     - undetected

A detected fault would have set fail bit 45 (bank 6, macro 1) or fail bit 29
(bank 3, macro 6). Lines from the first run:

.. code-block:: text

   [2530.000 ns] intra-word coupling from bit 12 to bit 13 of word 77 in bank 6 macro 1: rpe_bist_netlist_tb.dut.g_bank[6].u_bank.g_sram24[1].u_sram.u_macro.where_am_i
   [5890.000 ns] MBIST_STATUS 0x000000000000001 after 2 reads: done 1, busy 0, fail bits 0x00000000000000
   [5890.000 ns] intra-word coupling: intra_reads 2, intra_flips 0
   [5890.000 ns] cycles: run bit written to bist_start 5 clk, bist_start to every bank idle 907 clk
   bist result: fault intraword, expected 0x00000000000000, read 0x00000000000000, 18 checks, 0 errors

The fault was present and read with its aggressor at 1 in both elements that
read ones, ``up(r1,w0)`` and ``down(r1,w0)``, but the victim held 1 each time,
so the read data never changed. In the elements that read zeros the aggressor
holds 0 and the fault is inactive. Because the engine writes one value to
every bit of a word, the same holds for any bit pair in any word of any macro,
so the release 1.0 BIST cannot detect this fault.
This is the reason for the checkerboard backgrounds of release 1.1, in which
neighbouring bits of a word are written with opposite values.

Patched and released models
---------------------------

The same target repeats the three runs of ``make bist-netlist`` with the
patched models and testbench. ``make bist-netlist`` was also run on the
released ``tb/``. Both give the same status and cycle counts.

.. list-table::
   :header-rows: 1
   :widths: 14 28 20 20 18

   * - Run
     - Fault
     - Released ``tb/``
     - Patched copy
     - Expected fail bit
   * - clean
     - none
     - 0x000000000000001
     - 0x000000000000001
     - none
   * - stuck
     - bit 37 stuck at 0, bank 5, macro 2
     - 0x000008000000001
     - 0x000008000000001
     - 39
   * - coupling
     - word 0 to word 3 on bit 21, bank 2, macro 6
     - 0x000000000400001
     - 0x000000000400001
     - 22

Every run took 907 ``clk`` cycles from ``bist_start`` until every bank was idle.
The five runs of ``make eco-bist-before`` took 11 s. The
testbench now waits for ``done`` for up to 20,000 ``clk`` cycles after the
run-bit write (plusarg ``run_limit``) in place of 20 status reads, which
leaves room for the longer march of release 1.1, and it keeps its time-out of
400 us. The RTL testbench's ``bist`` and ``parity`` tests, which plant faults
through the same models, pass with the patched models in the simulator.

Failing inputs
--------------

Each of these runs fails the target, as it must:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Error
   * - the first intra-word run without ``expect=0``
     - ``fail bits 0x00000000000000, expected 0x00080000000000``
   * - aggressor bit 12 and victim bit 14
     - ``bits 12 and 14 are not a pair of neighbours in a 64-bit word``
   * - word 77 in macro 6
     - ``no word 77 in macro 6`` and ``the faulty word was never read with its
       aggressor bit at 1``
   * - no fault and ``run_limit=500``
     - ``not done 2095 clk after the run-bit write, 1 status reads``
   * - a model path naming no file
     - ``missing file: .../tb/models/fakeregfile_128x64.sv``

Not checked
-----------

The runs use the release netlists only. The same fault on the release 1.1
netlists, where it must raise the macro's fail bit, has not been run. The
fault acts in the register-file models, not in the macros' own views, and each
run plants one fault. The simulation is zero-delay with specify blocks off, as
for ``make bist-netlist``.
