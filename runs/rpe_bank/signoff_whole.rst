Whole sign-off of the routed bank with the passing testbench
============================================================

The bank's routed layout of commit d06ab87 was judged by a whole run at commit
5473a02, the first with a testbench that passes. Every layout, deck, timing and
logic check passed, and so did the bench through the top, the gate simulations
of both netlists, coverage, power and the drop on the workload's power. The run
still ends FAIL, for two reasons that are not in the layout:

- ``signoff/pending`` still held the rows written while the bench failed
  (bench, coverage, gatesim, power, ir). Nothing failed under them, and the
  command fails a row that covers nothing. They were removed.
- Mutants: 24 of 30 caught over all modules (80%, against 85%). The survivors
  sit in the live-window vectors of single groups, the /8 update register's
  reset and the BIST direction, which the directed tests reach in one bank only.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  corners      14 of 14 items passed, 123 s
    PASS  slack        54 of 54 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 129 s
    PASS  crossings    4 of 4 items passed, 131 s
    PASS  macros       11 of 11 items passed, 359 s
    PASS  routing      6 of 6 items passed, 366 s
    FAIL  bench        15 of 16 items passed, 514 s
    PASS  exceptions   3 of 3 items passed, 602 s
    PASS  constrained  26 of 26 items passed, 602 s
    PASS  clocks       15 of 15 items passed, 602 s
    PASS  sdc          29 of 29 items passed, 602 s
    FAIL  coverage     3 of 4 items passed, 616 s
    PASS  drc          3 of 3 items passed, 641 s
    FAIL  gatesim      24 of 25 items passed, 646 s
    PASS  rtl          7 of 7 items passed, 687 s
    OPEN  mutants      1 of 2 items passed, 726 s
    FAIL  power        3 of 4 items passed, 804 s
    FAIL  ir           2 of 3 items passed, 847 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rpe_bank (not signed off): 21 passed; failed: bench, coverage, gatesim, power, ir; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the run: setup +39.7 ps at SS, hold +5.4 ps at FF, skew 44.4 ps,
port registers within 19.0 ps of the mean arrival, clock slew 28.4 ps at TT,
power 28.4 mW (26.4 mW of it the register files' stated power), drop 0.22% of
the supply (1.5 mV) against the bank's 0.8%. The power was taken on bank copy 0,
which the flood does not reach; the bank's configuration now names copy 3, the
flooded one, for the next run.
