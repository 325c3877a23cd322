Static drop per bank copy on the workload's power
=================================================

The specification limits the static drop to 3% per rail at 1.25 times peak
power, in the worst of the eight bank copies. Peak power is that of the
sustained flood, with every class flag set and every source hashing to one bank
at all three levels. The earlier estimate (``ir_mesh.rst``) gave every copy the
plan's 3.8 W/mm2. This record replaces it with power measured on the final
netlists and one analysis for each copy in turn as the flooded one.
``make check-drop`` (``scripts/drop.mk``) repeats every step from the final
layouts in about two minutes and fails when a copy is over the limit, which is
``DROP_LIMIT`` on the command line (3.0% by default).

Method
------

Activity
~~~~~~~~

The testbench's workload test floods bank 3 for 4,000 cycles with 96 sources
whose /24, /16 and /8 prefixes all land on that bank, and all four class flags
set. ``make check-drop`` runs it on the final netlists of the top and the bank
in the simulator, at zero delay with the kit's cell models, and it passes there
as on the RTL. A wrapper around the testbench (``tb/rpe_activity_bench.sv``)
dumps the nets of the top and of every bank copy into the file that
``+activity=FILE`` names, from the first cycle of the flood to the last (626.0 to
4178.0 ns). ``scripts/drop_activity.py`` turns the dump into a toggle rate per
``clk`` cycle and a duty for every net.

Power
~~~~~

The router's timer reads each final database with its own extracted parasitics
and the typical libraries, and every net takes its measured activity (100% of
the nets of the top and of each copy). Each register file draws the power of
its view (leakage) plus the specification's figure in proportion to its
accesses, a read and a write counting half each, so a 128x64 macro that reads
every cycle and writes every other cycle draws 3 mW. The power of all eight
copies is measured. Copy 3 is the flooded one, and the seven others lie within
0.01 mW of each other, so the highest of them stands for every unflooded copy.

.. list-table:: Register-file accesses of the flooded copy, per cycle
   :header-rows: 1
   :widths: 34 16 16 16

   * - Macro
     - Reads
     - Writes
     - Specified share (mW)
   * - ``g_sram24[0]`` to ``[3]`` (/24, two ways, two halves)
     - 0.32, 0.68, 0.32, 0.68
     - 0.30, 0.56, 0.03, 0.12
     - 1.23, 2.48, 0.70, 1.59
   * - ``g_sram16[0]``, ``[1]`` (/16, two ways)
     - 1.00, 1.00
     - 0.71, 0.29
     - 3.42, 2.57
   * - ``g_sram8[0]`` (/8)
     - 1.00
     - 1.00
     - 1.50

Each descriptor reads one half of the /24 table in both ways, both ways of the
/16 table and the /8 entry, and writes one way of each level. The spread over
the halves and ways follows the 96 sources of the test.

Drop
~~~~

For each copy k the top's analysis gives copy k the flooded power, the other
seven the unflooded power and the top's own cells their measured power, all
times 1.25, and solves both rails with the bumps as the only sources (192
points a rail) and M8 and M9 at 0.4 ohm a square. The top's cells keep the
power of the flood on copy 3 in all eight runs, because one simulation serves
them all. The solver gives a copy one voltage, at the supply pin that joins all
of its M6 straps. The bank's own analysis runs on its final layout with ideal
sources on its M6 straps, once at the flooded power and once at the unflooded
power, times 1.25. ``scripts/top_ir.py`` adds the two at every supply pin of the
bank, placed at the copy's position and orientation, and also checks the
unflooded copies and the top's cells in each run.

Power figures
-------------

Powers are at peak, before the factor of 1.25, at the typical corner (0.7 V).
Every figure here comes from the release run (``runs/signoff_clean.rst``),
whose sign-off power checks read the same final DEF files of both levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (mW)
     - Sign-off
     - This analysis
   * - Flooded bank, cells
     - 7.64
     - 8.76
   * - Flooded bank, register-file views
     - 1.11
     - 1.12
   * - Flooded bank, register files by the specification
     - 25.50
     - 13.49
   * - Flooded bank, total
     - 34.25
     - 23.37
   * - Unflooded bank, total
     - 34.25 (each copy at the top)
     - 2.74
   * - Top's own cells
     - 5.00
     - 5.03
   * - Whole engine
     - 278.98
     - 47.5

Sign-off averages its activity over the whole test, 4,311 ns, of which the flood
is 3,552 ns and the rest start-up and drain, while this analysis takes the
flood alone. That explains the cells of the flooded bank, since 82% of
8.76 mW and 18% of an idle copy's 1.83 mW give about 7.5 mW. Sign-off charges every
register file its full figure, a read and a write each cycle, whatever it
sees. The flood reads three of the seven macros every cycle and writes one way
of each level, so the register files draw 13.5 mW rather than 25.5 mW. At the
top, sign-off counts each of the eight copies at 34.25 mW, the figure of the
bank's run that the top's run reads, so the whole engine reads 278.98 mW there
against 47.5 mW here.

Sign-off's own drop checks ran at those powers. The top's read 1.49% at peak,
against at most 0.70% here on a sixth of the power. The bank's read 0.23% at
34.25 mW, with its worst point at a clock buffer next to the register files,
while the bank's own analysis here finds 0.48% at peak on 23.37 mW, at the
supply pin of the /8 register file. The two solvers differ at the register
files' pins, and the higher figure is the one kept here.

