Return merge across the spine
=============================

The first global route of the routed top, after the clock trees, ended with
congestion on every horizontal layer:

::

    M2    657761   139854   21.26%   5 / 0 / 19875
    M4    620365   155576   25.08%   4 / 0 / 16134
    M6    349373    90894   26.02%   4 / 0 / 17770
    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 183% near (223.4, 112.9) um.
    [ERROR GRT-0116] Global routing finished with congestion.

Over the banks the abstract blocks M1 to M6, so every east-west wire of the
top must pass through the 10 um spine or the south strip. Counting the nets
that cross a vertical line in the middle of the second column of banks, back
through buffers to their sources, gave 620 nets, 400 of them bank scores
(``rsp_score24``, ``rsp_score16``, ``rsp_score8``). Synthesis builds each bit of
the return merge as an OR5 and an OR4 that know nothing of where the banks
stand, so the scores of up to four banks run side by side along the spine.

The placement stage now rebuilds the OR of each of the 120 score bits as a
chain that runs east with the spine: the two banks of a column are joined
first, and each column's pair joins the chain as it passes. At any point of
the spine one merged score (126 wires with valid and drop) travels east. The
rebuild accepts only cones of OR gates and buffers fed by the eight banks
alone, and the equivalence check proves the final netlist equal to the
synthesized one and to the RTL.

===============================  ==================  ===============
Figure                           balanced OR trees   chained ORs
===============================  ==================  ===============
overflow after global route      55,380 tracks       14 tracks
detailed route violations        not routed          0
setup WNS at global route (SS)   not reached         +79.9 ps
hold WNS at global route (FF)    not reached         +8.9 ps
===============================  ==================  ===============

The figures are from the bank's placed views; the routed views came later and
changed neither the congestion nor the result.
