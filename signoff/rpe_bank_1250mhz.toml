# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_bank_1250mhz$run"
include = ["signoff/rpe_bank_1250mhz.limits.toml", "signoff/rpe_bank_1250mhz.modes.toml", "signoff/rpe_bank.common.toml"]
design = "build/rev2/src/rpe_bank.json"

[vars]
run = ""

# the 1.25 GHz grade of revision 2, synthesized and laid out again
[files]
synth = "build/grade/rpe_bank/synth/synth.v"
def = "build/grade/spare/rpe_bank/final.def"
gds = "build/grade/spare/rpe_bank/final.gds"

# The register files have a typical view alone. The flow reads a copy
# without the placeholder clock-pin energy, at every corner. The models
# carry the intra-word coupling fault of the 1.1 testbench.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/grade/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/grade/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/grade/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/grade/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/grade/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/grade/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_32x46.sv"]
