ECO of release 1.1 on the routed bank
=====================================

Release 1.1 adds the checkerboard pass to the bank's memory BIST
(``eco/rtl-checkerboard.patch``). The 1.0 BIST cannot see a coupling fault
between neighbouring bits of one word (``runs/rpe_bank/bist_intraword_1.0.rst``).
The change is made as a functional ECO on the released bank's final database,
which the unchanged 1.0 flow builds (final DEF ``a673b9bea8faa1ab``). The top's
layout is that of 1.0, read back with the ECO bank's abstract, and its DEF is
the released one byte for byte (``cc4c0dfd73399853``).

.. image:: eco_layout.png
   :width: 300
   :alt: The ECO bank, routed, with M6 hidden

The new cells lie in the band of rows just above the register files, where
the write-data pins and the comparators' inputs are.

Stages
------

``make eco-bank`` runs the stages of ``flow/eco_bank.mk`` on the released
database. Each writes a database, and the whole chain took 48 s at 8 threads.
Two builds at 4 and 8 threads gave the same final DEF (``9e151bab42e6``).

1. The patched RTL is synthesized with the bank's own script and arguments.
2. The released and the new synthesis are compared register by register. The
   comparison found 224 changed points: the 215 odd write-data pins of the
   seven register files, the seven fail flops and two bits of the BIST
   element. Five registers are new.
3. The cones of those points are copied from the new synthesis into the
   released database. Of their gates, 940 were copied and 123 were found among
   the released cells, looking through buffers. 152 inputs of copied gates
   stay on the nets of the gates that they replace, so the released hold
   buffers on them stay in use. The gates left without a load are swept.
4. The new cells are spread by incremental global placement and legalized
   with every released cell locked.
5. The five new flops join scan chain 2, each after the nearest released flop
   on the same gated clock leaf (chains of 941, 941, 946 and 939 flops).
6. Repair of the new nets (11 buffers for slew and load), incremental global
   and detailed routing, then repair on the extracted routes, which added two
   hold buffers, because hold at FF was 5.0 ps in the flow, under its 6 ps
   margin. The released cells and the clock nets are left untouched.

The first try of stage 4 placed the new cells at the centre of their
connections without spreading them, and detailed routing failed with 13,215
markers in the clusters. Spreading them first removed those.

Cells and nets
--------------

The figures are those of the sign-off command's ``frozen`` check against the
released DEF, in the ECO's whole runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - cells added
     - 958 (945 from the patch, 13 from repair)
     - 0
   * - cells removed
     - 618 (613 gates and 5 buffers)
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 2,327
     - 0
   * - utilization
     - 53.4% (53.2% before)
     - unchanged

The fill (1,966 cells taken out, 1,154 put back) is not counted. The frozen
check of the bank lists the 618 removed cells and the 5 flops added to the
clock tree as exceptions (``signoff/rpe_bank_eco.frozen.toml``, written by
``make eco-frozen-list``).

Congestion
----------

``make eco-bank-congestion`` counts the global routes of each layer against
the free tracks, with the straps and macro blockages taken off, in 4 um strips
beside the pins of the seven register files, where the new write-data and
compare wires meet the pin channels and the M5 and M6 straps. Over is the
number of 0.57 um gcells above capacity.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 16 16

   * - Layer
     - Usage before
     - Usage after
     - Demand of new nets
     - Over before
     - Over after
   * - M2
     - 1.4%
     - 1.6%
     - 168
     - 0
     - 0
   * - M3
     - 42.8%
     - 42.2%
     - 3,166
     - 5
     - 34
   * - M4
     - 16.6%
     - 17.0%
     - 1,083
     - 106
     - 105
   * - M5
     - 38.4%
     - 35.5%
     - 1,800
     - 24
     - 65
   * - M6
     - 4.7%
     - 4.4%
     - 103
     - 0
     - 0

The new wires mostly replace the ones that they take over, so the usage
hardly changes, but they gather on M3 and on M5 between the straps. The M4
counts sit at the pin edges and are the same before and after. The
incremental global route reported an overflow of 23 before its rerouting
passes and printed no figure after them. Detailed routing left 3 markers in its first
round and none after the second, and the repair round ended at 0.

Timing
------

Worst slack in ps of the sign-off command at each corner, 1.0 against 1.1.
The bank's paths that touch the register files are estimates, since their
views are typical only.

.. list-table:: ``rpe_bank``
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, check
     - SS
     - TT
     - FF
   * - func, bist: setup
     - +39.7 / +39.4
     - +203.4 / +203.4
     - +231.2 / +231.0
   * - func, bist: hold
     - +20.2 / +20.3
     - +10.9 / +11.0
     - +5.4 / +6.0
   * - shift: setup
     - +3,792.9 / +3,792.7
     - +3,847.9 / +3,847.9
     - +3,875.7 / +3,875.5
   * - shift: hold
     - +20.2 / +20.3
     - +10.9 / +11.0
     - +5.4 / +6.0

.. list-table:: ``rpe_top``, timed by the ECO bank's views
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, check
     - SS
     - TT
     - FF
   * - func, bist: setup
     - +97.6 / +97.6
     - +217.4 / +217.4
     - +273.9 / +273.7
   * - func, bist: hold
     - +11.6 / +11.6
     - +7.9 / +7.9
     - +4.4 / +4.4
   * - shift: setup
     - +2,288.8 / +2,288.8
     - +2,328.3 / +2,328.3
     - +2,349.6 / +2,349.6
   * - shift: hold
     - +11.6 / +11.6
     - +7.9 / +7.9
     - +4.4 / +4.4

