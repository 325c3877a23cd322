Brookings-RPE integration notes
===============================

``rpe_top`` is the prefix reputation engine of one 400G pipeline. It accepts
one 64-bit descriptor per core cycle on its west edge and returns one 32-bit
verdict 14 cycles later on its east edge. It is built on ASAP7 for 1.125 GHz
(releases 1.3 and 1.6, and the three-way releases 2.0 and 2.1) and 1.25 GHz
(the speed grade, releases 1.4, 1.5 and 1.6) at SS, 0.63 V and 100 C, as a
top with eight copies of the hardened bank ``rpe_bank``, and is handed to
the chip as one hardened block. Release 2.0 has three ways in its /24 and
/16 tables and a larger outline; what differs from 1.5 is listed under
"Three-way derivative (release 2.0)". Releases 1.6 and 2.1 mend the TAP's
access to memory BIST, as listed under "Releases 1.6 and 2.1". The carrier ASIC places four copies of ``rpe_top``, one per
pipeline, and each copy has separate clocks, resets, AHB-Lite port and TAP.
The ports and registers are specified in ``doc/interface.rst``, and the
function, floorplan and clocking in ``doc/plan.rst``.

Hand-off views
--------------

``make handoff`` collects the views of release 2.1, the three-way
derivative with the TAP mended, in ``build/handoff-2.1/rpe_top/`` and
``build/handoff-2.1/rpe_bank/``. Its bank views are those of 2.0, from
``build/3way/spare/rpe_bank/``, and its top views come from
``build/tap/3way/spare/rpe_top/``, the top merged with that bank in every
copy, and each level gets its spare-cell list (``LEVEL.spares.csv``).
``make 3way-handoff`` collects release 2.0 in ``build/handoff/``, a folder
that keeps a note of the release it holds and is emptied when that
changes. ``make handoff-1.6`` collects release 1.6 at 1.125 GHz (the bank
of 1.3 and the top of ``build/tap/rev2/spare/rpe_top/``) in
``build/handoff-1.6/``, and ``make handoff-1.6-grade`` the grade (the bank
of 1.5 and the top of ``build/tap/grade/spare/rpe_top/``, the constraints at
800 ps) in ``build/handoff-1.6-grade/``.
``make handoff-1.5`` collects release 1.5, the 1.25 GHz grade with its area
and power recovered, from ``build/recovery/spare/`` in
``build/handoff-1.5/``. ``make handoff-1.4`` collects release 1.4, the
first layout of the grade, from ``build/grade/spare/`` in
``build/handoff-1.4/``.
``make handoff-1.3`` collects release 1.3, the 1.125 GHz part, in
``build/handoff-1.3/``: revision 2 made by metal and via masks on the
routed layouts of release 1.2, from ``build/rev2/rpe_bank/`` and
``build/rev2/rpe_top/``, with spare lists whose last column marks what
revision 2 used and the list of mask layers that changed against 1.2
(``LEVEL.masks.txt``). ``make handoff-1.2`` collects release 1.2 (spare
groups and decap on the 1.1 layouts) in ``build/handoff-1.2/``.
``make handoff-1.1`` collects release 1.1 (the bank's functional ECO in the
routed top of 1.0) in ``build/handoff-1.1/``, and ``make handoff-1.0`` release
1.0 from the flows' own outputs in ``build/handoff-1.0/``. Each file is named
after its level (``LEVEL``). The recipes stand in ``flow/handoff.mk``, and
``runs/rpe_top/views.rst`` records how the views were built and checked.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File
     - Source and contents
   * - GDS
     - ``LEVEL.gds``
     - routed layout, the top's with the bank's layout in each copy
   * - DEF
     - ``LEVEL.def``
     - routed layout
   * - LEF
     - ``LEVEL.lef``
     - abstract of the final database, with the used layers blocked over the
       outline (202 signal pins at the top, 232 at the bank)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each corner written by a run of its
       own, at the top for ``func`` and ``bist``
   * - Liberty, shift
     - ``rpe_top_shift_slow.lib``, ``rpe_top_shift_typical.lib``,
       ``rpe_top_shift_fast.lib``
     - the top's timing models for ``shift`` at the same corners
   * - netlist
     - ``LEVEL.v``
     - final netlist, the top's with eight instances of ``rpe_bank``
   * - SPEF
     - ``LEVEL.slow.spef``, ``LEVEL.typical.spef``, ``LEVEL.fast.spef``
     - parasitics of the final layout
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.bist.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, written from the loaded level
   * - pin list
     - ``LEVEL.pins.csv``
     - each pin shape with its direction, use, layer, die edge, centre and
       size in um, from the final database
   * - scan chains
     - ``LEVEL.chains.csv``
     - each chain in order from ``scan_in[k]`` to ``scan_out[k]``, traced
       through the final database past repair buffers
   * - spare cells
     - ``LEVEL.spares.csv``
     - every spare and tie cell of release 1.2 with its kit cell and the
       lower-left corner of its place in um

After the views are collected, each target reads them back and compares
the top's timing views of each mode with flat timing of its ports in the
same mode. Each Liberty view is written by a run of its own, and the check
fails unless every clock-to-output arc and minimum period of a fast view
lies below the typical and slow ones; a view written with several corners
loaded takes the slow delays. The read-back fails on a missing or empty
view, on an SDC that sources a file, and on any warning while a LEF is read
with the Liberty views of its level or an SDC is read onto the handed-off
netlist.

Each SDC is written by the timer from its level, loaded at SS and FF with its
parasitics, so it reads alone, without the sign-off command's ``sdc.tcl``,
which ``constraints/rpe_top.sdc`` sources. Port delays count from the clock pin of
the register whose arrival is nearest the mean at both corners
(``-reference_pin``). At the top this is ``u_ctrl.u_config_receiver.cfg_arm[0]``
for ``clk``. Times are in ps and capacitances in fF, and the library name is
taken off each ``set_driving_cell`` so that the files read at any corner.

The kit's extraction rules hold one process corner, so the three SPEF files
of a level are identical and only the cell libraries differ between corners.
The kit's register files (``fakeregfile_128x64``, ``fakeregfile_32x46``) have
no layout, so the 56 register-file cells are empty in both GDS files.

The top's Liberty views are built from the flat design, with the bank's
netlist and SPEF read under each of the eight copies, so paths that run into
the banks are part of the model. ``rpe_top_CORNER.lib`` is written under the
``func`` constraints, which ``bist`` shares, and ``rpe_top_shift_CORNER.lib``
under the ``shift`` constraints, with ``scan_en`` and ``test_mode`` held at 1.
The arcs of a model do not depend on the clock periods, so the two sets have
the same tables, except that the ``shift`` views have no arc at ``trst_n``.
In test mode the TAP's reset is held inactive, so ``trst_n`` reaches no
register there. The setup and hold arcs include the constraints' 5% derate.
The delay arcs (clock to output and the clock tree paths) carry none, so the
carrier's derate applies to them.

