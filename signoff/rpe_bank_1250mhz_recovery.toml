# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_bank_1250mhz_recovery$run"
include = ["signoff/rpe_bank_1250mhz.limits.toml", "signoff/rpe_bank_1250mhz.modes.toml", "signoff/rpe_bank.common.toml"]
design = "build/rev2/src/rpe_bank.json"

[vars]
run = ""

# release 1.5: the grade's synthesis laid out again with the hold
# padding and repair cells taken out at their cause
[files]
synth = "build/grade/rpe_bank/synth/synth.v"
def = "build/recovery/spare/rpe_bank/final.def"
gds = "build/recovery/spare/rpe_bank/final.gds"

# power at TT with the workload at 800 ps, from the plan's sum by group
[[goal]]
figure = "power_mw"
max = 38.11

# The register files have a typical view alone. The flow reads a copy
# without the placeholder clock-pin energy, at every corner. The models
# carry the intra-word coupling fault of the 1.1 testbench.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_32x46.sv"]
