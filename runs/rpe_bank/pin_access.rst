Router markers at the register-file pins
========================================

The first detailed route left 59 markers, all but three at the west pin edge of
one unmirrored /24 file (``g_sram24[3]``): M4 wires into its 24 nm pins ran on
past the pins into the file's own M4 supply shapes (shorts with VDD and VSS,
end-of-line spacing to the obstruction). The router said that the pins were hemmed
in, and that the count no longer fell.

The files had stood wherever the channel widths put them, so each file's pins lay
at a different place among the M3 and M5 tracks, which repeat every 144 nm. The
floorplan now moves each file east onto a chosen place in that pattern, and gives
the channels one pitch less each. The first guess (tracks through the middle of the
pins) was far worse. Two more trials took the places from the files that had
routed cleanly.

=========================================  =================
Pin edge past a multiple of 144 nm         router markers
=========================================  =================
as placed (no rule)                        59
unmirrored 0 nm, mirrored 24 nm            1,127
unmirrored 136 nm, mirrored 24 nm          9
unmirrored 136 nm, mirrored 82 nm          0
=========================================  =================

The rule rests on these trials, not on the kit's rules. If the register files or
the tracks change, the route must be checked again.
