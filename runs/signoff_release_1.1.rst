Release run of 1.1: make signoff from a fresh clone
===================================================

Commit 2289360 was cloned into an empty checkout with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` was run once, whole. It built
both levels of release 1.0 from RTL to GDS, applied the ECO to the routed
bank, read the top back with the ECO bank, ran the sign-off command with
``--release`` on the ECO's configuration of the bank and then on that of the
top, and then every project check and the timing reports on their outputs.
It exited 0.

The final DEF files equal those of the earlier builds: ``a673b9bea8faa1ab``
for the 1.0 bank, ``9e151bab42e67fb5`` for the ECO bank and
``cc4c0dfd73399853`` for the top, whose ECO database writes the same DEF as
release 1.0. The top's final netlist is that of 1.0 (``a722cdb5026189a3``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpe_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both reports give ``"release": true``, and ``signoff/pending`` was empty. The
``record`` check compared each level's main figures with ``runs/signoff.csv``
(18 and 19 items, all within 2%). The ``levels`` check found the ECO bank's
run passing on the same GDS and RTL. The ``frozen`` checks found no released
cell moved or resized at the bank, with the 618 swept cells and 5 new flops
listed, and no change at all at the top (``runs/rpe_bank/eco.rst``).

.. list-table:: Main figures, 1.1 (1.0 in parentheses)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - setup slack at SS, every mode
     - +39.4 ps (+39.7)
     - +97.6 ps (+97.6)
   * - hold slack at FF, every mode
     - +6.0 ps (+5.4)
     - +4.4 ps (+4.4)
   * - slack items
     - 54 of 54
     - 60 of 60
   * - clock skew at the registers
     - 45.8 ps (44.4)
     - 45.3 ps (45.3)
   * - power at TT, workload activity
     - 34.28 mW (34.25)
     - 279.27 mW (278.98)
   * - static drop, sign-off's own sources
     - 0.26% (0.23%), limit 0.8%
     - 1.49% (1.49%), limit 1.6%
   * - cells added, removed, moved, resized
     - 958, 618, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 2,327
     - 0
   * - mutants, all and control
     - 90% and 95% (90% and 90%)
     - 96.7% and 85% (96.7% and 85%)
   * - die area
     - 9,135.5 um2
     - 97,070 um2

Project checks
--------------

Every check of ``make eco-checks`` passed on the sign-off runs' final
netlists, parasitics and layouts, with the patched testbench and models:
the scan shift through every chain of both levels, the four-state reset of
both levels as RTL and as netlists, flat timing in every mode at SS and FF
(setup +39.4 ps, hold +6.0 ps, paths across bank edges +130.0 ps and
+36.3 ps), the SLVT share (0.8% of the engine), the outline, chains and
supply sources of the top and the bank's floorplan targets (utilization
53.4%), the per-copy drop at 1.25 x peak (1.45% on VDD with copy 4 flooded,
1.25% on VSS with copy 7, estimates) and the memory BIST through the TAP on
the netlists, in which the stuck-at, inter-word and intra-word coupling
faults were each found at their own bank and macro and nothing else failed.
``make eco-timing-reports`` passed in every mode at SS and FF
(``runs/timing.rst``). Each figure equals that of the earlier runs on the
same layouts in ``runs/rpe_bank/eco.rst``.

Run time
--------

The run took 75 min 28 s of wall time on 15 cores. It used 6.9 h of user and
0.2 h of system time, so 5.6 cores on average, and at most 11 GB of memory.
For its first 19 minutes the landing check (``.ci/run``) ran beside it on the
same machine. The one-minute load average was 13.8 on average while both
ran, 5.7 afterwards and 7.8 over the whole run (sampled once a minute). The
wall time follows the load, while the CPU time is that of the work itself.
The release run of 1.0 took 58 min on the same kind of machine with nothing
beside it, and it had no ECO stages and no ECO checks.