Drop per copy
-------------

Drop in percent of 0.7 V at 1.25 times peak power, for the flooded copy of
each run (``build/checks/drop.txt``). Top is the top's drop at the copy, bank
the bank's own worst point at the flooded power, and total their sum at the
worst point. In every run the flooded copy is the worst point of the run.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Flooded copy
     - VDD top
     - VDD bank
     - VDD total
     - VSS top
     - VSS bank
     - VSS total
   * - ``g_bank[0]``
     - 0.41%
     - 0.60%
     - 1.01%
     - 0.56%
     - 0.37%
     - 0.93%
   * - ``g_bank[1]``
     - 0.36%
     - 0.60%
     - 0.96%
     - 0.38%
     - 0.37%
     - 0.75%
   * - ``g_bank[2]``
     - 0.37%
     - 0.60%
     - 0.97%
     - 0.39%
     - 0.37%
     - 0.76%
   * - ``g_bank[3]``
     - 0.56%
     - 0.60%
     - 1.16%
     - 0.45%
     - 0.37%
     - 0.82%
   * - ``g_bank[4]``
     - 0.85%
     - 0.60%
     - 1.45%
     - 0.61%
     - 0.37%
     - 0.98%
   * - ``g_bank[5]``
     - 0.56%
     - 0.60%
     - 1.16%
     - 0.58%
     - 0.37%
     - 0.95%
   * - ``g_bank[6]``
     - 0.58%
     - 0.60%
     - 1.18%
     - 0.63%
     - 0.37%
     - 1.00%
   * - ``g_bank[7]``
     - 0.60%
     - 0.60%
     - 1.20%
     - 0.88%
     - 0.37%
     - 1.24%

The unflooded copies reach at most 0.32% from the top and 0.31% of their own,
and the top's own cells at most 0.78%, at an end cap in the north-east corner
of the die with copy 7 flooded. At peak the top's share is at most 0.70% at a copy and
0.62% at its own cells, against 1.6%, and the bank's share 0.48%, against
0.8%.

::

    worst point: 1.45% on VDD with copy 4 flooded, at g_bank[4] g_sram8[0].u_sram.u_macro (23.4, 211.5) um in the top, top 0.85% and bank 0.60%
    PASS

The worst point is the supply pin of the /8 register file in copy 4. Copy 4
stands in the north-west corner of the die, mirrored, with the die edge on two
sides, where the mesh has no bumps beyond it, so the top's drop there is the
highest of the eight on ``VDD``. Copy 7, in the north-east corner, is the worst
on ``VSS``. The /8 macro reads and writes every cycle and lies in the bank's
corner farthest from the spine. It draws 2 mW at 1.25 times peak, the most of
any single instance in the bank, and its supply pin is the bank's own worst
point on ``VDD``. On ``VSS`` that point is the read clock buffer of
``g_sram16[0]``, next to the register files.

The maps ``drop_bank0.png`` to ``drop_bank7.png``, written by the release
run's ``make check-drop``, show each copy as it is
placed, north up, ``VDD`` left and ``VSS`` right, with the flooded power in
that copy. The colour gives the total drop at each supply pin of the bank on a
common scale from 0 to 1.5%, each register file takes the colour of its own
pin, grey marks no cell, and black squares outline the 16 um pads of that
rail's bumps.

A limit set too tight
---------------------

The check was run with ``DROP_LIMIT=1.2``, below the worst point, and
failed as it should, on two rows:

::

    4       VDD      0.85%   0.60%   1.45%   1.45%  OVER     g_bank[4] g_sram8[0].u_sram.u_macro
    7       VSS      0.88%   0.37%   1.24%   1.24%  OVER     g_bank[7] clkbuf_file_g_sram16_0__u_sram_u_macro_rclk1644
    FAIL
    make: *** [scripts/drop.mk:70: check-drop] Error 1

A missing input stops it too, before any analysis (``check-drop: missing
build/...``).

Estimates and what is not checked
---------------------------------

* Every figure is an estimate, because the register files' power is the
  specification's figure scaled by their accesses, on views that are typical
  only.
* The top's drop is one value per copy, so it is uniform over a copy, and the
  spread inside a copy comes from the bank's own drop alone. How much the top's
  drop varies across a copy's footprint is not resolved.
* The top's cells take the activity of the flood on copy 3 in every run. Their
  power is 5.0 mW of 47.5 mW in each run, and only the spine's return path
  changes with the flooded copy.
* Activity comes from a zero-delay simulation, so glitch power is left out,
  as at sign-off.
* Drop is counted in percent of the typical 0.7 V, as sign-off counts it. The
  plan's shares (15.1 mV at 2.4%) are taken at the slow corner's 0.63 V.

Release 1.1
-----------

The release run of 1.1 (``runs/signoff_release_1.1.rst``) ran the same
check on the ECO's final netlists and the ECO bank's database. The flooded
copy drew 23.41 mW (23.37 mW in 1.0) and each other copy 2.73 mW, with the
top's cells at 5.03 mW. The worst point stayed at 1.45% on VDD with copy 4
flooded, and the worst on VSS was 1.25% with copy 7 (1.24%). No copy's
total moved by more than 0.01%, so the maps above stand for both releases.
