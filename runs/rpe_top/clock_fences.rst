Fences and the clock trees
==========================

The first clock tree stage built the trees on the placed top with the strips'
fences still in place:

::

    [INFO CTS-0901]  Latency 447.6 - 675.1 ps, skew 227.5 ps, largest slew at a register 727.6 ps, wire 7165 um
    [INFO CTS-0901]  Latency 308.2 - 457.5 ps, skew 149.3 ps, largest slew at a register 252.3 ps, wire 5536 um
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2927 buffers

Cells outside a fence's group are kept out of the fence, and the tree's
buffers join no group, so the buffers of the south, west and east strips stood
in the spine, up to 100 um from their sinks. The fences serve global placement
alone: the tree stage now removes them before the trees are built, and the
cells stay where placement put them.

A second effect came from the bank's placed views, whose clk pin carries the
load of every flop in the bank (634 fF), since the bank had no tree yet. That
pin took 726 ps of slew, and the top's tree was balanced against it. With the
bank's routed views (a clk pin of 5 fF and 210 ps of insertion delay at SS)
both went away.

===================================  ==============  ==============  ===============
Figure                               fenced          fences removed  routed views
===================================  ==============  ==============  ===============
clk skew (tree builder's estimate)   227.5 ps        50.9 ps         see below
hclk skew                            149.3 ps        2.5 ps          3.9 ps (SS)
hold buffers at the tree stage       2,927           495             see below
worst hold after repair (FF)         -170.4 ps       +6.3 ps         +8.3 ps
===================================  ==============  ==============  ===============

On the final layout, one corner a session with extracted wires, the top's clk
registers arrive within 36.2 ps at SS (27.0 ps at TT, 24.6 ps at FF), the
registers on port paths lie within 6.1 ps of the mean, and the banks' flops
arrive 24 to 30 ps after the mean at SS. The worst clock-pin slew is 50.6 ps at
SS and 43 ps at TT, against 60 ps at TT.
