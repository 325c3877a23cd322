include = ["signoff/rpe_bank.limits.toml", "signoff/rpe_bank.modes.toml", "signoff/rpe_bank.common.toml", "signoff/rpe_bank_eco.frozen.toml"]
design = "build/eco/src/rpe_bank.json"

# the patched RTL synthesized alone, and the layout of the ECO on the 1.0 database
[files]
synth = "build/eco/rpe_bank/synth/synth.v"
def = "build/eco/rpe_bank/final.def"
gds = "build/eco/rpe_bank/final.gds"

# The register files have a typical view alone. The flow reads a copy
# without the placeholder clock-pin energy, at every corner. The models
# carry the intra-word coupling fault of the ECO's testbench.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/eco/src/tb/models/fakeregfile_32x46.sv"]

# The ECO starts from the released bank. Its ports, pins, outline and
# every released cell's place stay, and so does the clock tree apart from
# the flops that the change adds. The cells that the ECO adds to the tree
# and the released ones that it sweeps are listed in the included file.
[frozen]
start = "build/rpe_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# No released cell may move or change size, because the released layout's
# timing, hold margin and routing stay valid only around unchanged cells;
# repair after the ECO works with new cells alone. The cones of the changed
# registers and register-file pins take 945 cells from synthesis of the
# patched RTL, and the bound on added cells leaves about 5% beyond that for
# slew and hold buffers.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1000
