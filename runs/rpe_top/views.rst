Hand-off views of both levels
=============================

``make handoff`` writes the views of ``rpe_top`` and ``rpe_bank`` into
``build/handoff/rpe_top`` and ``build/handoff/rpe_bank``, reads every view
back (``make handoff-check``) and compares the top's timing views with flat
timing of its ports (``make handoff-arcs``). On a built flow the three take
about two minutes with three threads. The figures below come from the flow's
outputs of commit a1990dd (``build/rpe_top`` and ``build/rpe_bank``). In the
release build (``runs/signoff_clean.rst``, commit af8e157, the same final DEF
files) ``make handoff`` built and read back every view and passed the port-arc
comparison at all three corners.

Contents
--------

Every file is named after its level (``LEVEL``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents and source
   * - ``LEVEL.gds``, ``LEVEL.def``
     - the routed layout as the flow wrote it; the top's GDS holds the bank's
       layout in every copy
   * - ``LEVEL.v``
     - the final netlist; the top's instantiates ``rpe_bank`` eight times
   * - ``LEVEL.lef``
     - the abstract, written from the final database with every used layer
       blocked over the outline (202 signal pins at the top, 232 at the bank)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, one corner a session
   * - ``LEVEL.slow.spef``, ``LEVEL.typical.spef``, ``LEVEL.fast.spef``
     - parasitics of the final layout
   * - ``LEVEL.func.sdc``, ``LEVEL.bist.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, written from the loaded level
   * - ``LEVEL.pins.csv``
     - every pin shape: name, direction, use, layer, die edge, centre and size
       in um, from the final database
   * - ``LEVEL.chains.csv``
     - every scan chain in order from ``scan_in[k]`` to ``scan_out[k]``, traced
       through the final database past repair buffers

The traced chains of the top are the same, entry for entry, as the list that
the placement stage wrote (``5_place.chains.csv``). The top's chains 0 to 3
run through 388, 386, 387 and 387 places (flops, lockup latches and bank
copies) and chain 4 through 727 flops. The bank's run through 941, 941, 941
and 939 flops.

Timing views of the top
-----------------------

The top's models are built in the timer from the flat design: the top's final
netlist, the bank's final netlist in each of the eight copies, the top's SPEF
and the bank's SPEF read under each copy with ``-path``. Paths through and
into the banks are therefore in the model, and the clk pin's clock tree path
runs to the bank flops (412.0 ps at SS for a rising edge of 0 ps slew, with a
minimum period of 855.2 ps).

The constraints of the model are the top's ``func`` constraints written with
``RPE_SDC_VIEWS`` set, which leaves out the driving cells. The register files
get their 10% derate as in the bank's constraints, and the kit's clock gate is
read without the condition on its falling arc, as in the flat timing check.
Each corner is written in a session of its own, since with several corners
loaded the fast view takes the slow clock-to-output.

Before the model is written, the session stops if a SPEF names a net or pin
that the netlists lack, or if a loaded driver has no parasitics. On the flow's
outputs no loaded driver lacked parasitics. With one net of the bank's SPEF
renamed, the run stopped::

    Error: abstract.tcl, 4 read_flat_design: parasitics do not match the netlists:
    [WARNING STA-1650] ...: there is no net _99999x_.

A net that crosses into a bank has entries in both SPEF files, which the timer
adds (STA-3280), and that warning is allowed.

The setup and hold arcs include the constraints' 5% derate, while the delay
arcs (clock-to-output, clock tree paths) carry none, so the carrier's derate
applies to them. On the bank, removing the derate moved the setup of
``bist_start`` from -28.7 to -44.6 ps and left its clock-to-output at 245.1 ps.
The same build from the bank's netlist and SPEF gave exactly the tables of
the bank's own views, which are written from its database.

.. list-table:: Clock pins of the top's views
   :header-rows: 1
   :widths: 16 14 24 24 22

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

Parasitics
----------

The kit's extraction rules (``rcx_patterns.rules``) hold one process corner,
so the SPEF of a layout is the same at every corner. The top's report writes
one file per corner, and the three are identical. The bank's flow extracts
once, in a session with the slow and the fast corner loaded, and that one file
is handed on under all three corner names. Only the cell libraries differ
between the corners.

Constraints per mode
--------------------

Each SDC is written by ``write_sdc`` from the level loaded at the slow and the
fast corner with its parasitics. The port budgets therefore count from the
register whose clock arrival is nearest the mean at both corners (at the top,
``u_ctrl.u_config_receiver.cfg_arm[0]`` for ``clk``), and the files read
without the sign-off command's helper. The top is loaded with the bank's
timing views, as the sign-off command times it. The library name is taken off
every ``set_driving_cell``, because it names the slow library and would not be
found at another corner. Times are in ps and capacitances in fF.

Read-back
---------

``make handoff-check`` rebuilds nothing. It fails on a missing or empty view,
then reads each LEF into an empty design with the three Liberty views (which
must have the same pins), and each SDC onto the handed-off netlist. Any
warning or error while a view is read fails the check.

::

    check_views: build/handoff/rpe_top/rpe_top.lef and 3 timing views agree on 202 pins of rpe_top
    check_views: build/handoff/rpe_bank/rpe_bank.lef and 3 timing views agree on 232 pins of rpe_bank
    check_views: build/handoff/rpe_top/rpe_top.func.sdc reads on build/handoff/rpe_top/rpe_top.v with 3 clocks
    check_views: build/handoff/rpe_bank/rpe_bank.shift.sdc reads on build/handoff/rpe_bank/rpe_bank.v with 1 clocks
    handoff-check: every view of both levels reads back

With the top's ``func`` SDC cut to its first 20,000 bytes the check failed at
that file (``Error: check_views.tcl, 52 STA-0341``), and with the bank's fast
Liberty view removed it failed before any session
(``handoff-check: .../rpe_bank_fast.lib is missing or empty``).

Port arcs against flat timing
-----------------------------

``make handoff-arcs`` times the flat design at each corner with the handed-off
``func`` constraints (driving cells included) and takes, for every port and
edge, the quantity that the view tabulates: the setup or hold time at an input
against the clock pin, and the clock-to-output delay at an output. The view is
read at the slews of the flat run. Its delay arcs are multiplied by the
constraints' derate (1.05 late, 0.95 early), as the carrier's derate would do.
The table gives the worst difference, view minus flat, over 208 input checks
and 148 output arcs of each kind.

.. list-table:: Worst difference, view minus flat (ps)
   :header-rows: 1
   :widths: 28 24 24 24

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
   * - clock to output, late, at 4 fF
     - -14.2
     - -10.2
     - -8.0
   * - clock to output, early, at 4 fF
     - -13.6
     - -9.6
     - -7.6
   * - clock to output, late, at the net's load
     - +1.9
     - +0.8
     - +0.6
   * - clock to output, early, at the net's load
     - +0.9
     - +0.4
     - -0.7

Setup and hold agree within 1 ps. The clock-to-output tables are indexed by
the whole capacitance of the output net, the top's own wire from its output
buffer to the pin included, so read at the 4 fF of the constraints they are
early. The worst port is ``hrdata[30]``, whose net carries 10.5 fF in all
(585.6 ps flat at SS against 571.4 ps from the view). Read at the flat net's
load, every arc agrees within 2 ps. The carrier must therefore add the top's
own output wire to its load, at most 6.5 fF, or take up to 14.2 ps off the
output budgets at SS. ``rst_n`` and ``trst_n`` are bounded by a path delay
and not by a clock, so they are not compared.

Not checked
-----------

* The models describe ``func`` timing, which ``bist`` shares. No model was
  written for ``shift``.
* The views were read back by the project's own tools only, not by a
  carrier's.
* The register files have a typical view alone, so all timing in the views is
  an estimate.

Release 1.1 and the shift views
-------------------------------

``make handoff`` now writes the views of release 1.1: the ECO bank's GDS,
DEF, netlist, SPEF, LEF and Liberty views, the top's DEF and netlist of 1.0,
its GDS merged again with the ECO bank, and the top's Liberty views and SDC
files written again with the ECO bank's netlist and SPEF in every copy.
``make handoff-1.0`` writes those of 1.0 into ``build/handoff-1.0``. The top
also gets a Liberty view of the ``shift`` mode at each corner
(``rpe_top_shift_CORNER.lib``), written from the flat design under the
``shift`` constraints with ``scan_en`` and ``test_mode`` held at 1. A model's
arcs do not depend on the clock periods, so it equals the ``func`` view
except that it has no arc at ``trst_n``, which reaches no register in test
mode.

On the ECO's outputs of commit 2289360, ``make handoff`` took 2 min 36 s. It
read back both LEFs with their timing views (202 pins of the top in its six
Liberty files, 232 of the bank in three) and all six SDC files, and compared
each of the top's views with flat timing of its ports in the view's own mode.
Worst difference, view minus flat, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Arc, both modes
     - SS
     - TT
     - FF
   * - setup
     - -0.9 (``scan_in[3]``)
     - +0.7
     - +0.8
   * - hold
     - +1.0 (``desc_data[62]``)
     - -0.7
     - -0.9
   * - clock to output, late
     - -14.2 (``hrdata[30]``)
     - -10.2
     - -8.0
   * - clock to output, early
     - -13.6
     - -9.6
     - -7.6

The ``func`` and ``shift`` views gave the same worst differences within
0.1 ps, and they equal those of 1.0, since the ECO changed nothing at the
bank's ports. On the scan ports, setup and hold agree with flat timing within
1.0 ps and clock to ``scan_out`` within 5.4 ps at SS (``scan_out[2]``,
503.7 ps flat, 498.3 ps in the view). The clock-to-output difference is the
top's own output wire at the 4 fF port load, as for 1.0 above.

Release 1.2 and the spare lists
-------------------------------

``make handoff`` now writes release 1.2: both levels' views from their 1.2
layouts in ``build/spare/``, the top's DEF, netlist and per-corner SPEF from
its own 1.2 database, and a spare-cell list per level
(``LEVEL.spares.csv``: instance, kit cell, lower-left corner in um; 480 rows
in the bank and 550 at the top). ``make handoff-1.1`` keeps 1.1. The read-back
fails when a spare list is missing, empty or holds no cell, which it did on a
deleted, an empty and a header-only list.

On the 1.2 layouts of commit cd860f9 (bank ``ca12cc7c7b98e86e``, top
``d5c21a634e56cee5``, the release run's), ``make handoff`` took 2 min 0 s at 4
threads beside the release run. Every view read back, and every port-arc
comparison passed with the worst differences of 1.1 within 0.2 ps: setup
-0.9, +0.7, +0.8 ps and hold +1.0, -0.7, -0.9 ps at SS, TT and FF, and clock
to output late, read at 4 fF, -14.4 ps at SS (``hrdata[29]``), +1.9 ps read at
the net's whole load.

Release 1.3 and the mask lists
------------------------------

``make handoff`` now writes release 1.3: both levels' views from their 1.3
layouts in ``build/rev2/``, the spare lists with a last column that marks
what revision 2 used (``spare_14_and2x2`` and ``spare_16_or2x2`` at the top,
and the tie cells whose nets took new loads, ``spare_1_tie_hi0`` in the bank
and ``spare_14_tie_hi0`` and ``spare_16_tie_lo2`` at the top), and each
level's mask list against 1.2 (``LEVEL.masks.txt``). ``make handoff-1.2``
keeps 1.2. The read-back fails when a mask list has no passing verdict.
The first try left the mask lists out of the hand-off, because their list
was defined after the view lists that named it.

On the 1.3 layouts of commit 36ab610 (bank ``c1f518c0d276dcd3``, top
``20485b75f39d93e4``), every view read back, and every port-arc comparison
passed with the figures of 1.2: setup -0.9, +0.7, +0.8 ps and hold +1.0,
-0.7, -0.9 ps at SS, TT and FF, and clock to output late, read at 4 fF,
-14.4 ps at SS (``hrdata[29]``), +1.9 ps read at the net's whole load.

Release 1.4, the 1.25 GHz grade
-------------------------------

``make handoff`` now writes the grade: both levels' views from the grade's
layouts in ``build/grade/spare/``, into an emptied ``build/handoff/``, with
their spare lists and no mask list, since every mask of the grade is new.
The SDCs of ``func`` and ``bist`` carry ``clk`` at 800 ps. ``make
handoff-1.3`` writes release 1.3 into ``build/handoff-1.3/``.

On the grade's layouts of commit b790e89 (bank ``b49a36df``, top
``6b4d1eea``), ``make handoff`` took 2 min 41 s at 8 threads beside a
sign-off run. Every view read back, and every port-arc comparison passed:
at SS the setup arcs differ from flat timing by at most -0.6 ps and the
hold arcs by 0.7 ps, and clock to output late, read at 4 fF, by -16.7 ps
(``hrdata[6]``), +1.2 ps read at the net's whole load, as in 1.3 because
the view's tables count the top's own output wire.

``make handoff-1.3`` at commit 7d9aab4, on the 1.3 layouts (bank
``c1f518c0``, top ``20485b75``), took 5 min 39 s beside the release run of
1.4 and wrote ``build/handoff-1.3/``: the SDCs carry ``clk`` at 888.8 ps,
the mask lists are in place, every view read back and every port-arc
comparison passed.

Release 1.5, the grade's area and power recovery
------------------------------------------------

``make handoff`` now writes 1.5: both levels' views from its layouts in
``build/recovery/spare/``, into an emptied ``build/handoff/``, with their
spare lists. ``make handoff-1.4`` writes the grade's first layout into
``build/handoff-1.4/``.

On the layouts of commit a19b030 (bank ``6a12e681``, top ``03d05308``),
``make handoff`` took 1 min 25 s. Every view read back, and every port-arc
comparison passed: at SS the setup arcs differ from flat timing by at most
-0.8 ps and the hold arcs by 0.9 ps (``desc_data[17]``), and clock to
output late, read at 4 fF, by -50.8 ps (``verdict_data[4]``), +1.3 ps read
at the net's whole load. The verdict outputs no longer have the crosstalk
buffers of 1.4 on their wires, so more of each output's delay lies in the
top's own wire, which the view's tables count. ``make handoff-1.4`` at
commit 6f1404f wrote ``build/handoff-1.4/`` in 1 min 23 s, and every view
read back.

Release 2.0, the three-way derivative
-------------------------------------

``make handoff`` now writes 2.0: both levels' views from its layouts in
``build/3way/spare/``, into ``build/handoff/``, with their spare lists; the
folder keeps a note of the release it holds and is emptied when that
changes. ``make handoff-1.5`` writes 1.5 into ``build/handoff-1.5/``. The
hand-off check also holds every clock-to-output arc and minimum period of
each fast Liberty view at least 1% below the typical and slow ones, and
must fail when the slow view is given as the fast one. A bank view written
with both corners loaded failed it too, with the slow minimum period of
861.0 ps in its fast view against 563.6 ps.

In the clone of the release run (commit dda4527, bank ``365a8580``, top
``fc4fe22b``), ``make handoff`` wrote 19 files for the top and 16 for the
bank in 2 min 32 s. Every view read back, the corner check passed on the
top in both modes and on the bank, and every port-arc comparison passed:
at SS the setup arcs differ from flat timing by at most -2.9 ps and the
hold arcs by +2.8 ps (``hwdata[5]``), and clock to output late, read at
4 fF, by -47.6 ps (``hrdata[19]``, 644.7 ps flat against 597.1 ps), +1.5 ps
read at the net's whole load.
