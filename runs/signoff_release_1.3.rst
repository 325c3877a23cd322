Release run of 1.3: make signoff from a fresh clone
===================================================

Commit 36ab610 was cloned into an empty checkout with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--release`` was run once, whole. It built
both levels of release 1.0 from RTL to GDS, applied the functional ECO of
1.1 to the routed bank, added the spare groups and decap of 1.2 to both
levels, made revision 2 by metal on the bank and then on the top, ran the
sign-off command with ``--release`` on the 1.3 configuration of the bank
and then on that of the top, and then every project check, the reach of the
spares left, the mask lists and the timing reports on their outputs. It
exited 0.

A first start at commit c483c4e stopped within two minutes: the synthesis
of revision 2's top named the bank's slow Liberty view, which has no rule of
its own in an empty build folder. It now waits for the view by its LEF
(commit 36ab610), and the run was started again from an empty folder.

The final DEF files equal those of the earlier builds: ``a673b9bea8faa1ab``
for the 1.0 bank, ``9e151bab42e67fb5`` for the 1.1 bank,
``cc4c0dfd73399853`` for the 1.0 and 1.1 top, ``ca12cc7c7b98e86e`` and
``d5c21a634e56cee5`` for the 1.2 bank and top, and ``c1f518c0d276dcd3`` and
``20485b75f39d93e4`` for the 1.3 bank and top.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS rpe_bank_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rpe_top_rev2: 31 passed; not applicable: antenna, rebuilt, faults

Both reports give ``"release": true``, and ``signoff/pending`` was empty. The
``record`` check compared each level's main figures with ``runs/signoff.csv``
(18 and 19 items, all within 2%). The ``levels`` check found the 1.3 bank's
run passing on the same GDS and RTL. The ``frozen`` checks found no change
of ports, pins, pin order, outline, base layers, placement or clock tree,
no change of logic beyond the 40 and 4 excepted endpoints, and at the top
no change on V6 to M9. The goals held cells added, removed, moved and
resized at 0 and the rerouted nets at 11 and 14 (``runs/rev2.rst``).

.. list-table:: Main figures, 1.3 (1.2 in parentheses)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rpe_bank``
     - ``rpe_top``
   * - setup slack at SS, every mode
     - +39.4 ps (+39.3)
     - +97.6 ps (+97.6)
   * - hold slack at FF, every mode
     - +6.0 ps (+6.0)
     - +4.5 ps (+4.5)
   * - slack items
     - 54 of 54
     - 60 of 60
   * - clock skew at the registers
     - 45.9 ps (45.9)
     - 45.2 ps (45.3)
   * - power at TT, workload activity
     - 34.32 mW (34.28)
     - 279.56 mW (279.28)
   * - static drop, sign-off's own sources
     - 0.26% (0.26%), limit 0.8%
     - 1.49% (1.49%), limit 1.6%
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 11
     - 14
   * - lines and branches covered
     - 100% and 100%
     - 99.7% and 95.9%
   * - mutants, all and control
     - 90% and 95% (the same)
     - 96.7% and 85% (the same)
   * - die area
     - 9,135.5 um2
     - 97,070 um2

The workload's power is 0.04 mW higher in the bank and 0.28 mW at the top,
with the same workload on the changed function. Where the difference comes
from was not analysed.

Project checks
--------------

Every check of ``make rev2-checks`` passed on the sign-off runs' final
netlists, parasitics and layouts, with the sources of revision 2: the scan
shift through every chain of both levels (the three unread /8 severity
registers in chain 2, the spare flops off the chains), the four-state reset
of both levels as RTL and as netlists (the top's reading ``IDCODE``
0x25250001), flat timing in every mode at SS and FF (setup +39.4 ps, hold
+6.0 ps, paths across bank edges +130.0 ps and +36.3 ps), the SLVT share
(0.8% of the engine), the outline, chains and supply sources of the top and
the bank's floorplan targets (53.4% by the function cells), the per-copy
drop at 1.25 x peak (1.45% on VDD with copy 4 flooded, 1.25% on VSS with
copy 7, estimates, as in 1.2), the memory BIST through the TAP on the
netlists with its planted faults each found at their own bank and macro, the
reach of the spares left (20.8 um in the bank, 51.9 um at the top but for
the holes of the taken OR2 and AND2 at 66.6 and 67.9 um, and a copy of the
bank with group 0 alone failing as it must), and the mask lists (V1, M2 to
M6 and V2 to V5 at both levels, and a copy of the 1.2 bank with one cell
moved failing as it must). ``make rev2-timing-reports`` passed in every
mode at SS and FF (``runs/timing.rst``).

Run time
--------

The run took 61 min 49 s of wall time on 15 cores. It used 5.6 h of user and
0.15 h of system time, so 5.6 cores on average. For its first 35 minutes
the landing check ran beside it twice (``.ci/run`` at commits c483c4e and
3f5963c, 15 min 47 s and 16 min 38 s, both passed), with the project's
checks and the hand-off views of 1.3 built in the working checkout. The
one-minute load average was 10.5 on average while they ran, 5.4 afterwards
and 8.3 over the whole run, and the machine's used memory was at most
19.1 GB, all runs together (both sampled once a minute). The release run of
1.2 took 62 min 31 s beside one landing check.
