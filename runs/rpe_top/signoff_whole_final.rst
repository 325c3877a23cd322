Whole sign-off of the routed top
================================

The routed top of commit 4bbf3d5, rebuilt at 5473a02 with the counter-copy fix,
was judged by a whole run with ``--record`` at commit c6e7d60. Twenty-seven
checks passed, among them bench, gate simulation, coverage, power, the drop at
the bumps, DRC on the sampled windows and LVS.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  placement    4 of 4 items passed, 295 s
    PASS  rtl          6 of 6 items passed, 319 s
    PASS  bench        17 of 17 items passed, 324 s
    PASS  crossings    10 of 10 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 514 s
    PASS  electrical   19 of 19 items passed, 586 s
    PASS  parasitics   3 of 3 items passed, 587 s
    PASS  corners      14 of 14 items passed, 587 s
    PASS  slack        60 of 60 items passed, 588 s
    PASS  grid         7 of 7 items passed, 615 s
    PASS  power        5 of 5 items passed, 630 s
    PASS  lvs          7 of 7 items passed, 652 s
    PASS  constrained  26 of 26 items passed, 720 s
    PASS  clocks       33 of 33 items passed, 720 s
    PASS  exceptions   3 of 3 items passed, 720 s
    PASS  sdc          31 of 31 items passed, 720 s
    PASS  routing      6 of 6 items passed, 781 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  macros       7 of 7 items passed, 963 s
    PASS  ir           2 of 2 items passed, 966 s
    OPEN  mutants      1 of 2 items passed, 2361 s
    PASS  drc          3 of 3 items passed, 2396 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rpe_top (not signed off): 27 passed; failed: record; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults

Open after the run:

- Mutants: 13 of 20 caught in control logic (65%, against 70%). The survivors
  are single-copy faults in the banks (window vectors, the /16 way choice, the
  bank's reset, BIST) and the receiver's seen-low rule, which only shows with
  ``hclk`` stopped during a core reset, outside the specification.
- Levels: the bank's last whole run ended FAIL on its stale pending rows and
  its mutants.
- Record failed only on its own pending row, which the ``--record`` run made
  stale; the row is removed and the figures are in ``runs/signoff.csv``.

Figures of the run: setup +97.6 ps at SS, hold +4.4 ps at FF, skew 45.3 ps at
the top's registers, port skew 14.9 ps, clock latency 391 ps, clock slew 30.7 ps
at TT, 16,120 placed cells, power 231.8 mW with each bank counted at its own
run's power, drop 1.23% of the supply (8.6 mV) against the top's 1.6%.
