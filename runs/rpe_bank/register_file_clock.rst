Register-file clocks on the register tree
=========================================

The tree builder would give the seven register files a branch of their own, so
their 14 clock pins are taken off clk before the tree is built and joined to the
register tree afterwards.

The first try joined each file's two pins to the leaf net nearest to them. Two
faults showed. The nearest leaves belonged to subtrees behind clock gates
(``clknet_0__04199_`` is the net after a gate), so the files would have been
clocked only when that gate was open. And each pin is 25 fF, as much as twenty
flops: the files' clock arrived at 308 ps against 234 ps for the latest register
at the slow corner.

The stage now walks the tree from clk through buffers only, stopping at the clock
gates, and takes the leaf buffer of that ungated tree nearest to each file. The
file's pins get buffers of their own in the first row above the files, fed from
the net that feeds that leaf buffer, so that they stand at the leaves' level. One
buffer for both pins of a file left too much slew at the /8 file, whose pins are
20 um below that row: the wire's resistance against 50 fF dominates. One BUFx12f
for each pin halved it.

==================================  ============  ==========  ===========  ============
Register-file clock pins            nearest leaf  BUFx4 each  BUFx16f      BUFx12f each
                                                  file        each file    pin
==================================  ============  ==========  ===========  ============
latest arrival, slow, placed        308 ps        305 ps      228 ps       217 ps
largest slew, slow                                185 ps      68 ps        41 ps
largest slew, typical (routed)                                59.5 ps      33.6 ps
==================================  ============  ==========  ===========  ============

Arrivals in the first two columns are late arrivals from report_clock_latency; the
others are the stage report's figure, the middle of early and late arrival. The
BUFx4 slew is read on estimated wires, the others on the routed bank with its
extracted parasitics.

The files still come 15 to 20 ps after the mean of the registers, which costs hold
buffers at their 538 inputs (50 ps of hold at every corner) and gives their read
paths that much less setup slack. Both meet on the routed bank.
