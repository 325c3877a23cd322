Three-way derivative, first full pass
=====================================

The derivative's sources are revision 2 with ``eco/3way/rtl-3way.patch``
and ``eco/3way/tb-3way.patch`` applied (``make 3way-src``), laid out in
``build/3way/`` with the settings of ``flow/3way.mk`` (``make 3way``). Each
level takes about a minute at its pinned thread count (bank 8, top 4), with
its spare groups and decap. The figures below come from the layouts of the
frozen outlines and from the sign-off runs named in each section.

.. image:: rpe_bank/3way_layout.png
   :width: 300
   :alt: The derivative's bank with M6 hidden, its ten files in one row and its spare groups ringed

.. image:: rpe_top/3way_layout.png
   :width: 600
   :alt: The derivative's top with M7 to M9 hidden, eight banks and its spare groups ringed

Trial netlist and the update loop
---------------------------------

The first synthesis at 888.8 ps gave the bank below. The three-way bank
before the loop was restructured is the same RTL with the way choice of
revision 2 generalized to three ways (two compares in the loop).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bank synthesis
     - Cells
     - Flops
     - Area (um2)
   * - revision 2, two ways
     - 16,368
     - 3,764
     - 4,129.0
   * - three ways, loop with two compares
     - 21,855
     - 4,811
     - 5,727.8
   * - three ways, rivals off the loop (frozen)
     - 21,623
     - 4,811
     - 5,712.8

Setup slack into ``update_way`` at SS, in ps. The synthesis timer's
figures have no wires and an ideal clock; the placed and routed ones are
the router's on the derivative's bank with scan flops, clock gates, the 5%
derate and 27 ps of uncertainty (``make 3way-loop``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path into ``update_way``
     - /24 before
     - /24 after
     - /16 before
     - /16 after
   * - loop, synthesis timer at 888.8 ps
     - +123.7
     - +196.2
     - +117.9
     - +217.5
   * - loop, synthesis timer at 700 ps
     - +81.8
     - +103.1
     - +80.3
     - +100.2
   * - loop, placed
     -
     - +143.5
     -
     - +155.1
   * - rivals (view-stage registers), placed
     -
     - +61.8
     -
     - +63.9
   * - loop, routed
     -
     - +113.2
     -
     - +124.9
   * - rivals, routed
     -
     - +28.0
     -
     - +34.6

At 888.8 ps the loop had slack before the change too, but the second
compare was the worst path inside the bank at 700 ps in the synthesis
estimate (-6.3 ps), and after the change it left the four worst. The
routed rivals' path (view-stage sum, rival compare, select and the loop's
compare) is the bank's worst into the way registers; it does not run
through the loop. Equivalence of the restructured choice with the
two-compare one was proved once on ``rpe_bank_assoc`` for both tables
(7,492 and 4,737 points) with Yosys's ``equiv_simple``, in a run outside
the make flow that found two planted tie-order faults. ``make
3way-choice-equiv`` now repeats it (``runs/3way_closure.rst``).

Floorplan and outlines
----------------------

The ten files stand in one row of five pairs along the south edge. The row
sets the bank's width: 81.32 um of files, four 1 um gaps and up to 1.44 um
of track alignment in a core of 119.772 um leave 3.30 um a share, 6.59 um a
channel. The height was set from 53% utilization counted as for 1.5, and
the outlines must lie on the placement grid, since the top places the
banks in whole rows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bank outline
     - Outcome
   * - 120.0 x 104.5 um
     - 52.8% on the first RTL; the top's floorplan stopped (MPL-0034), the
       upper row of banks 0.02 um outside the core, since 104.5 um is not
       a whole number of rows
   * - 119.988 x 104.49 um (2,222 sites, 387 rows)
     - 52.5% on the frozen RTL
   * - 119.988 x 103.68 um (2,222 sites, 384 rows)
     - 53.0%, frozen

With that bank the floorplan stage gives the top 538.434 x 269.190 um
(aspect 2.0002), west and east strips of 20.250 um, a south strip of
51.840 um, gaps of 5.994 um and a spine of 9.99 um.

Early grid drop
---------------

Before the grids were fixed, the router's analysis of the first placed
bank read 0.49% on VDD and 0.49% on VSS at 53.4 mW with the files' 37.5 mW
(the two-way bank read 0.45% in the same analysis and 0.26% at sign-off).
The derivative's bank sign-off then read 0.256% on VDD and 0.248% on VSS at
47.9 mW, against 0.6%, so the file straps of the two-way grid stand.

Cells by stage and purpose
--------------------------

