Brookings-RPE integration notes
===============================

``rpe_top`` is the prefix reputation engine of one 400G pipeline. It accepts
one 64-bit descriptor per core cycle on its west edge and returns one 32-bit
verdict 14 cycles later on its east edge. It is built on ASAP7 for 1.125 GHz
at SS, 0.63 V and 100 C, as a top with eight copies of the hardened bank
``rpe_bank``. The carrier ASIC places four copies of ``rpe_top``, one per
pipeline, and each copy has its own clocks, resets, AHB-Lite port and TAP.
The ports and registers are specified in ``doc/interface.rst``, and the
function, floorplan and clocking in ``doc/plan.rst``. Every figure below
names the run record or built file that it is taken from.

Hand-off views
--------------

``make handoff`` builds both levels to GDS (target ``all``) and copies the
views into ``build/handoff/rpe_top`` and ``build/handoff/rpe_bank``. Only the
bank is abstracted. ``rpe_top`` has no LEF and no Liberty view of its own, so
the carrier places it from its GDS and DEF, or derives an abstract itself,
and times it flat from its netlist and parasitics with the bank's timing
views.

.. list-table::
   :header-rows: 1
   :widths: 12 38 34 16

   * - View
     - ``rpe_top``
     - ``rpe_bank``
     - make target
   * - GDS
     - ``final.gds``, with the bank's routed layout in every copy
     - ``final.gds``
     - ``top-gds``, ``bank-final``
   * - LEF
     - none
     - ``rpe_bank.lef``
     - ``bank-abstract``
   * - Liberty
     - none
     - ``rpe_bank_slow.lib``, ``rpe_bank_typical.lib``,
       ``rpe_bank_fast.lib``
     - ``bank-abstract``
   * - netlist
     - ``final.v``, with the eight banks as instances of ``rpe_bank``
     - ``final.v``
     - ``top-final``, ``bank-final``
   * - SPEF
     - ``final.slow.spef``, ``final.typical.spef``, ``final.fast.spef``
     - ``final.spef``
     - ``top-report``, ``bank-final``
   * - SDC
     - ``rpe_top.sdc``
     - ``rpe_bank.sdc``
     - copied from ``constraints/``

The views are built in ``build/rpe_top/``, ``build/rpe_bank/`` and
``build/rpe_bank/abstract/`` before they are copied. Note the following.

* The top's SPEF files are written by ``make top-report``, which neither
  ``all`` nor ``handoff`` runs. ``make top-report`` must be run after the last
  build of the top and before ``make handoff``, so that the parasitics belong
  to the netlist that is handed over.
* The pin positions of ``rpe_top`` stand in ``build/rpe_top/final.def`` and
  the scan chain order in ``build/rpe_top/5_place.chains.csv``. Neither is
  collected by ``make handoff``.
* One SDC serves every mode. The mode is taken from the environment variable
  ``SIGNOFF_MODE`` (``func``, ``bist`` or ``shift``, ``func`` if unset). The
  SDC sources the ``sdc.tcl`` of the sign-off command for
  ``at_mean_arrival``, so it reads only where that command is installed.
* The kit's register files (``fakeregfile_128x64``, ``fakeregfile_32x46``)
  have no layout, so the 56 register-file cells are empty in both GDS files.

Outline, layers and pins
------------------------

The die of ``rpe_top`` is 440.586 x 220.320 um (97,070 um2) with its origin
at the lower left corner, and each bank is 95.58 x 95.58 um (the ``DIEAREA``
of ``build/rpe_top/final.def`` and the ``SIZE`` of ``rpe_bank.lef``). The
banks stand in two rows of four on either side of a 10 um spine, as described
under Floorplan and clocking in ``doc/plan.rst``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Layer
     - Use in ``rpe_top``
   * - M1, M2
     - signals and the cell rails
   * - M3
     - signals and supply straps over the cell rows
   * - M4
     - signals, west and east pins
   * - M5
     - signals, south pins and the banks' pins
   * - M6
     - signals, supply straps of the rows and the banks' own supply straps
   * - M7
     - signals, and supply straps (0.544 um at a 2.5 um pitch) that tie M8 to
       the M6 straps
   * - M8
     - supply only, east-west straps 2 um wide and 1 um apart
   * - M9
     - supply only, north-south straps 2 um wide and 1 um apart, under the
       bumps