.. list-table:: Top's views against flat timing, worst difference view minus flat in ps (``runs/rpe_top/views.rst``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arc
     - SS
     - TT
     - FF
   * - setup
     - -0.9
     - +0.7
     - +0.8
   * - hold
     - +1.0
     - -0.7
     - -0.9
   * - clock to output, late, read at 4 fF
     - -14.4
     - -10.3
     - -8.0
   * - clock to output, late, read at the net's whole load
     - +1.9
     - +0.8
     - +0.5

The clock-to-output tables are indexed by the whole capacitance of the output
net, which includes the top's own wire from its output buffer to the pin. Read
at the 4 fF port load of the constraints they are early by up to 14.4 ps at
SS in release 1.2. The worst port is ``hrdata[29]`` (545.5 ps flat at SS
against 531.1 ps from the view), and in 1.1 it was ``hrdata[30]``, whose net
carries 10.5 fF in all. The carrier must therefore add the top's own output
wire to its load, at most 6.5 fF, or take up to 14.4 ps off the output
budgets at SS.

The ``shift`` views, compared with flat timing under the ``shift``
constraints, give the same worst differences at every corner, and so do the
views of both modes in releases 1.1 and 1.2. On the scan ports the setup and hold
arcs lie within 1.0 ps of flat timing, and the clock-to-output arcs of
``scan_out`` read at 4 fF within 5.4 ps at SS (``scan_out[2]``, 503.7 ps flat
against 498.3 ps from the view, early).

Outline, layers and pins
------------------------

The die of ``rpe_top`` is 440.586 x 220.320 um (97,070 um2) with its origin
at the lower left corner, and each bank is 95.58 x 95.58 um (the ``DIEAREA``
of ``rpe_top.def`` and the ``SIZE`` of ``rpe_bank.lef``). The banks stand in
two rows of four on either side of a 10 um spine, as described under
Floorplan and clocking in ``doc/plan.rst``.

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
     - signals, supply straps of the rows and the banks' supply straps
   * - M7
     - signals, and supply straps (0.544 um at a 2.5 um pitch) that tie M8 to
       the M6 straps
   * - M8
     - supply only, east-west straps 2 um wide and 1 um apart
   * - M9
     - supply only, north-south straps 2 um wide and 1 um apart, under the
       bumps

The banks use M1 to M6 only. Signals on M7 take under 2% of the layer
(``runs/rpe_top/ir_mesh.rst``), but the straps cover two thirds of M8 and M9,
so ``rpe_top`` offers no routing channel to the carrier.

.. list-table:: Signal pins (``rpe_top.pins.csv``)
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

Each signal pin is a 0.024 x 0.084 um shape at the die edge. The west and
east pins lie within 60 um of the middle of the spine. ``VDD`` and ``VSS``
also have pin shapes where the rails and straps of M1, M2, M6, M7, M8 and M9
meet the die edge, but the block is meant to be fed from the bumps over it.

Clocks
------

.. list-table:: Clock arrival at the registers of the flat top, in ps (``runs/timing/summary.txt``, ``runs/timing/rpe_top.txt``)
   :header-rows: 1
   :widths: 10 12 16 20 20 22

   * - Port
     - Period
     - Uncertainty, setup / hold
     - Latency, SS
     - Latency, FF
     - Skew, SS / FF
   * - ``clk``
     - 888.8 ps
     - 27 / 8
     - 374.6 to 428.2
     - 216.3 to 253.6
     - 53.6 / 37.3
   * - ``hclk``
     - 2.0 ns
     - 60 / 8
     - 150.9 to 162.7
     - 87.2 to 93.3
     - 11.8 / 6.1
   * - ``tck``
     - 20 ns
     - 100 / 8
     - 127.6 to 137.4
     - 73.4 to 85.3
     - 9.8 / 11.9

The figures come from the timing reports of the sign-off layouts, with the
top's netlist and eight copies of the bank's netlist linked with their
parasitics (``runs/timing.rst``). Latency is taken midway between early and
late arrival, from the top's clock pin, and for ``clk`` it includes the bank
flops. The bank's port registers (behind ``req_*``, ``bist_start``, ``rsp_*``
and ``bist_*``) of all eight copies lie within 36.3 ps of each other at SS and
28.0 ps at FF. Inside one bank, ``clk`` reaches the flops 195.7 to 240.1 ps
after the bank's pin at SS, with 44.4 ps of skew and 27.1 ps over its port
registers.

The carrier balances its tree against the clock tree paths of the top's
Liberty views, which run from the clock pin to the registers, bank flops
included.

.. list-table:: Clock pins of the top's views (``runs/rpe_top/views.rst``)
   :header-rows: 1
   :widths: 22 14 26 18 20

   * - View
     - ``clk`` pin
     - ``clk`` tree path, min to max
     - ``clk`` minimum period
     - ``hclk`` tree path, max
   * - ``rpe_top_slow.lib``
     - 15.7 fF
     - 347.3 to 412.0 ps
     - 855.2 ps
     - 156.9 ps
   * - ``rpe_top_typical.lib``
     - 15.8 fF
     - 256.4 to 304.6 ps
     - 679.4 ps
     - 114.8 ps
   * - ``rpe_top_fast.lib``
     - 15.9 fF
     - 203.4 to 243.7 ps
     - 586.8 ps
     - 90.6 ps

The tree paths are given for a rising edge with 0 ps of slew at the pin.
The port delays count from the clock at the block's reference register,
not from the clock pin, so the carrier must treat each clock pin as a sink
with this insertion delay for the port registers to see the same edge as the
carrier's registers.

The three clocks are asynchronous to each other and need no phase relation
in the carrier. Each crossing goes through a two-stage synchronizer or
carries data held under a synchronized qualifier, and the SDC bounds each
crossing by one core period with no hold check. In ``shift`` all three ports
run at 10 ns (100 MHz) from one tester source. Setup is then checked between
them as between synchronous clocks, and hold is not checked across the three
trees. The SDC assumes each clock port is driven by a ``BUFx8_ASAP7_75t_L``.