``make 3way-accounting`` counts the cells that each stage adds on the
saved databases (``scripts/cell_accounting.py``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells added
     - Bank
     - Top
   * - synthesis
     - 21,623
     - 7,728 (8 banks)
   * - placement: repeaters
     - 1,171
     - 2,197
   * - placement: hold cells
     - 59
     - 0
   * - placement: ties, remap, merge, lockup latches
     - 698
     - 908
   * - clock tree stage: hold cells
     - 812
     - 0
   * - clock tree stage: clock buffers
     - 509 (20 for the files)
     - 221
   * - global route: hold cells
     - 46
     - 0
   * - routed ECO stage: hold cells
     - 0
     - 416
   * - function cells at the end
     - 24,613 and 10 files
     - 10,707 and 8 banks
   * - spare cells, decap
     - 720, 18,990
     - 875, 124,650

The bank's 917 hold cells compare with 984 in the 1.5 bank at 800 ps. None
is at a file input: the file clock lead, 43.8 to 58.1 ps at SS and 10.3 to
26.3 ps at FF on the sign-off parasitics, is inside the window of 1.5
(``make 3way-file-clock``).

Worst paths by stage
--------------------

Bank, router's figures at SS (setup) and FF (hold), in ps. The way choice
is the worst path into the update registers, the files' reads run from a
file's output, their writes end at a file's input.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Stage
     - Setup
     - Hold
     - Way choice
     - File reads
     - File writes
   * - placement
     - +57.8
     - +0.0
     - +61.8
     - +71.9
     - +356.2
   * - clock tree
     - +32.8
     - +4.5
     - +32.8
     - +96.7
     - +260.3
   * - global route
     - +29.3
     - +1.9
     - +29.3
     - +78.0
     - +280.6
   * - routed
     - +28.0
     - +0.8
     - +28.0
     - +98.5
     - +300.0

Top, router's figures. Hold is repaired only on the extracted wires of the
routed ECO stage, as in 1.5.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Setup at SS
     - Hold at FF
   * - placement
     - +135.9
     - +2.0
   * - clock tree
     - +130.6
     - -57.4 (not yet repaired)
   * - global route
     - +110.3
     - -81.1 (not yet repaired)
   * - routed ECO stage
     - +135.7
     - +8.1

The spine's request and return stages are inside these figures: no top
path has less than 135 ps at SS, so the wider top needs no third spine
stage. Global routing left 4 overflowing edges in the bank and a few
congested cells in the top's spine channel; detailed routing finished
without a violation at both levels.

Sign-off runs
-------------

Each level went through the sign-off command whole, on the layouts and
sources of the commits named. The last pair ran on the same layouts with
the testbench that kills two more mutants; their final netlists and DEFs
are the same files as those of the pair before.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 68

   * - Level
     - Run
     - Commit
     - Verdict and failing items
   * - bank
     - 1
     - 9eb6a21
     - SIGNOFF FAIL (26 passed): ``clocks``, a port register 45.9 ps from
       the mean arrival at SS, against 44.4 ps (9 of 224 over), behind a
       BUFx4 of the tree with 144 ps of slew; ``record``, no row yet
   * - bank
     - 2 (``--record``)
     - cb1327d
     - SIGNOFF PASS (27 passed) with the tree buffers sized up; the row of
       ``runs/signoff.csv`` written
   * - top
     - 1 (``--record``)
     - cb1327d
     - SIGNOFF FAIL (28 passed): ``ir``, 1.8024% on VDD at bank 4 against
       1.8%, with the bump lattice centred on the die
   * - bank
     - 3
     - 7ab860a
     - SIGNOFF PASS (28 passed, record compared)
   * - top
     - 2
     - 7ab860a
     - SIGNOFF PASS (30 passed, levels on bank run 3, record compared),
       with the lattice centred on the banks
   * - bank
     - 4
     - ee009dc
     - SIGNOFF PASS (28 passed), 19 min 7 s; mutants 96.7% and 100% in
       control, survivors 93 and 106 now caught
   * - top
     - 3
     - ee009dc
     - SIGNOFF PASS (30 passed, levels on bank run 4), 40 min 9 s

Figures of bank run 4 and top run 3, the same as those of the pair before
but for the bank's mutants:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Top
   * - setup at SS (worst path)
     - +41.8 ps (the /24 rivals into ``update_way``)
     - +140.5 ps (the east strip's weights)
   * - hold at FF
     - +3.8 ps
     - +5.5 ps
   * - port skew at SS
     - 10.7 ps of 44.4 ps
     - 14.2 ps of 44.4 ps
   * - power at TT, workload
     - 47.89 mW (39.06 mW in the files)
     - 387.64 mW (each bank at 47.89 mW)
   * - static drop at peak
     - 0.256% VDD, 0.248% VSS of 0.6%
     - 1.661% VDD, 1.606% VSS of 1.8%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 96.7%, 100% (19 survives; 93 and 106 survived run 3)
     - 100%, 80% (92, 93, 101 and 110 survive)
   * - latency, throughput
     - 14 cycles, 1 verdict a cycle
     - 14 cycles, 1 verdict a cycle

The bank's survivors of run 3, 93 (the /16 window of way 0 not cleared)
and 106 (the /8 rotation held at 0), now have tests in the ``bist`` and ``epoch`` runs,
each shown to fail on a copy with the mutant and to pass without it.
Survivor 19 (the /8 update register's reset) differs only in the first
cycle of a bank reset, which a reset of the specified 16 edges hides at
the ports. The top's four survivors change nothing at the ports either:
92 only matters if ``hclk`` stops during a core reset, which the
specification forbids; 93 and 110 touch the BIST sequencer where its state
makes them void; 101 rotates the /8 window during a clear, which the clear
overrides.

Project checks
--------------

``make 3way-checks`` ran on the outputs of bank run 3 and top run 2. The
final runs wrote the same netlists and DEFs; their parasitics were
extracted again, and flat timing, the file clock lead and the timing
reports were run again on them with the same figures. Two checks miss and
stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Check
     - Verdict
     - Figures
   * - scan shift
     - pass
     - every chain of both levels shifts at 100 MHz
   * - four-state reset
     - pass
     - RTL and netlists of both levels (bank with ten fail bits)
   * - flat timing
     - miss
     - setup +41.8 ps at SS; hold +12.1 ps at SS, -3.8 ps at FF on
       ``desc_data[58]`` to ``u_west.input_prefix[18]`` (34.1 ps in all)
   * - SLVT share
     - pass
     - bank 0.4%, top 1.6%, 0.4% of 214,246 cells
   * - outline
     - miss
     - top 538.434 x 269.190 um, aspect 2.0002, spine 9.99 um, gaps 5.964
       to 6.012 um, strips 20.256, 20.238 and 51.840 um, 300 sources a
       rail equal to the bumps; 8 of 126 return merge registers 11.0 um
       from the spine's east end, against 10 um. Bank 52.8% (53.4% with
       the spare cells), ten files in five pairs, four chains of 1,203
       flops
   * - per-copy drop at 1.25 x peak
     - pass
     - worst 1.14% on VDD (copy 7, top 0.54% and bank 0.60%), 0.90% on
       VSS (copy 4), against 3%; estimates
   * - BIST netlist at 888.8 ps
     - pass
     - eight runs: clean, stuck-at in file 2, coupling in file 9, intra-word
       in files 1 and 9, stuck-at in files 4, 5 and 8, each reported at
       its own bit of the 82-bit status
   * - spare reach
     - pass
     - bank 21.6 um of 31.9 um (20 kinds, 30 groups), top 56.2 um of
       57.4 um (21 kinds, 35 groups)
   * - register-file clock lead
     - pass
     - 43.8 to 58.1 ps at SS, 10.3 to 26.3 ps at FF; the window of -5 to
       0 ps fails on all 40 clock pins, as its self-test expects
   * - cell accounting
     - pass
     - the table above; the self-test case fails as expected
   * - timing reports
     - written
     - every mode at SS and FF on the outputs of the final runs, excerpts
       in ``3way/timing`` (bank setup +41.8 ps at SS, hold +1.1 ps at FF
       in the reports' own constraints)

The flat miss comes from the reference of the port delays. The top alone
takes the descriptor inputs from the mean arrival of its own registers and
the banks' views (268 ps at FF); flat timing takes it from every register,
most of them inside the banks (230 ps). The west strip's registers are
clocked at 283 ps, 53 ps after the flat mean, since the top's tree reaches
the west edge of a 538 um die, about 50 um further from the middle than
on the two-way top. The closure found this reading wrong: the check had
picked its reference before reading the parasitics, and it set a late
arrival against an early one (``runs/3way_closure.rst``). The outline miss is a placement target of the
spine: the packed merge registers share the spine's rows with the tree and
repair cells of the routed top.

Drop maps of the eight copies, each flooded in turn at 1.25 times peak
power, on a scale of 0 to 1.2%:

.. image:: 3way/drop_bank7.png
   :width: 600
   :alt: Drop of the top with copy 7 flooded, the worst copy

Failed and stopped runs
-----------------------

- The first top floorplan stopped (MPL-0034): a bank height of 104.5 um
  is not a whole number of rows, so the upper row of banks ended 0.02 um
  outside the core. Both outlines are now on the placement grid.
- The first tree step stopped on 20 register-file clock pins, where it
  expected the two-way bank's 14; it now counts two pins a file.
- The first file clock check stopped on 20 clock pins for the same reason;
  it now takes the number of files.
- Bank run 1 failed on port skew and top run 1 on the drop, as above.

Sign-off excerpts
-----------------

From the logs of bank run 4 and top run 3, and the items of the top's
``ir`` check in its ``report.json``. The logs name the folder that the
``build`` link resolves to; the excerpts give the path from the root of
the checkout instead::

    PASS  slack        54 of 54 items passed, 197 s
    PASS  ir           2 of 2 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1128 s
            note: survivor 19 (all): build/3way/src/rtl/rpe_bank_direct.sv:141: reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_level8.update_valid
    SIGNOFF PASS rpe_bank_3way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  slack        60 of 60 items passed, 77 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rpe_top_3way: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    drop/VDD  1.6613 % (at most 1.8), 11.6 mV at g_bank[4].u_bank (80.25, 219.423)
    drop/VSS  1.6056 % (at most 1.8), 11.2 mV at g_bank[7].u_bank (458.202, 219.807)
