Spare groups and decap of release 1.2
=====================================

Release 1.2 adds spare-cell groups and decap fill to both levels as a
physical ECO on the routed layouts of release 1.1 (bank final DEF
``9e151bab42e67fb5``, top ``cc4c0dfd73399853``). ``make spare-bank spare-top``
runs the stages of ``flow/spare.mk`` on them, and the whole chain of both
levels, views and GDS included, took 21 s at 8 threads. Two builds gave the
same final DEFs (bank ``ca12cc7c7b98e86e``, top ``d5c21a634e56cee5``).

.. image:: rpe_bank/spare_layout.png
   :width: 300
   :alt: The 1.2 bank, routed, with M6 hidden and the 20 spare groups ringed

.. image:: rpe_top/spare_layout.png
   :width: 600
   :alt: The 1.2 top, routed, with M7 to M9 hidden and the 22 spare groups ringed

The rings mark the groups. In the bank they stand in four rows of five over
the band of logic between the register files (the lower third) and the pin
edge at the top. At the top, eight groups stand along the spine, eight in the
south strip, two in the west strip and four in the east strip.

Stages
------

1. ``1_groups``: the fill is taken out, and each tile of the plan's pitch that
   holds function cells gets a group at the function cell nearest its middle.
   The group's cells are legalized with every released cell locked. They
   stand at most 7.45 um (bank) and 3.83 um (top) from their targets.
2. ``2_ties``: each group's inputs are tied through its own tie cells, and
   the tie cells are legalized. The tie nets are made inside an incremental
   global route, which routes them alone, and the stage fails unless every
   tie net has a global route. The global route ends without overflow.
3. ``3_fill``: decap in every gap of four sites or more, fillers in the rest.
4. ``4_route``: detailed routing on the guides. The router started from 164
   markers in the bank and 228 at the top, where the tie wires met the
   released ones, and cleared them in its fifth and second pass.
5. ``final``: counts against the released cells, the spare list, the final
   database, DEF and netlist. Extraction, GDS, views, report and picture
   follow from the released bank's scripts.

The first trial created the tie nets before the incremental global route
began. The bank's route was then still global-routed, because its 1.1
database holds global routes, but the top, which is read from its DEF, got
an empty guide file and its tie nets were routed by the detailed router
alone. Making the nets inside the route fixed that (row 46 of the design
review). A second trial locked the groups' cells while the tie cells were
legalized, and the placer's check then flagged the top's spare flops as
standing on blocked layers. They are now free in that step and do not move.

Plan against layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - reach (plan)
     - 29.4 um
     - 64.1 um
   * - pitch, groups
     - 20 um, 20
     - 50 um, 22
   * - spare and tie cells
     - 400 and 80 (480, 2.4% of 19,877 function cells)
     - 462 and 88 (550, 3.4% of 16,120 function cells)
   * - worst distance to a spare of some kind
     - 20.84 um (``oai22x1``, at ``_28547_``)
     - 51.87 um (``dffhqnx1``, at ``load_slew7074`` on the west edge)
   * - decap cells, capacitance at SS (estimate)
     - 12,528, 21.7 pF
     - 57,825, 168 pF
   * - fillers
     - 11,220
     - 10,798
   * - leakage added at SS, TT, FF
     - 5.8, 0.73, 0.49 uW
     - 8.0, 1.8, 1.7 uW
   * - tie wire by layer
     - M2 243, M3 168, M4 78, M5 25, M6 15 um
     - M2 284, M3 111, M4 59, M6 1 um
   * - utilization of the function
     - 53.4% (54.0% with the spares)
     - unchanged

The reach per kind is in ``build/checks-spare/reach/`` (``make
check-spare-reach``). Every kind of the bank lies between 19.79 and 20.84 um
of its furthest function cell, and every kind of the top between 47.17 and
51.87 um, because the top's worst cell stands alone on its west edge. A
copy of the bank with group 0 alone fails the check at 138 to 148 um. The
leakage and decap figures are from ``make spare-cells``, whose decap figures
are estimates from the kit's transistor netlists.

Frozen figures
--------------

From the sign-off command's ``frozen`` check against the 1.1 DEFs, in the
whole runs of the 1.2 configurations:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - cells added (bound)
     - 440 (exactly 440)
     - 506 (exactly 506)
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again (bound)
     - 212, of them 80 tie nets (at most 240)
     - 194, of them 88 tie nets (at most 264)
   * - clock tree and logic exceptions
     - 40 spare flops
     - 66 spare flops

The count of added cells leaves out the two free tie cells of each group,
which connect nothing. The fill is not counted.

Timing before and after
-----------------------

Worst slack in ps from the whole sign-off runs, 1.1 from its release run at
2289360 and 1.2 from the runs at 9608557 with ``--record``. The three modes
give the same hold and the same setup in ``func`` and ``bist``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - bank 1.1
     - bank 1.2
     - top 1.1
     - top 1.2
   * - setup ``func``, SS
     - +39.4
     - +39.3
     - +97.6
     - +97.6
   * - setup ``func``, TT
     - +203.4
     - +203.4
     - +217.4
     - +218.0
   * - setup ``func``, FF
     - +231.0
     - +231.1
     - +273.7
     - +273.7
   * - setup ``shift``, SS
     - +3,792.7
     - +3,792.7
     - +4,683.2
     - +4,683.2
   * - hold, SS
     - +20.3
     - +20.3
     - +11.6
     - +11.6
   * - hold, TT
     - +11.0
     - +11.0
     - +7.9
     - +8.0
   * - hold, FF
     - +6.0
     - +6.0
     - +4.4
     - +4.5
   * - power at TT on the workload
     - 34.28 mW
     - 34.28 mW
     - 279.27 mW
     - 279.28 mW

The released wires that the router moved cost the bank 0.1 ps of setup at
SS, and its power moved by 0.002 mW.

Congestion
----------

The groups meet the pin channels in the top row of the bank's tiles, about
8 um from the pin edge, and along the top's spine, between the two rows of
bank pins on M5. The tie nets run almost entirely on M2 to M4 under the M5
and M6 straps, at most 16 pins a net within its group. The bank's
ten tie nets that reach M5 or M6 take 40 um of those layers, and the top's
1 um. The global route of the tie nets ended without overflow, as it must
unless overflow is allowed, and the detailed route's markers were all
cleared where the tie wires met released ones. The picture shows no group
in the bank's register-file pin channels or in the 6 um gaps between the
banks, where no row holds a cell.

Checks
------

On the sign-off outputs of 1.2 (``make spare-checks``): scan shift through
every chain of both levels (each bank's 20 spare scan flops off the chains,
each checked not to be stitched), the four-state reset on RTL and netlists,
flat timing, SLVT share, outline, per-copy drop, the memory BIST on the
netlists with its planted faults, and the spare reach. All passed. The
bank's outline check first failed its 53% utilization target at 54.0% and
counted the spare flops as flops off the chains. It now judges the function
cells alone and reports the share with the spares beside it.

Not checked
-----------

Dynamic drop was not analysed, so the decap's benefit is not quantified.
The decap capacitance and leakage rest on simulation of the kit's transistor
netlists without the cells' wiring. No metal-only change was tried on the
spares.
