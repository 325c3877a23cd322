Sign-off of the routed bank
===========================

The routed bank was judged three times: once by the layout, deck, logic and timing
checks alone, then by a whole run, and again by the layout, deck, logic and timing
checks with ``--record`` after the last changes to the clock tree and the RTL.

The partial run found one fault of the flow, two inputs that met logic with no
buffer (``port_buffers.rst``). With that mended, every layout, deck, logic and
timing check passed in the whole run. What failed there all goes back to the
testbench, which did not yet pass at that run's commit:

::

    FAIL  bench        0 of 10 items passed, 398 s
            fail run/test=workload: BENCH FAIL, after: [3571.980 ns] ERROR engine_ready did not rise within 4000 cycles (after the first core reset)
    FAIL  gatesim      0 of 20 items passed, 1381 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [0.444 ns] ERROR verdict {class 3, worst 689, tag 257532} with no descriptor due at edge 1
    ERROR power        0 of 1 items passed, 1074 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL ...

The bench fails on the RTL itself, four runs on a null pointer in the testbench
and six with the engine never ready after reset, so coverage and mutants could not
start, and power and IR have no workload. The gate-level runs stop at 0.444 ns,
before reset has acted, on an output that the testbench judges from a random start.
These six checks stand in signoff/pending with that cause, and the flow's own
estimate of power and drop. The last failure, ``record``, asked for a run with
``--record``, which the third run made.

==============================  ===================  ===================
Figure (sign-off)               partial run          run with --record
==============================  ===================  ===================
setup slack, SS                 +47.7 ps             +39.7 ps
hold slack, FF                  +4.4 ps              +5.4 ps
port registers off the mean     (not read)           19.0 ps (limit 44.4)
clock slew at TT                (not read)           28.4 ps (limit 60)
clock skew at the registers     (not read)           44.4 ps
mean clock arrival SS, TT, FF   (not read)           204, 147, 115 ps
router violations, DRC          0, 0                 0, 0
placed cells                    20,165               19,537
wire length                     145,100 um           141,535 um
==============================  ===================  ===================

Between the two, the RTL changed once more (16,329 to 16,129 synthesized cells),
each register-file clock pin got its own buffer, and the skew bound of the tree
went from 25 to 15 ps.

Sign-off's utilisation figure (85.5%) takes the core as the rows' box above the
register files (95.36 x 58.59 um) and adds the files to it. The floorplan's 53% is
held against the whole core of 8,986 um2 by the project's own check.

A second whole run on the bank as handed on did not start:

::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The whole-run verdict of this layout therefore still stands open. The partial run
with ``--record`` covers every check but lock, design and the function checks.
