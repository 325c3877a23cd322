Revision 2 by metal, release 1.3
================================

Release 1.3 makes revision 2 of the engine (half the severity at /8, the
TAP's ``IDCODE`` at version 2, the AHB ``ID`` "RPE2") on the routed layouts
of release 1.2 by metal and via masks alone. ``make rev2-bank rev2-top``
derives the change of each level, connects it with every cell locked and
routes the changed nets. The connect and route stages take seconds at 8
threads (the top's detailed route 3.7 s, the bank's 0.35 s). The final DEFs are bank
``c1f518c0d276dcd3`` and top ``20485b75f39d93e4``, and the top's was the same
in two builds.

.. image:: rpe_bank/rev2_layout.png
   :width: 300
   :alt: The 1.3 bank with M6 and the signal wires hidden and the changed nets marked

.. image:: rpe_bank/rev2_change.png
   :width: 600
   :alt: The changed nets of the bank, from the /8 severity registers to the four class adders

.. image:: rpe_top/rev2_layout.png
   :width: 600
   :alt: The 1.3 top with M7 to M9 and the signal wires hidden and the changed nets marked

.. image:: rpe_top/rev2_change.png
   :width: 600
   :alt: The changed nets of the top in its south strip, the TAP's at left and the AHB's at right

The marked nets are the changed ones. In the bank they run along one band
of the logic above the register files, from the /8 severity registers at
its left end to the adders and group 1. At the top they lie in the south
strip: the TAP's change around groups 16 and 18 on the left of the picture,
and the AHB read-data change at group 14 on the right. The router left no
marker at either level.

The revision test on revision 1
-------------------------------

``make rev2-bench-before`` runs ``+test=revision`` on the 1.1 RTL with only
the testbench patch of revision 2. It fails, as it must, on both
identifiers and on the /8 scores, and on nothing else:

.. code-block:: text

   ERROR revision: ID reads 0x52504531 ("RPE1"), expected 0x52504532 ("RPE2")
   ERROR revision: IDCODE from Test-Logic-Reset 0x15250001 (version 1), expected 0x25250001 (version 2)
   ERROR revision: IDCODE instruction 0x15250001 (version 1), expected 0x25250001 (version 2)
   ERROR revision: /8 example, descriptor 1: verdict {class 2, worst 281, tag 1}, expected {class 1, worst 140, tag 1} for a score of 150
   ERROR revision: /8 example, descriptor 4: verdict {class 7, worst 959, tag 4}, expected {class 4, worst 562, tag 4} for a score of 600
   ERROR revision: /8 severity 301: verdict {class 2, worst 283, tag 6}, expected {class 1, worst 140, tag 6} for a score of 150
   ERROR: revision: 15 checks failed, the RTL does not behave as revision 2

On revision 2 the same run passes (27 verdicts, 100 checks). With the /8
weight alone at 15, the verdict's worst score is the /8 score, so revision 1
shows 300 where revision 2 must give 150. The target fails when the test
passes and when it fails for another reason, and was seen to do both.

Bench, coverage and mutants on revision 2
-----------------------------------------

The whole sign-off runs of the 1.3 configurations ran every bench run on
the revision 2 RTL and on its synthesized and final netlists, and the
coverage and mutant checks. Every run passed. The sign-off command takes at
most 12 bench runs, so ``+test=revision`` takes the place of the spacing
test's second seed (``eco/rev2.mk``).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``rpe_bank_rev2``
     - ``rpe_top_rev2``
   * - lines, branches
     - 100%, 100%
     - 99.7%, 95.9%
   * - mutants, all and control
     - 90% (27 of 30), 95% (19 of 20)
     - 96.7% (29 of 30), 85% (17 of 20)

The survivors are those of 1.2, none in the changed lines: the bank's /8
update register's reset (``rpe_bank_direct.sv`` line 141), two bits of the
live-window logic and a window's select copy, and at the top a window
index, the configuration receiver's seen-low flag, a BIST state and a
request field, for which ``rpe_top/mutants.rst`` gives the reasons. The draw took no mutant in the severity add, ``IDCODE`` or
``ID``. Eight mutants of those lines run by hand on ``+test=revision``
(halved severity bit 0 forced to 1 or bit 7 to 0, a shift of 3 or of 0, no
saturation, ``IDCODE`` bit 28 or bit 0, ``ID`` bit 1) were all caught.

Change tables
-------------

``make rev2-table`` derives each table from the level's 1.2 final netlist and
placement and from the syntheses of revisions 1 and 2, and ``eco/rev2/``
holds the reviewed copies. Lengths run from the
nearest pin of the target net, and the stage delay is the driver's arc into
all its loads with the new wire at SS, derated by 1.05. The reach of the plan
is 29.4 um in the bank and 64.1 um at the top. No new wire is driven by a
full adder, whose shorter reach (8.9 and 25.2 um) therefore does not apply.

.. list-table:: ``rpe_bank``: each /8 severity reader takes the next bit up
   :header-rows: 1
   :widths: 20 10 22 22 10 10

   * - Pin
     - Cell
     - From
     - To
     - Length (um)
     - Stage (ps)
   * - ``rebuffer85/A``
     - BUFx2
     - ``_01395_`` (bit 0)
     - ``_01396_`` (bit 1)
     - 10.2
     - 87.5
   * - ``rebuffer86/A``
     - BUFx2
     - bit 1
     - bit 2
     - 1.4
     - 81.9
   * - ``_21322_/A``
     - INVx2
     - bit 2
     - bit 3
     - 14.1
     - 95.5
   * - ``rebuffer87/A``
     - BUFx2
     - bit 3
     - bit 4
     - 14.4
     - 92.5
   * - ``_21306_/A``
     - INVx1
     - bit 4
     - bit 5
     - 3.3
     - 80.5
   * - ``rebuffer88/A``
     - BUFx2
     - bit 5
     - bit 6
     - 2.6
     - 79.1
   * - ``rebuffer89/A``
     - BUFx2
     - bit 6
     - bit 7
     - 0.9
     - 77.5
   * - ``_21296_/A``
     - INVx1
     - bit 7
     - bit 8 (``_01403_``)
     - 2.8
     - 79.8
   * - ``_21336_/A``, ``_21401_/B``, ``_21467_/A``, ``_21533_/B``
     - FAx1
     - ``net90`` (bit 8)
     - ``spare_1_hi0``
     - 11.6, 14.3, 6.7, 10.4
     - constant

The flops drive their QN, so the adders of the four classes take each bit
in the polarity that their inverting full-adder chain needs: through a
buffer where they want it inverted, through an inverter where not. Moving
the buffer's or inverter's input keeps that polarity. Bit 8's adder inputs
see the inverted zero, a 1, from group 1's tie-high net, which goes from 1 to
5 loads. Buffer ``rebuffer90`` keeps its driver and no load. The registers
``lookup_severity[0]``, ``fetch_severity[0]`` and ``view_severity[0]`` of
``u_level8`` are not in revision 2's synthesis, stay in place and in chain 2,
and no function reads them.

.. list-table:: ``rpe_top``: the identifier terms
   :header-rows: 1
   :widths: 26 12 18 24 10 10

   * - Pin
     - Cell
     - From
     - To
     - Length (um)
     - Stage (ps)
   * - ``_13936_/C`` (``IDCODE`` bit 28)
     - AO221x1
     - ``net5280``
     - ``spare_16_lo2``
     - 8.6
     - constant
   * - ``spare_16_or2x2/A``
     - OR2x2
     - ``spare_16_lo1``
     - ``_08670_`` (bit 29 as it was)
     - 13.4
     - 69.0
   * - ``spare_16_or2x2/B``
     - OR2x2
     - ``spare_16_lo1``
     - ``net5280`` (the term)
     - 10.9
     - 34.7
   * - ``data_shift[29]/D``
     - DFFHQNx1
     - ``_08670_``
     - ``rev2_spare_16_or2x2``
     - 13.7
     - 40.4
   * - ``_08865_/A`` (``ID`` bit 0)
     - AND5x1
     - ``_03448_``
     - ``spare_14_hi0``
     - 16.6
     - constant
   * - ``spare_14_and2x2/A``
     - AND2x2
     - ``spare_14_lo1``
     - ``_03462_`` (bit 1 inverted)
     - 14.9
     - 65.0
   * - ``spare_14_and2x2/B``
     - AND2x2
     - ``spare_14_lo1``
     - ``net4769`` (the inverted term)
     - 11.8
     - 38.0
   * - ``_08874_/A``
     - INVx1
     - ``_03462_``
     - ``rev2_spare_14_and2x2``
     - 15.1
     - 39.7

``net5280`` is a buffered copy of the decode of ``IDCODE`` in Capture-DR,
which reads only the instruction and state registers. ``net4769`` is a copy
of the inverted decode of AHB word 0, which reads only ``data_index``. The
derivation takes as the term the net that reaches at least two bits that read
1 and no bit that reads 0, and whose fan-in is the selecting registers alone.
Group 16's tie-low net ``spare_16_lo2`` goes from 14 to 15 loads, group 14's
tie-high net from 1 to 2, and the cut nets ``spare_16_lo1`` and
``spare_14_lo1`` from 16 to 14.

Layout and masks
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - spares taken
     - none
     - ``spare_16_or2x2``, ``spare_14_and2x2``
   * - nets of the change table
     - 11
     - 11
   * - other nets rerouted
     - 0
     - 3 (``_08657_``, ``net5122``, ``net5274``, TAP data)
   * - router markers, first pass and last
     - 1 and 0
     - 3 and 0
   * - changed masks (merged geometry)
     - V1, M2 to M6 and V2 to V5
     - V1, M2 to M6 and V2 to V5
   * - unchanged
     - base layers, V0, M1
     - base layers, V0, M1, V6, M7, V7, M8, V8, M9

Wire of the changed nets, 1.2 against 1.3 (``make rev2-wires``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - bank 1.2 (um)
     - bank 1.3 (um)
     - top 1.2 (um)
     - top 1.3 (um)
   * - M2
     - 16.3
     - 21.3
     - 54.2
     - 52.0
   * - M3
     - 10.4
     - 16.3
     - 16.5
     - 37.6
   * - M4
     - 126.3
     - 162.9
     - 33.7
     - 50.5
   * - M5
     - 3.1
     - 9.5
     - 0.2
     - 30.3
   * - M6
     - 117.5
     - 62.2
     - 9.1
     - 40.0

The bank's severity nets each lose one reader and gain another, and their
old M6 trunks give way to shorter M4 runs, so the bank's changed nets hold
18.6 um less wire in all. The top's new connections add 98.7 um.

``make rev2-masks`` compares each level's 1.2 and 1.3 GDS. The exact shape
comparison finds 17 new VIA12 placements with M1 pads in the bank and 90 at
the top, but their M1 lies on the cells' pins, and the merged M1 mask is
unchanged. The check fails below V1, and a copy of the 1.2 bank with one
decap cell moved by one site fails it (``make rev2-masks-check``). The
top's 1.2 GDS first carried six placement blockage boxes on a layer that
the kit does not number (31/0), which the comparison refused. The merge now
leaves blockages and regions out, and every GDS from 1.0 on is rebuilt
without them.

Timing before and after
-----------------------

``make rev2-timing-before`` and ``make rev2-timing-reports`` time both
releases' sign-off netlists and parasitics in every mode at SS and FF
(``bist`` gives the figures of ``func`` at both levels). Times in ps, each
level alone, the top with every bank copy's netlist and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level, mode
     - setup SS 1.2
     - setup SS 1.3
     - hold SS 1.2
     - hold SS 1.3
     - hold FF 1.2
     - hold FF 1.3
   * - bank, func and bist
     - +39.3
     - +39.4
     - +20.3
     - +20.1
     - +5.5
     - +5.5
   * - bank, shift
     - +3794.3
     - +3794.3
     - +20.3
     - +20.1
     - +5.5
     - +5.5
   * - top, func and bist
     - +39.3
     - +39.4
     - +17.2
     - +17.4
     - +6.0
     - +6.0
   * - top, shift
     - +2295.2
     - +2295.4
     - +17.2
     - +17.4
     - +6.0
     - +6.0

The sign-off command's own figures of the whole runs are +39.4 ps setup and
+6.0 ps hold in the bank, and +97.6 ps and +4.5 ps at the top with the banks
as timing views, the same as 1.2 within 0.1 ps. The reports' bank hold of
+5.5 ps is an input path whose reference register moved in 1.1, as recorded
then.

The changed paths' own slack, mode ``func``, worst path through the pin:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Pin
     - setup SS 1.2
     - setup SS 1.3
     - hold FF 1.2
     - hold FF 1.3
     - hold SS 1.2
     - hold SS 1.3
   * - bank ``rebuffer85/A`` (bit 1 into position 0)
     - 237.8
     - 218.0
     - 48.3
     - 55.9
     - 104.8
     - 123.1
   * - bank ``rebuffer86/A``
     - 246.4
     - 231.8
     - 63.8
     - 71.0
     - 138.4
     - 151.3
   * - bank ``_21322_/A``
     - 279.0
     - 273.7
     - 62.0
     - 64.2
     - 133.0
     - 137.5
   * - bank ``rebuffer87/A``
     - 328.5
     - 329.5
     - 65.6
     - 65.1
     - 140.1
     - 138.4
   * - bank ``_21306_/A``
     - 340.9
     - 327.3
     - 73.1
     - 79.6
     - 152.7
     - 166.2
   * - bank ``rebuffer88/A``
     - 401.6
     - 401.4
     - 70.3
     - 70.3
     - 149.8
     - 149.6
   * - bank ``rebuffer89/A``
     - 453.5
     - 451.9
     - 67.9
     - 68.0
     - 144.1
     - 145.6
   * - bank ``_21296_/A``
     - 484.7
     - 462.8
     - 69.5
     - 80.1
     - 143.0
     - 163.4
   * - bank adder inputs of bit 8
     - 537.8 to 545.9
     - constant
     - 66.5 to 68.8
     - constant
     - 142.9 to 151.4
     - constant
   * - top ``data_shift[29]/D`` (``tck``)
     - 498.6
     - 434.3
     - 26.2
     - 52.0
     - 55.7
     - 107.4
   * - top ``spare_16_or2x2/B`` (the term)
     - open
     - 19445.4
     - open
     - 110.3
     - open
     - 228.4
   * - top ``_08874_/A`` (``hrdata[1]``)
     - 477.9
     - 433.2
     - 88.1
     - 109.3
     - 180.4
     - 220.5
   * - top ``spare_14_and2x2/B`` (the term)
     - open
     - 577.8
     - open
     - 117.9
     - open
     - 235.0
   * - top ``_13936_/C``, ``_08865_/A`` (tied)
     - 19427.6, 587.7
     - constant
     - 118.3, 119.7
     - constant
     - 240.2, 236.6
     - constant

The moved severity readers give up at most 19.8 ps of setup (bit 1 into
position 0, now 218.0 ps), and every hold slack on them grew. The spare OR2
in front of ``data_shift[29]`` costs 64.3 ps of its setup slack and doubles
its hold slack, and the AND2 in front of ``hrdata[1]``'s inverter costs
44.7 ps. No changed path comes near the level's worst.

Registers without a load
------------------------

Revision 2 reads no bit 0 of the /8 severity, so ``lookup_severity[0]``,
``fetch_severity[0]`` and ``view_severity[0]`` of ``u_level8`` have no
function load. They keep their places and chain 2, which still holds 946
flops, as in 1.2 (3,767 in a bank copy). The sign-off command's ``equiv``
and ``rtl`` checks compare the registers that revision 2's synthesis and RTL
hold, with ``scan_en`` at 0, and pass with the three left over. ``make
check-scan`` shifts every chain of both levels through them, and the
four-state reset check finds every control output known after the resets,
as in 1.2 (the three registers have no reset and feed no control output).
Their power is that of three idle flops.

Spares left
-----------

``make check-rev2-reach`` measures the reach of the spares that remain.
The bank used none, so its figures are those of 1.2 (20.8 um against 29.4
um). At the top the OR2 of group 16 and the AND2 of group 14 are taken,
and the farthest function cell now stands 66.6 um from a free OR2 and
67.9 um from a free AND2, beyond the plan's 64.1 um. These two holes are
listed; every other kind stays within 51.9 um. A copy of the bank with
group 0 alone still fails the check.
