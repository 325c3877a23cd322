# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_top_rev2$run"
include = ["signoff/rpe_top.limits.toml", "signoff/rpe_top.modes.toml", "signoff/rpe_top.common.toml", "signoff/rpe_top.status.toml", "signoff/rpe_top.sources.toml"]
design = "build/rev2/src/design.json"

[vars]
run = ""
bank_views = "build/rev2/rpe_bank/abstract"

# Revision 2 of the engine, made by metal on the 1.2 top and merged with
# the 1.3 bank in every copy. The reference of the equivalence check is a
# synthesis of the patched RTL.
[files]
synth = "build/rev2/rpe_top/synth/synth.v"
def = "build/rev2/rpe_top/final.def"
gds = "build/rev2/rpe_top/final.gds"

# the 1.3 bank, eight copies, timed by the views of its own layout
[[macro]]
name = "rpe_bank"
lef = "$bank_views/rpe_bank.lef"
gds = "build/rev2/rpe_bank/final.gds"
lib = { slow = "$bank_views/rpe_bank_slow.lib", typical = "$bank_views/rpe_bank_typical.lib", fast = "$bank_views/rpe_bank_fast.lib" }
report = "build/signoff/rpe_bank_rev2/report.json"

# the register files inside every bank, with the bank's run-time views
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_32x46.sv"]

# Every 1.2 cell keeps its master and place. The two identifier bits of
# each register change their logic, and equivalence with revision 2's
# synthesis judges it. The changed nets are routed below M7, so M7 to M9
# and the vias between them keep their masks.
[frozen]
start = "build/spare/rpe_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree", "logic"]
except = ["hrdata[0]", "hrdata[1]", "u_ctrl.u_tap.data_shift[28]", "u_ctrl.u_tap.data_shift[29]"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 2 moves bit 28 of IDCODE to bit 29 and bit 0 of the AHB ID to bit 1"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

# The change table's eleven nets, and three neighbours that the router
# moved to clear the spacing of the new wires in the south strip.
[[goal]]
figure = "nets_rerouted"
max = 14
