# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_bank_rev2$run"
include = ["signoff/rpe_bank.limits.toml", "signoff/rpe_bank.modes.toml", "signoff/rpe_bank.common.toml"]
design = "build/rev2/src/rpe_bank.json"

[vars]
run = ""

# Revision 2 of the engine, made by metal on the 1.2 bank. The reference
# of the equivalence check is a synthesis of the patched RTL.
[files]
synth = "build/rev2/rpe_bank/synth/synth.v"
def = "build/rev2/rpe_bank/final.def"
gds = "build/rev2/rpe_bank/final.gds"

# The register files have a typical view alone. The flow reads a copy
# without the placeholder clock-pin energy, at every corner. The models
# carry the intra-word coupling fault of the 1.1 testbench.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_32x46.sv"]

# Every 1.2 cell keeps its master and place. The logic of the /8 update
# registers changes with the severity that their adders take, and
# equivalence with revision 2's synthesis judges it. Every layer that the
# bank uses carries some changed wire, so no layer is held whole.
[frozen]
start = "build/spare/rpe_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree", "logic"]
except = ["u_level8.update_scores"]
reason = "revision 2 halves the severity that the /8 adders take, so the forty bits of the /8 update register change their logic"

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

# The nine /8 severity nets each lose one reader and gain another, the
# buffer of the top bit keeps its driver alone, and group 1's tie-high net
# takes the four adder inputs of the top bit: the eleven nets of the change
# table. The router moved no other wire.
[[goal]]
figure = "nets_rerouted"
max = 11
