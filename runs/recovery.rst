1.25 GHz grade, area and power recovery
=======================================

Release 1.5 lays the grade's syntheses out again in ``build/recovery/``
with the settings of ``flow/recovery.mk`` (``make recovery``). Each level
takes about a minute at its pinned thread count (bank 8, top 4), with its
spare groups and decap. The figures below come from the layouts built at
6f1404f (final DEFs: bank ``6a12e681``, top ``555be326``) and from the
sign-off runs of those layouts, unless a row names another run. The 1.4
DEFs (bank ``b49a36df``, top ``6b4d1eea``) were rebuilt unchanged by
``make grade`` after each change to the shared scripts.

.. image:: rpe_bank/recovery_layout.png
   :width: 300
   :alt: The bank of 1.5 with M6 hidden and its 35 spare groups ringed

.. image:: rpe_top/recovery_layout.png
   :width: 600
   :alt: The top of 1.5 with M7 to M9 hidden and its 21 spare groups ringed

Cells by stage and purpose
--------------------------

``make recovery-accounting`` counts the cells that each stage adds on the
saved databases of both releases (``scripts/cell_accounting.py``) and fails
where a level of 1.5 keeps more than half of 1.4's hold cells.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Cells added
     - Bank 1.4
     - Bank 1.5
     - Top 1.4
     - Top 1.5
   * - placement: repeaters
     - 900
     - 900
     - 1,920
     - 1,923
   * - placement: hold cells
     - 145
     - 86
     - 0
     - 0
   * - clock tree stage: hold cells
     - 1,979
     - 859
     - 540
     - 342
   * - clock tree stage: clock buffers
     - 422
     - 422
     - 168
     - 241
   * - clock tree stage: repeaters and rebuilt logic
     - 93
     - 0
     - 270
     - 262
   * - global route: hold cells
     - 341
     - 39
     - 1,134
     - 137
   * - global route: repeaters
     - 0
     - 0
     - 4,136
     - 1
   * - routed ECO: hold cells
     - 0
     - 0
     - 0
     - 95
   * - hold cells in the final layout
     - 2,465
     - 984
     - 1,674
     - 574
   * - function cells in the final layout
     - 20,543
     - 19,124
     - 15,789
     - 10,678
   * - spare cells and their ties
     - 576
     - 840
     - 1,625
     - 525

The bank keeps 40% of its hold cells and the top 34%. The bank's hold
cells end at scan inputs (609 cells on 479 chains) and register inputs
(375 on 140 chains), and none at a register file, against 1,009 in 1.4.
The top's repeaters after global routing fell from 4,136 to the one
buffer that the repair of limits puts on ``test_mode`` (below), and its
function cells from 15,789 to 10,678. The top's tree has 241 buffers
against 168, since the views of 1.5's bank differ.

Fixes, judged at global routing
-------------------------------

Each idea was first run from the 1.4 bank's placement or the 1.4 top's
placement through global routing, with the hold cells and the worst
paths compared there.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Bank, from 1.4's placement
     - Hold cells
     - SLVT cells
     - Note
   * - 1.4 settings
     - 2,465
     - 520
     - reproduces 1.4
   * - files one tree level up
     - 1,722
     - 411
     - 
   * - files two levels up
     - 1,481
     - 338
     - kept
   * - files three levels up
     - 1,750
     - 194
     - the tree came out 20 ps later
   * - two levels, hold margin 3 ps
     - 1,476
     - 349
     - margin is not the cause
   * - two levels, setup repair of failing paths only
     - 1,501
     - 327
     - dropped
   * - two levels, hold repair of missed ends only
     - 1,023
     - 352
     - kept
   * - missed ends only, files at the leaves
     - 1,730
     - 398
     - both fixes are needed

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Top, from 1.4's placement
     - Hold cells
     - Cells
     - Note
   * - 1.4 settings
     - 1,674
     - 15,781
     - 
   * - no crosstalk buffers, missed ends only
     - 670
     - 10,624
     - kept; setup +24.1 ps, hold +5.1 ps
   * - no crosstalk buffers alone
     - 1,683
     - 11,637
     - 89 tracks of overflow rerouted
   * - missed ends only alone
     - 689
     - 14,768
     - 4,175 crosstalk buffers, SLVT 4.4%

Stages of 1.5
-------------

