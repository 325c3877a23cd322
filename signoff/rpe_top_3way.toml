# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_top_3way$run"
include = ["signoff/rpe_top_3way.limits.toml", "signoff/rpe_top.modes.toml", "signoff/rpe_top.common.toml", "signoff/rpe_top.status.toml", "signoff/rpe_top_3way.sources.toml"]
design = "build/3way/src/design.json"

[vars]
run = ""
bank_views = "build/3way/spare/rpe_bank/abstract"

# the three-way derivative of revision 2, at the core clock of 1.125 GHz
[files]
synth = "build/3way/rpe_top/synth/synth.v"
def = "build/3way/spare/rpe_top/final.def"
gds = "build/3way/spare/rpe_top/final.gds"

# the derivative's bank, eight copies, timed by the views of its own layout
[[macro]]
name = "rpe_bank"
lef = "$bank_views/rpe_bank.lef"
gds = "build/3way/spare/rpe_bank/final.gds"
lib = { slow = "$bank_views/rpe_bank_slow.lib", typical = "$bank_views/rpe_bank_typical.lib", fast = "$bank_views/rpe_bank_fast.lib" }
report = "build/signoff/rpe_bank_3way/report.json"

# the register files inside every bank, with the bank's run-time views
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/3way/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/3way/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/3way/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/3way/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/3way/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/3way/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/3way/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/3way/src/tb/models/fakeregfile_32x46.sv"]
