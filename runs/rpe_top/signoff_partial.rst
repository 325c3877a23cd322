First sign-off checks of the routed top
=======================================

While the bank's routing was still under way, the routed top was judged by
parts (timing and layout, then equivalence, structure, RTL and crossings),
each with its own output folder. Timing, placement, routing, grid, macros,
clocks, electrical, corners and parasitics passed at once. Four groups of
faults remained.

Shift mode::

    fail output_setup/shift/SS: -0.21033 ns (at least 0), u_ctrl.u_tap.tdo$_DFF_NP0_/QN to tdo
    fail hold/shift/SS: -0.22851 ns (at least 0), u_ctrl.u_config_sender.transfer_set[103]$_DFF_P_/QN
         to u_ctrl.u_config_receiver.cfg_thresholds[39]$_DFF_P_/D; 141 of 5230 endpoints miss

The TAP's port delays were a fixed 5 ns, a quarter of the functional tck
period but half of the 10 ns shift period, and tdo leaves on the falling
edge. They are now a quarter of the period in every mode. In shift mode the
three clocks form one group, and the clk tree, which waits for the banks'
210 ps of insertion delay, reaches its flops about 240 ps after the hclk and
tck trees, so every hclk-to-clk D path missed hold. While shifting, scan_en
holds every scan flop on SI and no chain changes clock, so the shift mode now
leaves hold unchecked between different clocks, with the reason in the
constraints. All 61 slack items then passed.

Equivalence::

    fail macros: 32 of 744 macro inputs differ from the synthesised netlist: g_bank[7].u_bank/scan_in[0], ...

The RTL ties the banks' scan inputs low and the layout drives them from the
lockup latches. A bank ignores scan_in while scan_en is low, as its own
equivalence check shows, so the configuration holds those pins at 0 beside
scan_en. Equivalence and the RTL check then passed, with the 120 rebuilt
merge chains among the proved points.

Structure: 17 input bits that the specification leaves unused (the host byte
of the source address, ``haddr[1:0]``, ``htrans[0]``, ``hwdata[31:26]``) are now
listed with their reason, as are the 32 lockup latches.

Crossings: 367 crossings had no entry. The configuration now names the
eleven single-bit synchronizers, the configuration transfer and the counter
snapshot as qualified data, and the sticky BIST fail bits read through the TAP
as unverified, with their reasons. The check passes; the last entry and
trst_n are taken on their reasons alone.

=================================  ============  ============
Item                               before        after
=================================  ============  ============
slack items (all modes, corners)   54 of 60      61 of 61
equiv                              5 of 6        pass
structure                          6 of 7        pass
crossings                          4 of 6        pass
=================================  ============  ============

Power and IR did not run: the workload fails on the final netlist with
"engine_ready did not rise within 4000 cycles (after the first core reset)",
and the same testbench fails the same way on the RTL, so the cause lies in the
testbench or the RTL, not in the layout.