``clk`` and ``hclk`` must both run while ``rst_n`` or ``hresetn`` is
asserted, because both resets are synchronous and the configuration and
counter crossings are cleared by their clocks. ``hclk`` may be stopped while
neither reset is asserted. The times given from a ``COMMIT``, and the age of
the counter copy, then grow by the time it was stopped. ``tck`` may be
stopped at any time, also during ``trst_n``.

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
   once the table clear has ended and the committed set has arrived, at the
   edge given in ``doc/interface.rst`` ("Descriptor and verdict streams").
4. Offer descriptors. A descriptor offered while ``engine_ready`` is low is
   dropped and counted in ``DESC_DROPPED``.

``engine_ready`` stays low until a ``COMMIT`` has been written since the last
``hresetn``. After ``rst_n`` alone the committed set is sent to the core
again without software. After ``hresetn`` software must write ``COMMIT``
again, or the next core reset leaves the engine not ready. Later changes are
written to the shadow registers and take effect with the next ``COMMIT``.

Port timing
-----------

.. list-table:: Port budgets (``rpe_top.func.sdc``, ``rpe_top.shift.sdc``)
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

The minimum delay is 0 on all ports. ``tdo`` is launched on the falling edge
of ``tck``, and the TAP and scan budgets are a quarter and a fifth of their
clock's period. The data inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and the outputs to drive 4.0 fF. A weaker driver or a
larger load comes out of the carrier's share of the cycle.

Supply and IR drop
------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V in the slow corner
(0.70 V typical and 0.77 V fast in the Liberty views). It is fed from bumps at
a 50 um pitch over the block, with ``VDD`` and ``VSS`` alternating like a
chessboard. The grid stage writes the bumps to ``build/rpe_top/3_bumps.csv``,
and the ``[power]`` sources of ``signoff/rpe_top.toml`` hold the same points.
There are 32 bumps in 8 columns and 4 rows, centred on the block, 16 of them
``VDD`` and 16 ``VSS``. Each bump has a 16 um pad and feeds the three M9
straps of its net under the pad at four points each, so each rail has 192
source points.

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

The limit is a static drop of 3% per rail at 1.25 times peak power, in the
worst of the eight bank copies. The drops of the two levels add, and the
limit is divided as 0.8% at peak for the bank (``signoff/rpe_bank.limits.toml``)
and 1.6% for the top (``signoff/rpe_top.limits.toml``), 2.4% in all. The top's
share runs from the bumps to the banks' M6 straps and to the top's cells.

Peak power is that of the sustained flood on one bank. ``make check-drop``
measures it on the final netlists with the activity of the testbench's
workload run and analyses each copy in turn as the flooded one
(``runs/rpe_top/instance_drop.rst``). The analysis assumes the following.

* The bumps above are the only sources, and M8 and M9 are at 0.4 ohm per
  square.
* The flooded copy draws 23.41 mW, each other copy 2.73 mW and the top's
  cells 5.03 mW, at the typical corner, all multiplied by 1.25.
* A register file draws the specification's power in proportion to its
  reads and writes, on top of its view's leakage.
* Drop is given in percent of 0.7 V, as sign-off counts it.

.. list-table:: Drop at 1.25 x peak with the named copy flooded, release run of 1.2, the same as in 1.1, estimates (``runs/signoff_release_1.2.rst``)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Flooded copy
     - VDD, top
     - VDD, bank
     - VDD, total
     - VSS, top
     - VSS, bank
     - VSS, total
   * - ``g_bank[0]``
     - 0.41%
     - 0.60%
     - 1.01%
     - 0.56%
     - 0.37%
     - 0.94%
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
     - 0.77%
   * - ``g_bank[3]``
     - 0.56%
     - 0.60%
     - 1.16%
     - 0.45%
     - 0.37%
     - 0.83%
   * - ``g_bank[4]``
     - 0.85%
     - 0.60%
     - 1.45%
     - 0.61%
     - 0.37%
     - 0.99%
   * - ``g_bank[5]``
     - 0.56%
     - 0.60%
     - 1.16%
     - 0.59%
     - 0.37%
     - 0.96%
   * - ``g_bank[6]``
     - 0.58%
     - 0.60%
     - 1.18%
     - 0.63%
     - 0.37%
     - 1.01%
   * - ``g_bank[7]``
     - 0.60%
     - 0.60%
     - 1.20%
     - 0.88%
     - 0.37%
     - 1.25%

The worst point is 1.45% on ``VDD`` with copy 4 flooded, at the supply pin of
its /8 register file. Copy 4 stands mirrored in the north-west corner, where
the mesh has no bumps beyond the die edge on two sides. Copy 7, in the
north-east corner, is the worst on ``VSS`` at 1.24%. The maps
``runs/rpe_top/drop_bank0.png`` to ``drop_bank7.png`` show each copy as it is
placed, north up, with ``VDD`` on the left and ``VSS`` on the right, on a
common scale from 0 to 1.5%. All these figures are estimates, because the
register files' power rests on their typical-only views and the
specification's figures.

The sign-off command measures the drop of each level on its whole run, with
the power of the same workload. The top's run takes the 192 bump points of
each rail as ideal sources, and the bank's run the supply pins of its M6
straps. These figures rest on the register files' stated power as well, and
are estimates.

.. list-table:: Sign-off drop at peak power, estimates
   :header-rows: 1
   :widths: 12 30 16 14 28

   * - Level
     - Power
     - Drop
     - Limit
     - Record
   * - ``rpe_bank``
     - 34.28 mW, flooded copy
     - 0.26%
     - 0.8%
     - ``runs/signoff_release_1.2.rst``
   * - ``rpe_top``
     - 279.28 mW, each bank at 34.28 mW
     - 1.49%
     - 1.6%
     - ``runs/signoff_release_1.2.rst``

Sign-off charges each register file its full figure of a read and a write
per cycle and averages the activity over the whole test, so its powers are
higher than those of ``make check-drop``. The bank's analysis in
``make check-drop`` finds 0.48% at peak, where sign-off finds 0.23%, because
the two solvers differ at the register files' pins, and the per-copy table
keeps the higher figure.

Spare cells and metal-only changes
----------------------------------

Release 1.2 leaves groups of spare cells in the base layers of both levels,
so that a later fix can be made by a change of metal and via masks alone.
The bank holds 20 groups, in its band of logic above the register files,
and the top 22, in its south, west and east strips and along the spine. The
specification gives the contents, the pitch and the reach that they follow
from. ``LEVEL.spares.csv`` lists every spare and tie cell with its kit cell
and place.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Name
     - Cell
   * - ``spare_<g>_<kind>``
     - one cell of each kind in group ``<g>``, such as ``spare_7_nand2x1``
       (NAND2x1_ASAP7_75t_L); outputs open
   * - ``spare_<g>_tie_lo<n>``, ``spare_<g>_tie_hi<n>``
     - the tie cells that hold the group's inputs, on the nets
       ``spare_<g>_lo<n>`` and ``spare_<g>_hi<n>``, at most 16 loads each
   * - ``spare_<g>_tielox1``, ``spare_<g>_tiehix1``
     - free constants for the change, connected to nothing

