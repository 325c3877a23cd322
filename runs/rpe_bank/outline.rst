Bank outline after the /16 window vectors
=========================================

The revised bank RTL adds two 256-bit live-window vectors with their decoders and
next-state logic to the /16 table. Synthesis went from 13,010 to 16,336 cells and
from 3,155 to 3,762 registers. On the outline of the first placement (90.72 x
90.18 um) the floorplan check read 59.2% utilization, with the reserve of 2,690
hold buffers for the register-file inputs, against the 53% target.

The outline was derived again from the placed area. A square of 95.58 x 95.58 um
(1,770 sites by 354 rows) gives a core of 8,986 um2 and 53.0%. The register files
stay in one row along the south edge and the pins stay on M5 at the north edge,
spread over the wider spans.

The scan check then failed on 64 SE pins. Repair had buffered scan_en through a
CKINVDCx16, which the check did not count as a repeater. The check now traces
CKINV cells as inverters, and all 3,762 SE pins are on the scan_en tree.

============================  ===============  ===============
Figure                        90.72 x 90.18    95.58 x 95.58
============================  ===============  ===============
core area                     8,040 um2        8,986 um2
utilization with reserve      59.2%            53.0%
placed cells                  17,507           17,547
setup WNS at SS, ideal clock  +57.4 ps         +53.5 ps
============================  ===============  ===============

The top derives its outline from the bank's LEF, so its die grows with the bank.
