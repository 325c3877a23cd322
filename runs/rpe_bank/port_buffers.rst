Buffers at the inputs that meet logic
=====================================

The first sign-off of the routed bank (timing, layout, decks and logic checks,
with the function checks left out) passed every layout, deck and timing item but
one electrical item:

::

    OPEN  electrical   18 of 19 items passed, 209 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: bist_start, req_valid

Both inputs reach a register through one AND gate (the synchronous reset folded
into the data), so the port drove a logic gate directly. The placement stage now
looks at the loads of every input but clk and puts a BUFx2 at the pin of each input
that meets a gate and not only registers and buffers. The two buffers add about
10 ps to paths that start at the spine edge with 60% of the cycle outside.

================================  ==============  ==============
Figure                            before          after
================================  ==============  ==============
ports meeting logic directly      2               0
setup WNS at SS (sign-off)        +47.7 ps        see the whole run
hold WNS (sign-off)               +4.4 ps         see the whole run
================================  ==============  ==============

The function checks (bench, gatesim, coverage, mutants) and the workload behind
power and IR were not part of this run.
