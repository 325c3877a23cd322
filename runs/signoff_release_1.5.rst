Release run of 1.5: make signoff from a fresh clone
===================================================

Commit a19b030 was cloned into an empty checkout with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` was run once, whole. It made the
revision 2 sources and the grade's syntheses, with the grade's bank laid out
for the top's synthesis, laid out 1.5's bank with its spare groups and decap
and then its top with eight copies of that bank, ran the sign-off command
with ``--release`` on 1.5's bank configuration and then on its top
configuration, and then every project check and the timing reports on their
outputs. It exited 0 after 65 min 25 s, with the landing check
(``.ci/run``) beside it for its first 14 minutes.

The final DEFs equal those of the earlier builds of 1.5: ``6a12e68106df2a4a``
for the bank and ``03d05308ec7ce7fe`` for the top. The accounting check
built 1.4 in the same fresh clone, and its DEFs came out unchanged:
``b49a36df79d5e1e0`` for the bank and ``6b4d1eea4dee7095`` for the top.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpe_bank_1250mhz_recovery: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_top_1250mhz_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``"release": true``, and ``signoff/pending`` was empty. The
``record`` check compared each level's main figures with ``runs/signoff.csv``
(18 and 19 items, all within 2%), the ``goals`` check held the power to the
plan's 38.11 mW and 309.9 mW, and the ``levels`` check found 1.5's bank run
passing on the same GDS and RTL.

.. list-table:: Main figures, 1.5 (1.4 in parentheses)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - core clock
     - 800 ps (800)
     - 800 ps (800)
   * - setup slack at SS, every mode
     - +27.2 ps (+28.1)
     - +89.8 ps (+7.4)
   * - hold slack at FF, every mode
     - +4.1 ps (+6.9)
     - +5.6 ps (+8.8)
   * - clock skew at the registers
     - 34.7 ps (45.4)
     - 44.9 ps (43.1)
   * - power at TT, workload activity
     - 38.01 mW (38.20), goal 38.11 mW
     - 309.02 mW (311.11), goal 309.9 mW
   * - static drop, sign-off's own sources
     - 0.25% (0.26%), limit 0.6%
     - 1.65% (1.66%), limit 1.8%
   * - lines and branches covered
     - 100% and 100%
     - 99.7% and 95.9%
   * - mutants, all and control
     - 90% and 95% (the same)
     - 96.7% and 85% (the same)
   * - placed cells, with spares, ties and decap
     - 19,957 (21,112)
     - 11,029 (17,406)
   * - die area
     - 9,135.5 um2
     - 97,069.9 um2
   * - router violations
     - 0
     - 0

Project checks
--------------

Every project check passed on 1.5's sign-off outputs (``make
recovery-checks`` and ``make recovery-timing-reports``):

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
     - setup +27.2 ps and hold +4.1 ps, both inside bank 0
   * - SLVT share
     - bank 2.8%, top 0.5%, 2.7% in all, against 32%
   * - outline and utilization
     - the top's outline, strips, gaps, pins, chains and bump points as in
       1.4; the bank's function cells fill 52.9% of its core, within 52% to
       54%
   * - per-copy drop at 1.25 x peak
     - 1.60% on VDD with copy 4 flooded (top 0.94%, bank 0.66%), 1.34% on
       VSS with copy 7, against 3% (estimates)
   * - memory BIST on the netlists, ``clk`` at 800 ps
     - every run passes
   * - spare reach
     - bank 15.4 um of 16.9 um, top 43.0 um of 50.2 um
   * - register-file clock lead
     - 24.8 to 62.7 ps at SS and 11.5 to 33.5 ps at FF, inside 20 to 85 ps
       and 10 to 45 ps, in every mode; a window that no lead meets fails
   * - cells by stage and purpose
     - hold cells 984 in the bank (at most 1,232) and 409 at the top (at
       most 837); a DEF whose component count disagrees fails
   * - timing reports
     - both levels in every mode at SS and FF (``recovery/timing/``)

Time
----

The run took 65 min 25 s of wall time and 338 min of user time (5.6 CPU
hours, 5.2 cores on average), with the landing check beside it for its first
14 minutes. The sign-off of the bank took about 16 minutes and that of the
top about 31.