Each stage's slack is the flow's own, with its estimated or extracted
wires.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 12 30

   * - Bank stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - SLVT
     - Note
   * - 6_place
     - +35.4
     - +0.2
     - 17,797
     - 1.8%
     - ideal clock
   * - 7_cts
     - +23.6
     - +6.1
     - 19,078
     - 3.0%
     - files hung two levels up
   * - 8_grt
     - +17.3
     - +4.4
     - 19,117
     - 3.0%
     - no overflow
   * - 9_route
     - +19.0
     - +4.1
     - 19,117
     - 3.0%
     - 0 router violations, nothing for the ECO
   * - spare final
     - +18.9
     - +4.0
     - 19,957
     - 2.8%
     - 35 groups at 14 um, utilization 53.9% with them

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 12 30

   * - Top stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells
     - SLVT
     - Note
   * - 5_place
     - +85.6
     - +1.1
     - 10,113
     - 0.1%
     - ideal clock, the views of 1.5's bank
   * - 6_cts
     - +83.2
     - +5.1
     - 10,437
     - 0.5%
     - 
   * - 7_groute
     - +78.9
     - +5.1
     - 10,575
     - 0.5%
     - 3 tracks of overflow, cleared by the router
   * - 9_eco
     - +86.1
     - +8.1
     - 10,670
     - 0.5%
     - 95 hold cells below 8 ps on the extracted wires, 0 router violations

Register-file clock
-------------------

``make recovery-file-clock`` measures on the sign-off parasitics the lead
of each register-file clock pin over the mean arrival at the registers,
and the worst path at the files' pins in each mode. 1.4 was measured the
same way, and fails the window.

.. code-block:: text

   1.4   mode   corner  mean ps  lead min  lead max  write setup  write hold  read setup  read hold
         func   SS        201.6     -33.3     -20.9        219.5        99.8        40.1      194.3
         func   FF        114.2     -24.2     -14.4        457.1        22.9       248.6      195.9
   1.5   func   SS        203.9      24.8      62.7        215.5        70.9       101.0      103.0
         func   FF        115.5      11.5      33.5        455.8         6.5       284.6      145.5
         (bist gives the same figures, shift the same hold; window 20 to 85 ps at SS, 10 to 45 ps at FF)

The files now lead the registers by 11.5 to 33.5 ps at FF, none of their
inputs carries a hold cell, and the read paths gained 61 ps at SS. The
worst write setup lost 4 ps only, since it lies on a file that leads by
little.

Descriptor inputs
-----------------

TOP_DESCRIPTOR

Power by group
--------------

``scripts/power_groups.py`` splits the sign-off power runs (TT, the
workload at 800 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Group, mW
     - Bank 1.4
     - Bank 1.5
     - Top 1.4 (own cells)
     - Top 1.5 (own cells)
   * - register files (stated) or banks
     - 28.33
     - 28.33
     - 305.62
     - TOP_BANKS
   * - clock tree
     - 2.56
     - 2.58
     - 1.27
     - TOP_CLOCK
   * - registers
     - 3.95
     - 3.96
     - 2.11
     - TOP_REGS
   * - hold cells
     - 0.40
     - 0.17
     - 0.27
     - TOP_HOLD
   * - repeaters
     - 0.20
     - 0.20
     - 1.48
     - TOP_REP
   * - other logic and register-file leakage
     - 2.76
     - 2.78
     - 0.34
     - TOP_OTHER
   * - total
     - 38.20
     - 38.01
     - 311.11
     - TOP_TOTAL

Runs that failed or were stopped
--------------------------------

* The first bank of 1.5, with the 1.4 spare pitch of 17 um, passed
  sign-off (+26.5 ps, +4.2 ps, 38.011 mW) but its spares left the farthest
  cell 18.6 um from a spare against the 16.9 um that 1.5's own timing
  allows; the bank was laid out again with groups at 14 um.
* The first top of 1.5 read +1.2 ps of hold at FF at sign-off on
  ``scan_in[1]`` to ``u_west.armed[2]``, where the router read +3.6 ps.
  Sign-off takes the lockup latch ``scan_lockup_g_bank_4_u_bank_3`` as the
  reference of ``at_mean_arrival``, 5 ps later than the router's, which
  takes edge-triggered registers only, and the ECO read the constraints
  before the parasitics. An ECO to 5 ps and then to 8 ps left the path
  unchanged, until the ECO read the constraints again on the extracted
  wires; the top then read +7.1 ps.
* With the top's spares at 50 um, sign-off's electrical check failed: the
  ``test_mode`` net reached ``g_bank[2].u_bank/test_mode`` at 328 ps
  against the bank pin's 264 ps. The timer gives a net that the
  constraints hold constant no slew, and the crosstalk buffers of 1.4 had
  covered it. The repair of limits now lets ``test_mode`` go while it runs.
* A top sign-off with ``--record`` was stopped when the bank's spare pitch
  changed, and two spare builds started side by side stopped when both
  remade the shared patched sources.

Checks
------

CHECKS_SECTION
