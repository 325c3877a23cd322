Sign-off pass of the bank
=========================

After the directed tests were extended to every bank copy and every group of the
window vectors, a whole run of ``signoff/rpe_bank.toml`` was made in a fresh
clone of commit ab5d5d0, on the bank rebuilt there by ``make bank bank-views``
from committed files. It ended SIGNOFF PASS with every check passed or not
applicable, the record check included (18 figures within 2% of
``runs/signoff.csv``).

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 72 s
    PASS  slack        54 of 54 items passed, 73 s
    PASS  corners      14 of 14 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 88 s
    PASS  crossings    4 of 4 items passed, 96 s
    PASS  macros       11 of 11 items passed, 193 s
    PASS  exceptions   3 of 3 items passed, 292 s
    PASS  clocks       15 of 15 items passed, 292 s
    PASS  constrained  26 of 26 items passed, 292 s
    PASS  sdc          29 of 29 items passed, 292 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  bench        15 of 15 items passed, 405 s
    PASS  coverage     3 of 3 items passed, 428 s
    PASS  drc          3 of 3 items passed, 429 s
    PASS  rtl          7 of 7 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 646 s
    PASS  power        3 of 3 items passed, 661 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  ir           2 of 2 items passed, 695 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rpe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Before and after the wider tests:

==========================  ======================  ======================
Figure                      5473a02 (whole run)     ab5d5d0 (whole run)
==========================  ======================  ======================
mutants, all modules        24 of 30 (80%)          90% (bar 85%)         
mutants, control logic      passed                  90% (bar 70%)         
power of the flooded copy   28.4 mW (copy 0, idle)  34.2 mW (copy 3)
drop                        0.22%                   0.23% (limit 0.8%)
setup, hold                 +39.7 ps, +5.4 ps       +39.7 ps, +5.4 ps
==========================  ======================  ======================

Three mutants still survive inside the passing share: the /8 update register's
reset, one previous-vector bit of one /24 group, and the rotation branch of
another /24 group.
