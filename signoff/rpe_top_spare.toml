# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_top_spare$run"
include = ["signoff/rpe_top.limits.toml", "signoff/rpe_top.modes.toml", "signoff/rpe_top.common.toml", "signoff/rpe_top.status.toml", "signoff/rpe_top.sources.toml"]
design = "build/eco/src/design.json"

[vars]
run = ""
bank_views = "build/spare/rpe_bank/abstract"

# Release 1.2 changes no RTL, so the top's synthesis stays that of 1.0.
# The layout is the 1.1 top with spare groups and decap, merged with the
# 1.2 bank in every copy.
[files]
synth = "build/rpe_top/synth/synth.v"
def = "build/spare/rpe_top/final.def"
gds = "build/spare/rpe_top/final.gds"

# the 1.2 bank, eight copies, timed by the views of its own layout
[[macro]]
name = "rpe_bank"
lef = "$bank_views/rpe_bank.lef"
gds = "build/spare/rpe_bank/final.gds"
lib = { slow = "$bank_views/rpe_bank_slow.lib", typical = "$bank_views/rpe_bank_typical.lib", fast = "$bank_views/rpe_bank_fast.lib" }
report = "build/signoff/rpe_bank_spare/report.json"

# the register files inside every bank, with the bank's run-time views
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/eco/src/tb/models/fakeregfile_32x46.sv"]

[frozen]
start = "build/eco/rpe_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare groups and their tie cells are new cells with open outputs, outside the function and the clock tree"

# Every released cell keeps its master and its place, since a metal-only
# change later must find the base layers of 1.2 as they are here.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The plan's 22 groups of 25 cells, and no other cell. The count leaves
# out the two spare tie cells of each group, which connect nothing.
[[goal]]
figure = "cells_added"
min = 506
max = 506

# The 88 tie nets count as rerouted. The router also moves a released
# wire where a tie wire needs its track, 106 in the 1.2 layout, and the
# bound allows two for each tie net.
[[goal]]
figure = "nets_rerouted"
max = 264
