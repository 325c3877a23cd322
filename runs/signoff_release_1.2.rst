Release run of 1.2: make signoff from a fresh clone
===================================================

Commit 1486012 was cloned into an empty checkout with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` was run once, whole. It built
both levels of release 1.0 from RTL to GDS, applied the functional ECO of
1.1 to the routed bank, added the spare groups and decap of 1.2 to the bank
and then to the top, ran the sign-off command with ``--release`` on the 1.2
configuration of the bank and then on that of the top, and then every
project check, the spare reach and the timing reports on their outputs. It
exited 0.

The final DEF files equal those of the earlier builds: ``a673b9bea8faa1ab``
for the 1.0 bank, ``9e151bab42e67fb5`` for the 1.1 bank,
``cc4c0dfd73399853`` for the 1.0 and 1.1 top, and ``ca12cc7c7b98e86e`` and
``d5c21a634e56cee5`` for the 1.2 bank and top.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpe_bank_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

Both reports give ``"release": true``, and ``signoff/pending`` was empty. The
``record`` check compared each level's main figures with ``runs/signoff.csv``
(18 and 19 items, all within 2%). The ``levels`` check found the 1.2 bank's
run passing on the same GDS and RTL. The ``frozen`` checks found no change
of ports, pins, pin order, outline, placement, clock tree or logic beyond
the excepted spare groups, and the goals held the added cells
at exactly 440 and 506 and the rerouted nets at 212 and 194, within 240 and
264 (``runs/spare.rst``).

.. list-table:: Main figures, 1.2 (1.1 in parentheses)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - setup slack at SS, every mode
     - +39.3 ps (+39.4)
     - +97.6 ps (+97.6)
   * - hold slack at FF, every mode
     - +6.0 ps (+6.0)
     - +4.5 ps (+4.4)
   * - slack items
     - 54 of 54
     - 60 of 60
   * - clock skew at the registers
     - 45.9 ps (45.8)
     - 45.3 ps (45.3)
   * - power at TT, workload activity
     - 34.28 mW (34.28)
     - 279.28 mW (279.27)
   * - static drop, sign-off's own sources
     - 0.26% (0.26%), limit 0.8%
     - 1.49% (1.49%), limit 1.6%
   * - cells added, removed, moved, resized
     - 440, 0, 0, 0
     - 506, 0, 0, 0
   * - nets routed again
     - 212
     - 194
   * - mutants, all and control
     - 90% and 95% (the same)
     - 96.7% and 85% (the same)
   * - die area
     - 9,135.5 um2
     - 97,070 um2

Project checks
--------------

Every check of ``make spare-checks`` passed on the sign-off runs' final
netlists, parasitics and layouts, with the sources of 1.1: the scan shift
through every chain of both levels (the spare scan flops off the chains),
the four-state reset of both levels as RTL and as netlists, flat timing in
every mode at SS and FF (setup +39.3 ps, hold +6.0 ps, paths across bank
edges +130.0 ps and +36.3 ps), the SLVT share (0.8% of the engine), the
outline, chains and supply sources of the top and the bank's floorplan
targets (utilization 53.4% by the function cells, 54.0% with the spares),
the per-copy drop at 1.25 x peak (1.45% on VDD with copy 4 flooded, 1.25% on
VSS with copy 7, estimates, as in 1.1), the memory BIST through the TAP on
the netlists with its planted faults each found at their own bank and
macro, and the spare reach (20.8 um in the bank against 29.4 um, 51.9 um at
the top against 64.1 um, and a copy of the bank with group 0 alone failing
as it must). ``make spare-timing-reports`` passed in every mode at SS and FF
(``runs/timing.rst``).

Run time
--------

The run took 62 min 31 s of wall time on 15 cores. It used 5.7 h of user and
0.15 h of system time, so 5.6 cores on average, and at most 8.9 GB of memory.
For its first 18 minutes the landing check (``.ci/run``, 17 min 29 s, passed)
ran beside it on the same machine. The one-minute load average was 11.7 on
average while both ran, 5.9 afterwards and 7.6 over the whole run (sampled
once a minute). The release run of 1.1 took 75 min 28 s beside the same
landing check.