The bank's worst hold path at FF moved from the scores of the /24 response to
a window flop's scan input (``clear_held_copy`` to ``current_bits[31]``), and
its margin grew by 0.6 ps with the two hold buffers. The top's worst hold path at FF,
from ``tms`` to the TAP's state register, lies in the south strip and is
unchanged. Skew at the bank's registers is 45.8 ps (44.4 ps before).

Flat timing and the hold margin left
------------------------------------

``make eco-checks`` times the top's final netlist with the ECO bank's netlist
and parasitics in all eight copies (``make check-flat-timing`` on the ECO's
sign-off outputs), every mode at SS and FF. Worst slack in ps, 1.0 against
1.1, with the slack of paths that cross a bank's edge in the last column.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Mode, corner
     - setup
     - hold
     - across bank edges, setup / hold
     - 1.1 worst hold path
   * - func, bist: SS
     - +39.7 / +39.4
     - +17.2 / +17.2
     - +130.2 / +130.0, +71.2 / +71.4
     - ``tdi`` to the TAP's instruction register
   * - func, bist: FF
     - +273.9 / +273.8
     - +5.4 / +6.0
     - +273.9 / +273.8, +36.2 / +36.3
     - window flop to window flop, scan input, in a bank
   * - shift: SS
     - +2,295.2 / +2,295.2
     - +17.2 / +17.2
     - +4,685.8 / +4,685.6, +71.2 / +71.4
     - as func
   * - shift: FF
     - +2,356.4 / +2,356.4
     - +5.4 / +6.0
     - +4,829.5 / +4,829.4, +36.2 / +36.3
     - as func

After the 8 ps hold uncertainty, the ECO leaves a hold slack at FF of +6.0 ps
inside a bank, flat and alone, in every mode, and the top's own worst, +4.4 ps
at its ``tms`` input in the sign-off command's timing, is that of 1.0. At SS
the worst hold is +17.2 ps flat and +20.3 ps in the bank alone, at TT +11.0 ps
in the bank and +7.9 ps at the top. These margins stay thin, as in 1.0. The
bank's at FF is 0.6 ps wider, and nothing else moved by more than 0.3 ps. The
timing reports of the bank alone (``runs/timing.rst``) give +5.5 ps at FF on
the input ``req_severity[8]``, whose input delay counts from the register
nearest the mean clock arrival, which the new flops moved. In the flat top the
banks' inputs keep +44.4 ps of hold at FF.

The bank's worst slew is now 286.3 ps at SS against the library's 320 ps
(192.5 ps in 1.0), at a two-input NOR gate of the patch that drives 32 of the
odd write-data inputs. Repair left it, since it is within the limit and its
paths meet timing.

Memory BIST before and after
----------------------------

The netlist BIST simulation through the TAP (``make bist-netlist``) ran the
same faults on the final netlists of both releases. The intra-word runs of
1.0 are those of ``make eco-bist-before``, which expect no fail bit.

.. list-table::
   :header-rows: 1
   :widths: 18 40 21 21

   * - Run
     - Fault
     - 1.0
     - 1.1
   * - clean
     - none
     - no fail bit
     - no fail bit
   * - stuck
     - bit 37 stuck at 0, bank 5, macro 2
     - fail bit 39 alone
     - fail bit 39 alone
   * - coupling
     - a rise of bit 21 in word 0 sets it in word 3, bank 2, macro 6
     - fail bit 22 alone
     - fail bit 22 alone
   * - intraword
     - bit 13 of word 77 reads 1 while bit 12 holds 1, bank 6, macro 1
     - no fail bit, 2 reads with the aggressor at 1, none changed
     - fail bit 45 alone, 4 reads, 2 changed
   * - intraword_narrow
     - bit 29 of word 21 reads 1 while bit 30 holds 1, bank 3, macro 6
     - no fail bit, 2 reads, none changed
     - fail bit 29 alone, 4 reads, 2 changed

Each bank was idle 907 cycles after ``bist_start`` in 1.0 and 1,681 cycles
after it in 1.1, where ``bist_done`` rises at edge s+1680.

Other checks
------------

On the ECO's outputs every project check passed: the scan shift through the
four chains of the bank and the five of the top, the four-state reset of
both levels as RTL and as netlists, the SLVT share (bank 140 of 19,877 cells,
0.7%; 0.8% of the engine), the outline and chains of the top and the bank's
floorplan targets (utilization 53.4%), and the per-copy drop at 1.25 x peak,
whose worst point is 1.45% on VDD with copy 4 flooded and 1.25% on VSS with
copy 7 flooded (1.45% and 1.24% in 1.0), an estimate. The equivalence of the
ECO's final netlist with the patched synthesis was proven with scan held off
(``make eco-bank-equiv``), and the sign-off command's ``equiv`` and ``rtl``
checks passed at both levels.

Not checked: the first pass in which a planted intra-word fault sets its fail
bit, since the fail bits read 0 until ``done``. Faults between bits two apart,
which no background of this BIST can separate.