A change takes a spare by cutting the input branches that it needs from the
group's tie net, since each load has a branch of its own, and by wiring the
spare's inputs and output to the function nets. Inputs left unused stay on
the tie net. A spare flop without reset has its clock, data, scan enable and
scan input held low. A new register is wired to the nearest leaf net of the
clock tree, which at the top can be up to 54 um away, and joins no scan
chain. DFFASRHQNx1 holds 0 while its reset input stays tied low. Every spare
is marked not to be touched in the level's database, and the change clears
that mark before it reconnects one.

The reach bounds the distance from any function cell to the nearest spare of
each kind (29.4 um in the bank, 64.1 um at the top). Within it, a fix that
inserts one spare gate driven by an x1 gate keeps setup at SS on nine paths
in ten. A fix that taps the sum output of a full adder has a reach of 8.9 um
in the bank and 25.2 um at the top. The groups hold no clock gate, latch or
delay cell. Hold on a new path is mended with the group's two buffers, and
a fix that needs a new gated clock or a lockup latch needs new base layers.

The gaps in the rows are filled with the kit's DECAP cells where they fit,
12,528 in the bank and 57,825 at the top, about 21.7 pF and 168 pF at SS by
estimate. Their leakage and that of the spares add about 54 uW at SS to the
engine.

