Mutants of the top after the widened tests
==========================================

The top's mutant check at commit 5473a02 caught 13 of 20 mutants in control
logic (65%, against 70%). The survivors were faults in single bank copies: a
window-vector group, the /16 way choice of one bank, one bank's reset, one
bank's /8 rotation and BIST. The directed tests reached one bank only.

The tests now sweep every way of every set of every bank through the window
vectors with a step into the next window while the writes land, check the way
choice in every bank with the last write six slots and one slot back, reset the
core in mid-traffic after writing every bank at every level, and plant a
coupling fault in all 56 register files for one BIST run. In a fresh clone of
commit 8afc238 the check gave:

==========================  ================  ================
Figure                      5473a02           8afc238
==========================  ================  ================
mutants, all modules        27 of 30 (90%)    29 of 30 (96.7%)
mutants, control logic      13 of 20 (65%)    17 of 20 (85%)
==========================  ================  ================

Four mutants survive. No sequence within the specification can show them:

- ``land_index[5]`` stuck at 0 in the previous-landing compare of one /24 group:
  every index of that group already has bit 5 at 0, and the compare's result is
  used only when a landing inside that group enables its clock.
- ``request_seen_low`` reset to 1: it shows only when a transfer request is still
  high as the core leaves reset, which needs ``hclk`` stopped during ``rst_n``,
  outside the specification.
- BIST ``active`` stuck at 1 in ``issue_next``: every reachable state with
  ``active`` low also has ``gap`` high.
- ``idle`` stuck at 1 in one bank's /8 rotation: it differs only while the bank
  is busy, when the vectors are held at zero and no request is in flight.

Two weaknesses remain in the tests. Landings into the previous vector occur
only about four times per level and epoch step, so a fault at one particular
entry of that compare would usually survive. The table clear after reset and
after BIST cannot be seen at the ports, because a word outside the window
vectors is never read as live.