The banks use M1 to M6 only, and their abstract blocks M1 to M6 over the
whole outline. Signals on M7 take under 2% of the layer
(``runs/rpe_top/ir_mesh.rst``), but the straps cover two thirds of M8 and M9,
so ``rpe_top`` offers no routing channel to the carrier.

.. list-table:: Signal pins (``build/rpe_top/final.def``)
   :header-rows: 1
   :widths: 18 8 44 30

   * - Edge
     - Layer
     - Ports
     - Pin centres
   * - west (x = 0)
     - M4
     - ``desc_valid``, ``desc_data[63:0]``, ``engine_ready`` (66 pins)
     - y = 59.868 to 179.676 um
   * - east (x = 440.586 um)
     - M4
     - ``verdict_valid``, ``verdict_data[31:0]`` (33 pins)
     - y = 59.868 to 179.676 um
   * - south (y = 0)
     - M5
     - clocks, resets, AHB-Lite, TAP, ``test_mode``, ``scan_en``,
       ``scan_in[4:0]``, ``scan_out[4:0]`` (103 pins)
     - x = 160.668 to 280.284 um

Every signal pin is a 0.024 x 0.084 um shape at the die edge. The west and
east pins lie within 60 um of the middle of the spine. ``VDD`` and ``VSS``
also have pin shapes at both ends of every M8 strap (west and east edges) and
every M9 strap (north and south edges), but the block is meant to be fed from
the bumps over it.

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V in the slow corner
(0.70 V typical and 0.77 V fast in the bank's Liberty views). It is fed from
bumps at a 50 um pitch over the block, with ``VDD`` and ``VSS`` alternating
like a chessboard. The grid stage writes the bumps to
``build/rpe_top/3_bumps.csv``, and the ``[power]`` sources of
``signoff/rpe_top.toml`` hold the same points. There are 32 bumps in 8
columns and 4 rows, centred on the block, 16 of them ``VDD`` and 16 ``VSS``.
Each bump has a 16 um pad and feeds the three M9 straps of its net under the
pad at four points each, so the configuration lists 192 source points per
net.

.. list-table:: Bump centres and nets
   :header-rows: 1
   :stub-columns: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - y \\ x (um)
     - 45.293
     - 95.293
     - 145.293
     - 195.293
     - 245.293
     - 295.293
     - 345.293
     - 395.293
   * - 185.160
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 135.160
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 85.160
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 35.160
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The carrier's bump map must put a bump of the listed net at each of these
positions in each of the four copies. M9 has straps of both nets every 3 um,
so a bump of either net connects wherever it lands, but the drop figures
below hold only for these positions. A copy mirrored about either axis finds
the same positions with the nets swapped, and a copy rotated by 180 degrees
keeps both.

The limit is a static drop of 3% per rail at 1.25 times peak power, counted
from the bumps. A static drop is linear in current, so that is 2.4% at peak
power (15.1 mV at 0.63 V). The drops of the two levels add, and the share is
0.8% for the bank (``signoff/rpe_bank.limits.toml``) and 1.6% for the top
(``signoff/rpe_top.limits.toml``). The top's share runs from the bumps to the
banks' M6 straps and to the top's own cells.

.. list-table:: Drop per bank copy, estimates (``runs/rpe_top/ir_estimate.txt``)
   :header-rows: 1
   :widths: 22 17 17 22 22

   * - Copy
     - top, VDD, at peak
     - top, VSS, at peak
     - total VDD at 1.25 x peak
     - total VSS at 1.25 x peak
   * - ``g_bank[0]``
     - 0.73%
     - 0.92%
     - 1.47%
     - 1.68%
   * - ``g_bank[1]``
     - 0.68%
     - 0.70%
     - 1.41%
     - 1.41%
   * - ``g_bank[2]``
     - 0.73%
     - 0.72%
     - 1.48%
     - 1.43%
   * - ``g_bank[3]``
     - 1.01%
     - 0.88%
     - 1.82%
     - 1.64%
   * - ``g_bank[4]``
     - 1.38%
     - 1.11%
     - 2.29%
     - 1.91%
   * - ``g_bank[5]``
     - 1.02%
     - 1.05%
     - 1.84%
     - 1.84%
   * - ``g_bank[6]``
     - 1.08%
     - 1.13%
     - 1.91%
     - 1.94%
   * - ``g_bank[7]``
     - 1.08%
     - 1.43%
     - 1.91%
     - 2.32%

The totals add the bank's own drop at peak, 0.45% on ``VDD`` and 0.42% on
``VSS``, and the top's own cells see at most 1.25% and 1.29%. These figures
are the flow's estimates, with every bank at the planned peak power of the
plan's Static IR drop section and the bumps as the only sources. The run
records hold no measurement of the drop by the sign-off command. The maps of
the eight copies are ``runs/rpe_top/ir_bank0.png`` to ``ir_bank7.png``.

Clocks
------

.. list-table:: Clocks in ``func`` and ``bist`` (``constraints/rpe_top.sdc``, ``runs/rpe_top/final_corners.txt``)
   :header-rows: 1
   :widths: 10 16 18 30 26

   * - Port
     - Period
     - Uncertainty, setup / hold
     - Mean arrival at the registers, SS / TT / FF
     - Skew at the registers, SS
   * - ``clk``
     - 888.8 ps
     - 27 / 8 ps
     - 403.7 / 300.7 / 241.8 ps
     - 41.4 ps
   * - ``hclk``
     - 2.0 ns
     - 60 / 8 ps
     - 149.5 / 108.8 / 85.3 ps
     - 7.4 ps
   * - ``tck``
     - 20 ns
     - 100 / 8 ps
     - 125.1 / 92.3 / 73.6 ps
     - 11.9 ps

The three clocks are asynchronous to each other and need no phase relation
in the carrier. Every crossing goes through a two-stage synchronizer or
carries data held under a synchronized qualifier, and the SDC bounds each
crossing by one core period with no hold check. In ``shift`` all three ports
run at 10 ns (100 MHz) from one tester source, and the SDC treats them as one
synchronous group. The SDC assumes each clock port is driven by a
``BUFx8_ASAP7_75t_L``.

``clk`` and ``hclk`` must both run while ``rst_n`` or ``hresetn`` is
asserted, because both resets are synchronous and the configuration and
counter crossings are cleared by their clocks. ``tck`` may be stopped at any
time, also during ``trst_n``.

Every port delay is counted from the clock at the block's own port registers
(the SDC's ``-reference_pin``), not from the clock pin. The carrier's tree
must therefore treat each clock pin as a sink with the insertion delay in the
table, so that the port registers see the same edge as the carrier's own
registers. The port registers lie within 3.9 ps (``clk``), 4.8 ps (``hclk``)
and 9.7 ps (``tck``) of the mean at SS, and the slew at any register clock
pin is at most 45.3 ps at SS (``runs/rpe_top/final_corners.txt``).

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 40

   * - Reset
     - Kind
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - asserted asynchronously, synchronized by two stages
     - low for 16 rising ``clk`` edges, ``clk`` running
     - Empties the pipeline and stops a BIST run, clears the counters,
       window vectors, armed bits and BIST status, and puts the core's
       configuration to its reset values. The tables are cleared after
       release. The ``hclk`` registers and the TAP keep their state, except
       that a committed arm is cancelled.
   * - ``hresetn``
     - released synchronously to ``hclk``
     - low for 2 rising ``hclk`` edges, ``hclk`` running
     - Resets the AHB-Lite registers, the committed set and the counter
       copy. Traffic, the core's configuration, the counters and BIST go on.
   * - ``trst_n``
     - asynchronous
     - low for 20 ns, ``tck`` may be stopped
     - Puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and the run
       bit cleared. Nothing else changes.

The reasons for each length are given under Clocks and resets in
``doc/plan.rst``, and the outcome of each reset in every state under Resets
in ``doc/interface.rst``. The resets may be released in any order. After
reset the engine is brought up as follows.

1. Write the shadow registers ``WEIGHT24``, ``WEIGHT16``, ``WEIGHT8``,
   ``THRESH01`` to ``THRESH6`` and ``EPOCH``. With the reset thresholds
   (1023) every verdict is class 0.
2. Write any value to ``COMMIT`` (0x08).
3. Wait for ``engine_ready`` high, on the pin or in ``STATUS`` bit 0. It rises
   about 140 core cycles after ``rst_n`` rises, once the table clear has
   ended and the committed set has arrived.
4. Offer descriptors. A descriptor offered while ``engine_ready`` is low is
   dropped and counted in ``DESC_DROPPED``.

``engine_ready`` stays low until a ``COMMIT`` has been written since the last
``hresetn``. After ``rst_n`` alone the committed set is sent to the core
again without software. After ``hresetn`` software must write ``COMMIT``
again, or the next core reset leaves the engine not ready. Later changes are
written to the shadow registers and take effect with the next ``COMMIT``.

Port timing
-----------

.. list-table:: Port budgets in ``constraints/rpe_top.sdc``
   :header-rows: 1
   :widths: 34 10 8 24 24

   * - Ports
     - Edge
     - Clock
     - ``func`` and ``bist``
     - ``shift``
   * - ``desc_valid``, ``desc_data[63:0]``
     - west
     - ``clk``
     - 400 ps input delay
     - as ``func``
   * - ``engine_ready``
     - west
     - ``clk``
     - 355 ps output delay
     - as ``func``
   * - ``verdict_valid``, ``verdict_data[31:0]``
     - east
     - ``clk``
     - 355 ps output delay
     - as ``func``
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - south
     - ``hclk``
     - 1.0 ns input delay
     - as ``func``
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - south
     - ``hclk``
     - 1.0 ns output delay
     - as ``func``
   * - ``tms``, ``tdi`` in, ``tdo`` out
     - south
     - ``tck``
     - 5 ns each way
     - 2.5 ns each way
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - ``clk``
     - 177.8 ps each way
     - 2 ns each way
   * - ``scan_in[4]``, ``scan_out[4]``
     - south
     - ``hclk``
     - 400 ps each way
     - 2 ns each way
   * - ``rst_n``
     - south
     - none
     - at most 888.8 ps to the synchronizer, no hold check
     - as ``func``
   * - ``trst_n``
     - south
     - none
     - at most 5 ns to every TAP flop, no hold check
     - as ``func``
   * - ``test_mode``, ``scan_en``
     - south
     - none
     - held at 0
     - held at 1

The minimum delay is 0 on every port. ``tdo`` is launched on the falling edge
of ``tck``, and the TAP and scan budgets are a quarter and a fifth of their
clock's period. Every data input is assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and every output to drive 4.0 fF. A weaker driver or a
larger load comes out of the carrier's share of the cycle.

Test
----

The block has three modes. ``func`` and ``bist`` hold ``test_mode`` and
``scan_en`` at 0 and share every constraint, and ``shift`` holds both at 1.
``test_mode`` opens every clock gate and holds the TAP reset inactive.

Scan is mux-D, stitched by place after the first placement. Each bank has
four ``clk`` chains, and top chain k (0 to 3) runs through chain k of all
eight banks and through the top's ``clk`` flops, with a lockup latch in front
of each bank. Chain 4 holds the top's ``hclk`` flops. The 76 ``tck`` flops of
the TAP are in no chain. A lockup latch adds no shift cycle.

.. list-table:: Scan chains (``runs/rpe_top/stages.txt``, ``runs/rpe_bank/outline_check.txt``)
   :header-rows: 1
   :widths: 10 12 22 18 18 20

   * - Chain
     - Clock
     - Bank flops
     - Top flops
     - Lockup latches
     - Length (flops)
   * - 0
     - ``clk``
     - 8 x 941
     - 370
     - 8
     - 7,898
   * - 1
     - ``clk``
     - 8 x 941
     - 372
     - 8
     - 7,900
   * - 2
     - ``clk``
     - 8 x 941
     - 370
     - 8
     - 7,898
   * - 3
     - ``clk``
     - 8 x 939
     - 372
     - 8
     - 7,884
   * - 4
     - ``hclk``
     - none
     - 725
     - 0
     - 725

The split of the top's flops between chains follows the placement and moves
by a few flops from one build to the next, and the final stage prints it in
``build/rpe_top/final.log``. Test patterns are therefore generated from the
handed-over netlist. At 100 MHz one load of the longest chain takes about
79 us.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. Its instructions are ``IDCODE`` (0001, reads
0x15250001), ``MBIST_CTRL`` (0100, the 1-bit run bit), ``MBIST_STATUS``
(0101, 58 bits) and ``BYPASS`` (1111 and every other code). The fields are
given under Test access port in ``doc/interface.rst``. Memory BIST runs
March C- on all 56 register files at the core clock, in mode ``bist``.

1. Hold ``test_mode`` and ``scan_en`` at 0, run ``clk`` at 888.8 ps and
   release ``rst_n``. A request during the table clear after reset is held
   until the clear has ended.
2. Select ``MBIST_CTRL`` and write the run bit to 0 and then to 1. The rising
   edge requests the run.
3. ``engine_ready`` falls in the next core cycle. Descriptors offered from
   then on are dropped and counted. The banks start 16 cycles later and the
   run takes about 906 core cycles.
4. Select ``MBIST_STATUS`` and read it until ``done`` (bit 0) is 1 and
   ``busy`` (bit 1) is 0. Bit 2 + 7b + m is the fail bit of register file m
   of bank b.
5. The tables are empty after the run, and ``engine_ready`` rises again once
   every bank is idle.

``rst_n`` stops a run, while ``trst_n`` and clearing the run bit do not.

Bank timing views
-----------------

The bank's Liberty views are timing models extracted from the routed bank
with its parasitics (``build/rpe_bank/final.spef``), one corner per session.
They were written without driving cells on the ports and carry no derate, so
the top's 5% derate applies to them as to any cell.

.. list-table:: Views in ``build/rpe_bank/abstract/``
   :header-rows: 1
   :widths: 24 22 14 24 16

   * - View
     - Corner
     - ``clk`` pin capacitance
     - Clock tree path at ``clk``, min to max (rise, 0 ps slew)
     - Minimum period
   * - ``rpe_bank_slow.lib``
     - SS, 0.63 V, 100 C
     - 8.29 fF
     - 171.7 to 227.1 ps
     - 855.2 ps
   * - ``rpe_bank_typical.lib``
     - TT, 0.70 V, 25 C
     - 8.38 fF
     - 125.2 to 163.9 ps
     - 679.5 ps
   * - ``rpe_bank_fast.lib``
     - FF, 0.77 V, 0 C
     - 8.52 fF
     - 98.1 to 128.5 ps
     - 587.1 ps

The latency grows with the slew at the pin, to 182.8 to 238.1 ps at 40 ps of
slew at SS. The top's tree is balanced against it, and on the routed top the
bank flops see ``clk`` 414.0 to 434.2 ps after the top's clock pin at SS, the
arrival at the bank pin plus 235.5 ps inside
(``runs/rpe_top/final_corners.txt``). The bank's own constraints leave 60% of
the cycle (533.3 ps) outside each port and assume a ``BUFx4_ASAP7_75t_L``
driver and 4.0 fF on every output. The register files inside have a typical
view alone, which every corner reads with 10% of derate, so all bank timing
rests on an estimated SRAM model.

Known limits
------------

Neither level is signed off. ``signoff/pending`` lists these items.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure and cause
   * - ``rpe_bank:mutants``
     - 24 of 30 mutants caught (80%, 85% needed)
   * - ``rpe_top:mutants``
     - 13 of 20 caught in the control logic (65%, 70% needed)
   * - ``rpe_top:levels``
     - the bank's whole run ends FAIL on its open mutants row and on rows
       that its own run made stale, so the top's levels check cannot pass
   * - ``rpe_top:record``
     - ``runs/signoff.csv`` has no row for ``rpe_top`` yet

The last whole sign-off run of the top in the records
(``runs/rpe_top/signoff_whole.rst``) passed every layout, timing and netlist
check, with 60 of 60 slack items, a setup slack of +129.4 ps at SS and a hold
slack of +8.8 ps at FF. It failed on the testbench of that time, so power,
static drop and gate-level simulation were not judged. The present layout
comes from a later rebuild, for which the records give the flow's own
figures, +112.1 ps of setup slack at SS and +8.0 ps of hold slack at FF
(``runs/rpe_top/final_corners.txt``).

The carrier must also respect the following.

* The drop figures are estimates, and the sign-off command has not measured
  the drop of either level in the records.
* ``clk`` and ``hclk`` must run through every ``rst_n`` and ``hresetn``.
* The bumps must stand at the positions given above, or the drop must be
  analysed again with the carrier's positions.
* The kit has no antenna rules, so antennas were not checked. The kit has no
  LVS deck either, so the GDS metal and vias were traced to the cell pins and
  no device was extracted, and the inside of ``rpe_bank`` is not traced at the
  top. DRC ran on 207 of the die's 1,035 windows and judged only the rules
  that stock blocks do not break.
* One set of RC rules serves the slow and the fast corner, in the top's three
  SPEF files and in the bank's one.
* The register files have abstract, typical-only views and no layout.
* The project's flat timing across both levels has no final result. Its last
  output (``build/checks/flat_timing.txt``) was taken on an earlier netlist of
  the top without parasitics, showed a hold slack of -6.4 ps at the fast
  corner, and is not a sign-off result.
