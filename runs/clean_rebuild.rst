Rebuild from an empty build folder
==================================

At commit 75ee5cf a fresh clone ran ``make all handoff`` on an empty build
folder in 4 minutes 12 seconds (8 threads for the bank, 4 for the top). The
final DEF of each level is byte for byte the one that the whole sign-off runs
judged::

    a673b9bea8faa1ab...  build/rpe_bank/final.def (clean clone and run folder)
    cc4c0dfd73399853...  build/rpe_top/final.def  (clean clone and run folder)

The hand-off folder held the bank's GDS, netlist, SPEF, LEF, three Liberty views
and constraints, and the top's GDS, DEF, netlist, SPEF at three corners,
constraints and scan chain order. The sign-off command itself was not run in
the clean clone: its whole runs take about 15 minutes for the bank and 40 for
the top, and they were run on the working build folder.

The landing check, ``make ci`` through ``.ci/run`` in another fresh clone at
commit c6e7d60, ended with ``ci: 4 passed, 0 failed`` in about 23 minutes.
