# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_bank_1250mhz_tap$run"
include = ["signoff/rpe_bank_1250mhz.limits.toml", "signoff/rpe_bank_1250mhz.modes.toml", "signoff/rpe_bank.common.toml"]
design = "build/tap/src/rpe_bank.json"

[vars]
run = ""

# release 1.6, the 1.25 GHz grade of revision 2: the bank of 1.5
[files]
synth = "build/grade/rpe_bank/synth/synth.v"
def = "build/recovery/spare/rpe_bank/final.def"
gds = "build/recovery/spare/rpe_bank/final.gds"

# power at TT with the workload at 800 ps, the goal of 1.5
[[goal]]
figure = "power_mw"
max = 38.11

# The register files have a typical view alone. The flow reads a copy
# without the placeholder clock-pin energy, at every corner. The models
# carry the intra-word coupling fault of the 1.1 testbench.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/tap/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/tap/src/tb/models/fakeregfile_32x46.sv"]

# The mend is in the top's TAP and BIST sequencer. The bank is that of
# release 1.5 in every cell, place and wire. The start is the released
# DEF in a database, because the final DEF is the same file.
[frozen]
start = "build/tap/grade/rpe_bank/released.odb"
keep = ["netlist", "placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the mend is in the top; the bank of release 1.5 is used unchanged"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
