include = ["signoff/rpe_bank.limits.toml", "signoff/rpe_bank.modes.toml", "signoff/rpe_bank.common.toml"]
design = "designs/rpe_bank.json"

[files]
synth = "build/rpe_bank/synth/synth.v"
def = "build/rpe_bank/final.def"
gds = "build/rpe_bank/final.gds"

# The register files have a typical view alone. The flow reads a copy
# without the placeholder clock-pin energy, at every corner.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.sv"]
