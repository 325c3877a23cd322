Release run of 1.4: make signoff from a fresh clone
===================================================

Commit 7028cbc was cloned into an empty checkout with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` was run once, whole. It made the
revision 2 sources, synthesized and laid out the 1.25 GHz grade's bank with
its spare groups and decap, then the top with eight copies of that bank and
its own spares and decap, ran the sign-off command with ``--release`` on the
grade's bank configuration and then on its top configuration, and then every
project check and the timing reports on their outputs. It exited 0 after
61 min 48 s, with the landing check (``.ci/run``) beside it for its first 18
minutes.

The final DEFs equal those of the earlier builds of the grade:
``b49a36df79d5e1e0`` for the bank and ``6b4d1eea4dee7095`` for the top. A
second fresh clone, at commit 7d9aab4 with the same scripts, rebuilt the 1.3
layouts with ``make rev2-bank rev2-top`` from an empty build folder in 2
min 39 s and gave the 1.3 DEFs unchanged (bank ``c1f518c0``, top
``20485b75``), as did a clone of 561fe6b, the first commit that read the
core period from ``RPE_CORE_PERIOD``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpe_bank_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_top_1250mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``"release": true``, and ``signoff/pending`` was empty. The
``record`` check compared each level's main figures with ``runs/signoff.csv``
(18 and 19 items, all within 2%). The ``levels`` check found the grade's
bank run passing on the same GDS and RTL.

.. list-table:: Main figures, the grade (1.3 in parentheses)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - core clock
     - 800 ps (888.8)
     - 800 ps (888.8)
   * - setup slack at SS, every mode
     - +28.1 ps (+39.4)
     - +7.4 ps (+97.6)
   * - hold slack at FF, every mode
     - +6.9 ps (+6.0)
     - +8.8 ps (+4.5)
   * - clock skew at the registers
     - 45.4 ps (45.9)
     - 43.1 ps (45.2)
   * - power at TT, workload activity
     - 38.20 mW (34.32)
     - 311.11 mW (279.56)
   * - static drop, sign-off's own sources
     - 0.26% (0.26%), limit 0.6%
     - 1.66% (1.49%), limit 1.8%
   * - lines and branches covered
     - 100% and 100%
     - 99.7% and 95.9%
   * - mutants, all and control
     - 90% and 95% (the same)
     - 96.7% and 85% (the same)
   * - placed cells, with spares, ties and decap
     - 21,112
     - 17,406
   * - die area
     - 9,135.5 um2
     - 97,069.9 um2
   * - router violations
     - 0
     - 0

Project checks
--------------

Every project check passed on the grade's sign-off outputs
(``make grade-checks`` and ``make grade-timing-reports``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - every chain of both levels shifts at 100 MHz
   * - four-state reset
     - no control output unknown after reset, on RTL and both netlists
   * - flat timing, every mode at SS and FF
     - setup +26.1 ps (``desc_data[24]`` to ``u_west.input_severity[5]``),
       hold +6.9 ps inside bank 2
   * - SLVT share
     - bank 2.5%, top 3.9%, 2.6% in all, against 32%
   * - outline
     - the top's outline, strips, gaps, pins, chains and bump points as in
       1.3; the bank's function cells fill 54.2% of its core, reported
       against 53%
   * - per-copy drop at 1.25 x peak
     - 1.61% on VDD with copy 4 flooded (top 0.95%, bank 0.66%), 1.34% on
       VSS with copy 7, against 3% (estimates)
   * - memory BIST on the netlists, ``clk`` at 800 ps
     - clean, stuck-at, inter-word and both intra-word faults found at their
       bank and macro; the run bit to done took 168 ``tck``, 4,200 ``clk``
   * - spare reach
     - bank 18.7 um of 19.4 um, top 25.7 um of 26.3 um; the bank with group
       0 alone fails
   * - timing reports
     - both levels in every mode at SS and FF (``runs/grade/timing/``)
   * - clock-path slew
     - not run: the constraints set no clock-path slew limit, and the
       sign-off ``clocks`` check held the clock pins' slew at typical to
       60 ps

Time
----

The run took 61 min 48 s of wall time and 348 min of user time (5.8 CPU
hours, 5.6 cores on average): 1 minute to build the bank with its spares,
16.5 for its sign-off, 1.2 to build the top, 30.5 for the top's sign-off,
6.7 for the checks and 6 for the timing reports.