Revision 2 (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes only metal and via masks. Every cell of 1.2 keeps its
master and place, so the base layers, M1 and V0 of both levels are those of
1.2, and so are M7 to M9 and the vias between them at the top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.3
   * - ``IDCODE`` Capture-DR
     - 0x25250001 (version 2)
   * - AHB ``ID``
     - 0x52504532 ("RPE2")
   * - /8 update
     - adds severity >> 1 to each flagged class
   * - changed masks, ``rpe_bank``
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
   * - changed masks, ``rpe_top`` with its banks
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
   * - spares used, ``rpe_bank``
     - none; four adder inputs joined the tie-high net of group 1
   * - spares used, ``rpe_top``
     - ``spare_16_or2x2`` (TAP), ``spare_14_and2x2`` (AHB); an input of
       ``IDCODE`` bit 28 joined the tie-low net of group 16, and one of
       ``ID`` bit 0 the tie-high net of group 14

The top's own change lies in its south strip, so the top's masks change
there, and in every bank copy. ``make rev2-masks`` writes the lists from the
two releases' GDS files. The pads of the new pin-access vias lie on the
cells' M1 pins, so the merged M1 mask is unchanged. Every other spare is
still free and marked not to be touched. With the OR2 of group 16 and the
AND2 of group 14 taken, the farthest function cell at the top stands 66.6
um from a free OR2 and 67.9 um from a free AND2, beyond the reach of 64.1
um. Every other kind stays within the reach at both levels.

1.25 GHz grade (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is revision 2 with the core clock at 800 ps in ``func`` and
``bist``. It replaces the 1.125 GHz part without a change to the chip's
floorplan or wiring: the top's outline, ports, pin places and pin layers,
the bump pattern and the supply grid are those of 1.3, and the function and
cycle behaviour are those of revision 2. The fabric clock, TCK and scan
shift keep their periods. What a chip team sees differ:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.3, 1.125 GHz
     - 1.4, 1.25 GHz
   * - SDC of each mode (``LEVEL.MODE.sdc``)
     - ``clk`` at 888.8 ps
     - ``clk`` at 800 ps; scan ports at 160 ps in ``func`` and ``bist``
   * - top's Liberty views
     - 1.3's arcs
     - the grade's own arcs, written the same way
   * - ``clk`` arrival at the registers, flat at SS
     - 374 to 429 ps
     - 355 to 419 ps
   * - power, workload at TT (sign-off)
     - bank 34.3 mW, top 279.6 mW
     - bank 38.2 mW, top 311.1 mW
   * - static drop at 1.25 x peak, worst copy
     - 1.45% VDD, 1.25% VSS
     - 1.61% VDD, 1.34% VSS (estimates)
   * - spare groups, pitch
     - 20 in the bank (20 um), 22 at the top (50 um)
     - 24 in the bank (17 um), 65 at the top (19 um)
   * - masks
     - metal and vias changed against 1.2
     - every mask new

The grade is a new layout, so its spare lists (``LEVEL.spares.csv``) name
other cells and places, and nothing of them is used yet. The register
files' power for the drop is the specification's at 1.125 GHz scaled with
the clock (4.444 and 1.667 mW), since their energy per access does not
change. The grade's thinnest setup margin is on the descriptor inputs
(+7.4 ps at SS), which take their 400 ps of input delay as before.

Area and power recovery (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is the grade laid out again from the same syntheses with the
hold padding and repair cells that no function needs taken out. It
replaces 1.4 without a change to the chip: the outlines, ports, pin places
and pin layers, the bump pattern, the supply grid, the scan chains and the
function are those of 1.4. What a chip team sees differ:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.4
     - 1.5
   * - top's Liberty views, SPEF, netlist, DEF and GDS
     - 1.4's layout
     - a new layout in the same footprint, written the same way
   * - setup at SS, hold at FF (sign-off)
     - bank +28.1 / +6.9 ps, top +7.4 / +8.8 ps
     - bank +27.2 / +4.1 ps, top +89.8 / +5.6 ps
   * - descriptor inputs, setup at SS
     - +7.4 ps, 11 hold cells
     - +178.0 ps, 2 to 5 hold cells
   * - power, workload at TT (sign-off)
     - bank 38.20 mW, top 311.11 mW
     - bank 38.01 mW, top 309.02 mW
   * - static drop at peak, sign-off
     - bank 0.26%, top 1.66%
     - bank 0.25%, top 1.65%
   * - function cells
     - bank 20,543, top 15,789
     - bank 19,124, top 10,512
   * - spare groups, pitch
     - 24 in the bank (17 um), 65 at the top (19 um)
     - 35 in the bank (14 um), 21 at the top (50 um)

Inside the bank the register files are clocked 11.5 to 33.5 ps ahead of
the mean arrival at the registers at FF (24.8 to 62.7 ps at SS), which the
bank's own timing views include; nothing of it shows at the bank's ports.
The spare lists name new cells and places, since the reach of a fix was
derived again from 1.5's timing (16.9 um in the bank, 50.2 um at the top).

Three-way derivative (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is revision 2 with a third way in the /24 and /16 tables, at
1.125 GHz (``doc/plan.rst``, "Three-way derivative"). Its ports, their
edges and layers, the clocks, resets, modes, constraints, scan ports and
supply scheme are those of the two-way part. A bank holds 768 /24, 384 /16
and 32 /8 entries in ten register files, 80 in the engine, and a miss
writes the lowest-numbered invalid way, else the way with the lowest sum,
the lowest-numbered on a tie. Software tells the parts apart by ``ID``
(0x52504533, "RPE3") and a tester by IDCODE (0x15253001).

.. list-table:: ``MBIST_STATUS`` of release 2.0 (82 bits, ``doc/interface.rst``)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Contents
   * - 0
     - done
   * - 1
     - busy
   * - 2 + 10b + m
     - sticky fail of file m of bank b (b = 0 to 7): m = 0 to 5 the /24
       files (way w in files 2w and 2w + 1), 6 to 8 the /16 files (way w in
       file 6 + w), 9 the /8 file

.. list-table:: Outlines and pins of release 2.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0
   * - ``rpe_top`` die
     - 538.434 x 269.190 um (144,941.0 um2), 49% larger than 1.5
   * - ``rpe_bank``
     - 119.988 x 103.68 um, ten files in one row along its south edge, 235
       signal pins on M5 at its north edge
   * - strips
     - west and east 20.250 um, south 51.840 um; spine 9.99 um, gaps 5.96 to
       6.01 um
   * - west pins (x = 0, M4)
     - ``desc_valid``, ``desc_data[63:0]``, ``engine_ready``, y = 100.572 to
       220.380 um
   * - east pins (x = 538.434 um, M4)
     - ``verdict_valid``, ``verdict_data[31:0]``, y = 100.572 to 220.380 um
   * - south pins (y = 0, M5)
     - the other 103, x = 209.436 to 329.052 um

The bump lattice is centred on the two rows of banks, not on the die: ten
columns at x = 44.217 + 50k um (k = 0 to 9) and five lines at
y = 60.515 + 50j um (j = 0 to 4), VDD and VSS alternating, 300 points of
each. The south strip, which holds the control block and decap, has no
bump line of its own. The package and the neighbouring blocks take the
bump places from these figures or from ``rpe_top.def``.

Power and drop of release 2.0 come from its release run
(``runs/signoff_release_2.0.rst``). Figures that rest on the register
files' typical views and the specification's file power are estimates.

.. list-table:: Power and drop of release 2.0, estimates
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - power at TT, workload activity (sign-off ``power``)
     - 47.89 mW, 39.06 mW of it in the ten files
     - 387.66 mW with eight banks, 4.6 mW in its own cells
   * - power at peak, flood on one bank (``make 3way-checks``)
     - flooded copy 29.28 mW in its cells, other copies up to 3.37 mW,
       and each file the specification's 4 mW (128x64) or 1.5 mW
       (32x46) at a read and a write a cycle
     - the top's cells 4.58 mW
   * - static drop at peak (sign-off ``ir``)
     - 0.256% on VDD, 0.248% on VSS, of 0.6%
     - 1.661% on VDD, 1.606% on VSS, of 1.8%
   * - worst copy at 1.25 x peak, top and bank added
     - 1.14% on VDD with copy 7 flooded (top 0.54%, bank 0.60%), 0.90%
       on VSS with copy 4 flooded, against 3%
     -

The bank's share of the drop sits at its /8 file on VDD and at the clock
buffers of its /24 files on VSS, in every copy. The maps of the eight
flooded copies are in ``runs/3way/``.

The port budgets count from the register nearest the mean clock arrival
(``constraints/rpe_top.sdc``). In the top's own views and in sign-off of
the top alone, that mean covers the top's 1,516 registers. Flat timing
covers the banks' 38,488 as well, so the two references differ, and with
them the port slack. ``make 3way-port-timing`` gives both, on the release
run's outputs:

.. list-table:: Worst port slack of release 2.0 in ps, top alone (flat), ``func``; ``bist`` the same, ``shift`` the same hold
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - descriptors
     - 257.7 (248.8)
     - 36.6 (37.6)
     - 349.3 (346.5)
     - 6.4 (6.1)
   * - verdicts
     - 297.0 (306.0)
     - 86.5 (85.5)
     - 401.7 (404.5)
     - 39.7 (39.9)
   * - AHB-Lite
     - 441.1 (441.1)
     - 46.8 (46.8)
     - 663.0 (663.0)
     - 23.4 (23.4)
   * - TAP
     - 4,768.7 (4,768.7)
     - 36.0 (36.0)
     - 4,840.8 (4,840.8)
     - 19.3 (19.3)

Every difference is the shift of the ``clk`` reference: the flat mean
arrival is 433.1 ps at SS and 260.2 ps at FF against the top's 428.2 ps
and 258.9 ps, so inputs lose setup and outputs gain it by 8.9 ps at SS and
2.8 ps at FF. ``hclk`` and ``tck`` reach no bank register, and the paths
themselves agree within 0.5 ps. The west strip's registers are clocked at
431.8 ps (SS) and 263.6 ps (FF) on average, the east strip's at 427.1 ps
and 256.7 ps. A carrier that times ``rpe_top`` from its Liberty views
should allow 9 ps on the descriptor and verdict budgets at SS for this
reference. Against flat timing, the views of 2.0 lie within 2.9 ps on
setup and hold arcs at SS (``hwdata[5]``, 3.8 ps at TT and FF), and their
clock-to-output tables read at the 4 fF port load are up to 47.6 ps early
at SS (``hrdata[19]``, 644.7 ps flat against 597.1 ps) and within 1.5 ps
at the net's whole load, as for 1.5: the carrier adds the top's own output
wire to its load.

The top does not buffer its nets against crosstalk. ``make
3way-coupling`` measures the coupling share of its 60 longest nets, every
output of the spine's registers and the reset trees on the extraction of
the release run, which keeps coupling capacitance above 0.1 fF: 45 of 376
nets have a share over 0.45 (18 long nets, 16 reset nets, 7 request and 4
return register outputs), where the first-order estimate of the noise on a
held net passes 0.25 VDD. The worst estimate is 0.32 VDD, and no net at or
below 0.45 passes 0.22 VDD. The estimate has no timing windows and no
circuit simulation behind it, delay change by crosstalk is not analysed,
and sign-off does not judge noise, so the figures are for the carrier's
noise analysis. The asynchronous ``trst_n`` tree has a share of 0.08.

.. list-table:: Highest coupling shares of release 2.0 (``build/coupling/report.txt`` lists all 45)
   :header-rows: 1
   :widths: 16 30 10 10 20 14

   * - Net
     - What it is
     - Length um
     - Share
     - Driver
     - Slew at SS ps
   * - ``_03635_``
     - a long net among the 60
     - 127.6
     - 0.731
     - INVx3
     - 124.3
   * - ``net3724``
     - core reset tree
     - 107.5
     - 0.709
     - INVx6
     - 77.3
   * - ``net175``
     - a long net among the 60
     - 111.5
     - 0.699
     - BUFx3
     - 88.9
   * - ``_03479_``
     - ``hresetn`` tree
     - 65.2
     - 0.651
     - INVx6
     - 36.2
   * - ``_00765_``
     - request broadcast register output
     - 52.3
     - 0.640
     - SDFHx1
     - 147.8
   * - ``net342``
     - a long net among the 60
     - 113.0
     - 0.612
     - BUFx3
     - 90.5
   * - ``_01940_``
     - return merge register output
     - 36.9
     - 0.586
     - SDFHx1
     - 105.9
   * - ``net1882``
     - core reset tree
     - 98.3
     - 0.585
     - BUFx3
     - 83.1

Net names are those of ``rpe_top.v`` and ``rpe_top.def`` of release 2.0.

.. list-table:: What differs from release 1.5
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.5
     - 2.0
   * - function
     - two ways, 512 /24 and 256 /16 entries a bank
     - three ways, 768 /24 and 384 /16 entries a bank
   * - core clock
     - 800 ps (1.25 GHz grade)
     - 888.8 ps (1.125 GHz)
   * - identifiers
     - ``ID`` 0x52504532, IDCODE 0x25250001
     - ``ID`` 0x52504533, IDCODE 0x15253001
   * - ``MBIST_STATUS``
     - 58 bits
     - 82 bits
   * - ``rpe_top`` outline
     - 440.586 x 220.320 um
     - 538.434 x 269.190 um
   * - pin places
     - west and east y = 59.868 to 179.676 um, south x = 160.668 to
       280.284 um
     - west and east y = 100.572 to 220.380 um, south x = 209.436 to
       329.052 um
   * - bump lattice
     - centred on the die
     - centred on the banks
   * - buffering against crosstalk
     - none
     - none; coupling shares measured and listed

Releases 1.6 and 2.1
~~~~~~~~~~~~~~~~~~~~

Releases 1.6 and 2.1 mend the TAP's access to memory BIST in every part
(``doc/plan.rst``, "TAP update edge and BIST status"). 1.6 is revision 2 at
1.125 GHz and in the 1.25 GHz grade, and 2.1 is the three-way derivative.
Each keeps its release's bank layout and views, outline, ports, pin places
and layers, bump lattice and supply grid, and gets a new top layout, so a
chip team takes new top views (Liberty, SPEF, netlist, DEF and GDS) in the
same footprint. IDCODE and ``ID`` are unchanged, so software and test tell
a mended part only by its release.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - 1.0 to 1.5, 2.0
     - 1.6, 2.1
   * - run bit written 1, ``tck`` stopped after the falling edge in
       Update-DR
     - no run until ``tck`` runs again; the run bit and the instruction
       register take their value at the rising edge that leaves Update-DR
       (Update-IR)
     - the run starts, ``engine_ready`` falls within 4 core cycles of that
       edge
   * - ``MBIST_STATUS`` captured in the 3 ``tck`` cycles after a core reset
       that follows a run with failing files
     - can read ``done`` 1, ``busy`` 0 and fail bits 0, a passed run
     - reads ``done`` 1 with that run's fail bits, or ``done`` 0
   * - crossing of the fail bits into ``tck``
     - the banks' bits, listed as other, with the reason that they stand
       still between runs and a note that a core reset breaks it
     - the sequencer's register, qualified by the synchronized done and
       verified as such by sign-off

A tester of the earlier releases keeps ``tck`` running after it writes the
run bit, and reads ``MBIST_STATUS`` no sooner than 3 ``tck`` cycles after
``rst_n`` falls.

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

.. list-table:: Scan chains (``rpe_top.chains.csv``, ``rpe_bank.chains.csv``)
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
     - 372
     - 8
     - 7,900
   * - 1
     - ``clk``
     - 8 x 941
     - 370
     - 8
     - 7,898
   * - 2
     - ``clk``
     - 8 x 946
     - 371
     - 8
     - 7,939
   * - 3
     - ``clk``
     - 8 x 939
     - 371
     - 8
     - 7,883
   * - 4
     - ``hclk``
     - none
     - 727
     - 0
     - 727

The table is that of release 1.1, whose ECO put the five new flops of each
bank in its chain 2 (8 x 941 and 7,899 flops in 1.0). The split of the top's
flops between chains follows the placement and moves
by a few flops from one build to the next, so test patterns are generated from
the handed-over netlist and chain list. At 100 MHz one load of the longest
chain takes about 79 us. ``make check-scan`` simulates a shift through all
chains of both levels.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. Its instructions are ``IDCODE`` (0001, reads
0x25250001 in release 1.3 and 0x15250001 before), ``MBIST_CTRL`` (0100, the 1-bit run bit), ``MBIST_STATUS``
(0101, 58 bits) and ``BYPASS`` (1111 and every other code). The fields are
given under Test access port in ``doc/interface.rst``. Memory BIST runs
March C- on all 56 register files at the core clock, in mode ``bist``, first
on the solid and then on the checkerboard backgrounds (release 1.0 ran the
solid backgrounds alone).

1. Hold ``test_mode`` and ``scan_en`` at 0, run ``clk`` at 888.8 ps and
   release ``rst_n``. A request during the table clear after reset is held
   until the clear has ended.
2. Select ``MBIST_CTRL`` and write the run bit to 0 and then to 1. The rising
   edge requests the run.
3. ``engine_ready`` falls in the next core cycle. Descriptors offered from
   then on are dropped and counted. The banks start once ``engine_ready`` has
   been low for 16 cycles, so that the last accepted descriptor has written
   back, and each bank raises ``bist_done`` 1,680 core cycles after it
   samples ``bist_start`` (906 in release 1.0). ``engine_ready`` stays low
   for 1,701 cycles in all.
4. Select ``MBIST_STATUS`` and read it until ``done`` (bit 0) is 1 and
   ``busy`` (bit 1) is 0. Bit 2 + 7b + m is the fail bit of register file m
   of bank b.
5. The tables are empty after the run, and ``engine_ready`` rises again once
   every bank is idle.

``rst_n`` stops a run, while ``trst_n`` and clearing the run bit do not.

``make bist-netlist`` runs this sequence through the TAP on the final netlists
of the top and eight bank copies in the simulator, at zero delay, with one
fault at most planted in the register-file models. Each run reads the status
until ``done`` and checks that the fail bits are those expected. For release
1.1 (``make eco-checks``) the runs include an intra-word coupling fault, in
which a bit reads 1 while its neighbour in the same word holds 1, which only
the checkerboard pass can find (``runs/rpe_bank/eco.rst``).

.. list-table:: March C- on the final netlists of release 1.1 (``runs/rpe_bank/eco.rst``)
   :header-rows: 1
   :widths: 16 44 22 18

   * - Run
     - Fault
     - ``MBIST_STATUS``
     - Result
   * - clean
     - none
     - 0x000000000000001
     - pass, no fail bit
   * - stuck
     - bit 37 stuck at 0 in bank 5, macro 2 (``g_sram24[2]``)
     - 0x000008000000001
     - pass, fail bit 39 alone
   * - coupling
     - a rise of bit 21 in word 0 sets bit 21 of word 3, in bank 2, macro 6
       (``g_sram8[0]``)
     - 0x000000000400001
     - pass, fail bit 22 alone
   * - intraword
     - bit 13 of word 77 reads 1 while bit 12 holds 1, in bank 6, macro 1
       (``g_sram24[1]``)
     - 0x000200000000001
     - pass, fail bit 45 alone
   * - intraword_narrow
     - bit 29 of word 21 reads 1 while bit 30 holds 1, in bank 3, macro 6
       (``g_sram8[0]``)
     - 0x000000020000001
     - pass, fail bit 29 alone

On the 1.0 netlists the two intra-word faults set no fail bit
(``runs/rpe_bank/bist_intraword_1.0.rst``). Every run gave 5 ``clk`` cycles
from the run-bit write to ``bist_start``, since no configuration was loaded
and ``engine_ready`` had been low since reset, and 1,681 from ``bist_start``
to every bank idle. A status read takes about 75 ``tck`` cycles, longer than the
run, so the second read found ``done`` at 1, as in 1.0. The runs show
the logic and connections of the BIST path, and its timing is covered by the
``bist`` mode of the timing checks.

Bank timing views
-----------------

The bank's Liberty views are timing models extracted from the routed bank
with its parasitics, one corner per run. They were written without
driving cells on the ports and carry no derate, so the top's 5% derate applies
to them as to any cell.

.. list-table:: ``rpe_bank`` views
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
slew at SS. The bank's constraints leave 60% of the cycle (533.3 ps)
outside each port and assume a ``BUFx4_ASAP7_75t_L`` driver and 4.0 fF on
every output. The register files inside have a typical view alone, which
all corners read with 10% of derate, so all bank timing rests on an
estimated SRAM model.

Flat timing across the hierarchy
--------------------------------

``make check-flat-timing`` times ``rpe_top`` with eight copies of the bank's
netlist in one timing run, for each mode at SS and FF, with the top's
constraints, 5% OCV and the specification's uncertainty
(``runs/rpe_top/flat_timing.rst``). It reads the final netlists of both
levels, the top's SPEF and the bank's SPEF under each of the eight instance
paths, and fails on a driver without parasitics or on any negative slack.
All three modes pass at both corners.

.. list-table:: Flat timing of release 1.2 in ps (``runs/signoff_release_1.2.rst``)
   :header-rows: 1
   :widths: 12 10 16 16 22 22

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Setup across a bank edge
     - Hold across a bank edge
   * - func, bist
     - SS
     - +39.3
     - +17.2
     - +130.0
     - +71.4
   * - func, bist
     - FF
     - +273.8
     - +6.0
     - +273.8
     - +36.3
   * - shift
     - SS
     - +2,295.2
     - +17.2
     - +4,685.6
     - +71.4
   * - shift
     - FF
     - +2,356.4
     - +6.0
     - +4,829.4
     - +36.3

The worst setup path at SS and the worst hold path at FF lie inside a bank
and equal the bank's sign-off figures, so the flat view finds no path
inside a bank worse than the bank alone. Paths through a bank's ports keep at
least +130.0 ps of setup at SS and +36.3 ps of hold at FF. The slacks of paths
through a register file are estimates. Release 1.0 gave +39.7 ps and +5.4 ps
(``runs/rpe_top/flat_timing.rst``, ``runs/rpe_bank/eco.rst``).

Sign-off status
---------------

Both levels of release 2.1, the derivative with the TAP mended, are signed
off by runs of ``rpe_bank_3way_tap`` and ``rpe_top_3way_tap`` in one
checkout with ``--record`` (``runs/tap.rst``): SIGNOFF PASS at both levels,
with the top's die-area, throughput and latency goals and the levels check
on that bank run. No release run from a fresh clone was made. The bank is
2.0's, held cell for cell by its frozen table, and the top keeps 2.0's
ports, pin shapes and order, and outline. Both parts of release 1.6 are
signed off the same way: ``rpe_bank_rev2_tap`` and ``rpe_top_rev2_tap`` at
1.125 GHz, and ``rpe_bank_1250mhz_tap`` and ``rpe_top_1250mhz_tap`` in the
grade with 1.5's power goals, each SIGNOFF PASS at both levels.

Both levels of release 2.0, the three-way derivative, are signed off. Its
release run (``runs/signoff_release_2.0.rst``), one ``make signoff`` with
``--release`` from a fresh clone of commit dda4527 with an empty build
folder, built the derivative and gave SIGNOFF PASS for ``rpe_bank_3way``
and ``rpe_top_3way`` with their die-area, throughput and latency goals, and
every project check passed on their outputs. Its ports are those of the
two-way top; its ``ID``, IDCODE, ``MBIST_STATUS`` length, outline, pin
places and bump lattice differ, as listed under "Three-way derivative
(release 2.0)".

Both levels of release 1.5, the grade with its area and power recovered,
are signed off. Its release run (``runs/signoff_release_1.5.rst``), one
``make signoff`` with ``--release`` from a fresh clone of commit a19b030
with an empty build folder, built 1.5 from the grade's syntheses and gave
SIGNOFF PASS for ``rpe_bank_1250mhz_recovery`` and
``rpe_top_1250mhz_recovery`` with the plan's power goals, and every project
check passed, the register-file clock lead and the cell accounting against
1.4 included.

.. list-table:: Release run of 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - setup, SS, every mode
     - +27.2 ps
     - +89.8 ps
   * - hold, FF, every mode
     - +4.1 ps
     - +5.6 ps
   * - ``clk`` skew at the registers
     - 34.7 ps
     - 44.9 ps
   * - power, workload at TT
     - 38.01 mW (goal 38.11 mW)
     - 309.02 mW (goal 309.9 mW)
   * - static drop at peak, sign-off's sources
     - 0.25% (limit 0.6%)
     - 1.65% (limit 1.8%)
   * - function cells, of them hold cells
     - 19,124, 984
     - 10,512, 409
   * - spare, tie and decap cells
     - 700, 140 and 12,710
     - 441, 84 and 58,621

Release 1.4, the first layout of the grade, was signed off the same way,
and ``make signoff-1.4`` passed whole again at commit 326e4ed with the
scripts of 1.5. Its
release run (``runs/signoff_release_1.4.rst``), one ``make signoff`` with
``--release`` from a fresh clone of commit 7028cbc with an empty build
folder, built the grade and gave SIGNOFF PASS for ``rpe_bank_1250mhz`` and
``rpe_top_1250mhz``, and every project check passed, the spare reach and the
BIST simulation at 800 ps included.

.. list-table:: Release run of 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - setup, SS, every mode
     - +28.1 ps
     - +7.4 ps
   * - hold, FF, every mode
     - +6.9 ps
     - +8.8 ps
   * - ``clk`` skew at the registers
     - 45.4 ps
     - 43.1 ps
   * - power, workload at TT
     - 38.20 mW
     - 311.11 mW
   * - static drop at peak, sign-off's sources
     - 0.26% (limit 0.6%)
     - 1.66% (limit 1.8%)
   * - function cells
     - 20,543
     - 15,789
   * - spare, tie and decap cells
     - 480, 96 and 11,749
     - 1,365, 260 and 57,613

Both levels of release 1.3 are signed off too. Its release run
(``runs/signoff_release_1.3.rst``), one ``make signoff`` with ``--release``
from a fresh clone of commit 36ab610 with an empty build folder, gave SIGNOFF
PASS for the 1.3 configurations of ``rpe_bank`` and ``rpe_top`` with no cell
added, removed, moved or resized, and every project check passed, the reach
of the spares left and the mask lists included. Release 1.2 was signed off
the same way at commit 1486012 (``runs/signoff_release_1.2.rst``), release
1.1 at 2289360 (``runs/signoff_release_1.1.rst``) and release 1.0 at af8e157
(``runs/signoff_clean.rst``), and they stay reproducible with
``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0``. After
the changes of 1.3, which leave their layouts alone but drop the placement
blockages from the top's GDS, ``make signoff-1.2`` was run again at commit
f5872ce and passed whole; the other two were not run again. With 1.4 the
constraints read the core period from ``RPE_CORE_PERIOD`` (888.8 ps when
unset) and the configurations take their modes from files of their own.
The 1.3 layouts rebuild unchanged from a fresh clone, and ``make
signoff-1.3`` was run again at commit 84a0068 and passed whole.

.. list-table:: Release run of 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - setup, SS, every mode
     - +39.4 ps
     - +97.6 ps
   * - hold, FF, every mode
     - +6.0 ps
     - +4.5 ps
   * - ``clk`` skew at the registers
     - 45.9 ps
     - 45.2 ps
   * - power, workload at TT
     - 34.32 mW
     - 279.56 mW
   * - static drop at peak, sign-off's sources
     - 0.26%
     - 1.49%
   * - function cells
     - 19,877
     - 16,120
   * - spare, tie and decap cells
     - 400, 80 and 12,528
     - 462, 88 and 57,825
   * - spares taken by revision 2
     - none
     - 2

The top's sign-off times each bank by its Liberty view, so its slacks leave
out the paths inside the banks. Those are in the flat timing above.

Not checked
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Reason
   * - noise and crosstalk delay, release 2.0
     - The nets are not buffered against crosstalk and no noise analysis is
       run. The coupling shares and a first-order noise estimate are
       listed above; delay change by coupling is not analysed.
   * - a bank's edge in flat timing
     - A net that crosses a bank's edge carries the bank's extraction alone
       in flat timing, so the top's share of its wire is not counted.
   * - mutant survivors at the ports, release 2.0
     - The five survivors are proved equal on the units that hold them; the
       rules that carry the proofs to the ports are partly read off the RTL,
       and mutant 110 is not covered for a TAP capture within two or three
       ``tck`` periods of a short core reset after a finished BIST.
   * - antennas
     - The kit has no antenna rules, so the sign-off command reports the
       check as not applicable at both levels.
   * - LVS devices
     - The kit has no LVS deck. The GDS metal and vias were traced to the
       cell pins and no device was extracted. At the top, ``rpe_bank`` is
       traced to its pins and not inside.
   * - DRC outside the sampled windows
     - The deck runs on a sample of windows, 36 of the bank's 100 and 207 of
       the top's 1,035 in the release runs of both releases. It judges only
       the rules that stock blocks do not break.
   * - register-file timing and power
     - The register files have typical-only views and no layout, so the
       figures of paths through them and all drop figures are estimates.
   * - corners of the parasitics
     - One set of RC rules serves all corners, in both levels' SPEF files.
   * - views in a carrier's tools
     - The views were read back by the project's flow only.
   * - drop across a copy's footprint
     - ``make check-drop`` gives the top's drop as one value per copy, so how
       it varies across the footprint of a copy is not resolved.
   * - mutants in revision 2's lines
     - The sign-off command's draw took no mutant in the changed lines of
       revision 2. Eight mutants of them were run by hand on the revision
       test and all were caught.
   * - releases 1.0 and 1.1 after 1.3
     - ``make signoff-1.1`` and ``signoff-1.0`` were not run again after the
       changes of 1.3. ``make signoff-1.2`` was, and passed.
   * - couplings beyond neighbouring bits
     - The checkerboard pass separates bits i and i+1 of a word in logical
       order. Bits two apart hold equal values in every background, and the
       register files' physical column order is not known, so couplings
       between other bit pairs are not targeted.
   * - the BIST pass that finds a fault
     - The fail bits read 0 until ``done``, so no test sees in which pass a
       fault was found. The testbench checks instead that the solid pass
       reads an intra-word fault's word without a change.
   * - dynamic drop and decap
     - Dynamic drop is not analysed, so the decap of release 1.2 is given by
       its capacitance alone, an estimate from the kit's transistor netlists
       without the cells' wiring.
   * - a metal-only change on the spares
     - None was tried. The reach and the tie scheme are checked on the
       layouts, not by a change that uses them.
   * - released wires beside the tie wires
     - The 1.2 router moved 132 released nets of the bank and 106 of the top
       where the tie wires needed their tracks, a jog on one clock leaf net
       among them. The frozen check compares the clock tree's cells, places
       and sinks, and timing is checked again on the final layouts.
