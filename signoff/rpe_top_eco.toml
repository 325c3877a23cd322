include = ["signoff/rpe_top.limits.toml", "signoff/rpe_top.modes.toml", "signoff/rpe_top.common.toml", "signoff/rpe_top.status.toml", "signoff/rpe_top.sources.toml"]
design = "build/eco/src/design.json"

[vars]
bank_views = "build/eco/rpe_bank/abstract"

# the released top, read back with the ECO bank's abstract and merged
# with its layout in every copy
[files]
synth = "build/rpe_top/synth/synth.v"
def = "build/eco/rpe_top/final.def"
gds = "build/eco/rpe_top/final.gds"

# the ECO bank, eight copies, timed by the views of its own layout
[[macro]]
name = "rpe_bank"
lef = "$bank_views/rpe_bank.lef"
gds = "build/eco/rpe_bank/final.gds"
lib = { slow = "$bank_views/rpe_bank_slow.lib", typical = "$bank_views/rpe_bank_typical.lib", fast = "$bank_views/rpe_bank_fast.lib" }
report = "build/signoff/rpe_bank_eco/report.json"

# the register files inside every bank, with the bank's run-time views
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/eco/src/tb/models/fakeregfile_32x46.sv"]

# The top is not changed by the ECO. Its netlist, placement, routing
# layers, ports, pins, outline and clock tree are those of release 1.0.
# The start is the released DEF in a database, because the ECO's DEF is
# the same file byte for byte, which the command will not take as a start.
[frozen]
start = "build/eco/rpe_top/released.odb"
keep = ["netlist", "placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change is inside the bank, whose ports, pins and outline stay"

# Nothing of the top's own may move, be added or be routed again: the
# eight bank copies are the only change, and they are cells whose masters
# are replaced in the GDS alone.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
