# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_bank_3way$run"
include = ["signoff/rpe_bank_3way.limits.toml", "signoff/rpe_bank.modes.toml", "signoff/rpe_bank.common.toml"]
design = "build/3way/src/rpe_bank.json"

[vars]
run = ""

# the three-way derivative of revision 2, at the core clock of 1.125 GHz
[files]
synth = "build/3way/rpe_bank/synth/synth.v"
def = "build/3way/spare/rpe_bank/final.def"
gds = "build/3way/spare/rpe_bank/final.gds"

# The register files have a typical view alone. The flow reads a copy
# without the placeholder clock-pin energy, at every corner. The models
# carry the intra-word coupling fault of the 1.1 testbench.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/3way/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/3way/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/3way/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/3way/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/3way/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/3way/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/3way/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/3way/src/tb/models/fakeregfile_32x46.sv"]
