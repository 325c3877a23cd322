M7 straps over the banks
========================

The drop estimate on the first routed top, with the plan's peak of 3.8 W/mm2
and the bumps as the only sources, put the top's share over its 1.6%:

::

    VDD: g_bank[4].u_bank   1.60% ok         0.51%        2.63% ok
    VSS: g_bank[7].u_bank   1.68% OVER       0.49%        2.71% ok

The worst points are at the supply pins of the upper corner banks, between
bumps of the same net 50 um apart. The bank's current enters the top's grid
through the vias from its M6 straps to the M7 straps, which stood 5 um apart.
Halving the M7 pitch to 2.5 um doubles those vias and the straps that carry
the current to M8. M7 then keeps 56% of its tracks, and signals use under 2%
of the layer.

======================================  ===============  ================
Figure                                  M7 at 5 um       M7 at 2.5 um
======================================  ===============  ================
top share, worst copy, VSS              1.68% (bank 7)   1.43% (bank 7)
top share, worst copy, VDD              1.61% (bank 4)   1.39% (bank 4)
total at 1.25 x peak, worst copy        2.71%            2.40%
overflow after global route             14 tracks        4 tracks
======================================  ===============  ================

The bank's own share (0.51% and 0.49%) is the estimate of its placed layout.
Sign-off's ir check needs the workload's power, which the testbench does not
give yet (see the whole run), so these are estimates. ``instance_drop.rst``
replaces them with the workload's measured power, and its maps replace the
ones of this run.
