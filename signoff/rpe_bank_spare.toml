# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_bank_spare$run"
include = ["signoff/rpe_bank.limits.toml", "signoff/rpe_bank.modes.toml", "signoff/rpe_bank.common.toml"]
design = "build/eco/src/rpe_bank.json"

[vars]
run = ""

# Release 1.2 changes no RTL. The design and its synthesis are those of
# release 1.1, and the layout is the 1.1 bank with spare groups and decap.
[files]
synth = "build/eco/rpe_bank/synth/synth.v"
def = "build/spare/rpe_bank/final.def"
gds = "build/spare/rpe_bank/final.gds"

# The register files have a typical view alone. The flow reads a copy
# without the placeholder clock-pin energy, at every corner. The models
# carry the intra-word coupling fault of the 1.1 testbench.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/eco/src/tb/models/fakeregfile_32x46.sv"]

[frozen]
start = "build/eco/rpe_bank/final.def"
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

# The plan's 20 groups of 24 cells, and no other cell. The count leaves
# out the two spare tie cells of each group, which connect nothing.
[[goal]]
figure = "cells_added"
min = 440
max = 440

# The 80 tie nets count as rerouted. The router also moves a released
# wire where a tie wire needs its track, 132 in the 1.2 layout, and the
# bound allows two for each tie net.
[[goal]]
figure = "nets_rerouted"
max = 240
