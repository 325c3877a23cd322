Whole sign-off of the routed top
================================

The first whole run on the routed top, with the bank's routed views, its
routed GDS in every copy and the lockup latches, the rebuilt merge and the
shift-mode constraints of the partial runs in place:

::

    SIGNOFF FAIL rpe_top (not signed off): 21 passed; failed: bench, coverage, mutants, goals, record;
        open: gatesim, power, ir, levels; not applicable: frozen, antenna, rebuilt, faults
    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 207 of the die's 1035 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
            note: traced to their pins, and not checked inside: rpe_bank

Every check of the layout, the timing and the netlist passed. What failed
comes from the testbench, which fails on the RTL in all ten runs with the same
message as on the netlists ("engine_ready did not rise within 4000 cycles
(after the first core reset)"), so bench, coverage, mutants, goals, gatesim,
power and IR have nothing to judge. Equivalence and the RTL check prove the
final netlist equal to the synthesized one and to the RTL with scan_en low.
The levels check finds no whole run of the bank on its present GDS, and the
record check asks for a row in the run table. These stand in signoff/pending.

=============================  ================
Figure (sign-off)              value
=============================  ================
setup WNS, func SS             +129.4 ps
hold WNS, func FF              +8.8 ps
setup WNS, shift SS            +2284.6 ps
clock skew (top registers)     43.4 ps
port skew                      12.7 ps
clock latency                  383 ps
clock slew (TT)                31.5 ps
placed cells (no fill, taps)   15,280
cell area                      2,035.5 um2
utilisation (with banks)       77.5%
wire length                    200,235 um
router violations              0
DRC violations (not stock)     0
=============================  ================

DRC was sampled on a fifth of the die, as the command does at this size. The
static drop was not measured by sign-off; the flow's estimate at the planned
peak is in ``ir_mesh.rst``.

A later build of the bank (new views and GDS, same outline and pins) was
taken up by rebuilding the top from its floorplan. The flow's own reports,
one corner a session on extracted wires, then read:

========================  ==========  ==========  ==========
Figure                    SS          TT          FF
========================  ==========  ==========  ==========
setup WNS                 +112.1 ps   +205.9 ps   +255.3 ps
hold WNS                  +26.5 ps    +14.8 ps    +8.0 ps
clk skew (top registers)  41.4 ps     32.3 ps     27.4 ps
port registers vs mean    3.9 ps      5.5 ps      6.9 ps
clock-pin slew            45.3 ps     32.6 ps     26.7 ps
========================  ==========  ==========  ==========

A partial sign-off of that build could not start: the command refuses to run
while both tb/pending and signoff/pending exist.
