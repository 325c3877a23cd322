# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_top_1250mhz$run"
include = ["signoff/rpe_top_1250mhz.limits.toml", "signoff/rpe_top_1250mhz.modes.toml", "signoff/rpe_top.common.toml", "signoff/rpe_top.status.toml", "signoff/rpe_top.sources.toml"]
design = "build/rev2/src/design.json"

[vars]
run = ""
bank_views = "build/grade/spare/rpe_bank/abstract"

# the 1.25 GHz grade of revision 2, synthesized and laid out again
[files]
synth = "build/grade/rpe_top/synth/synth.v"
def = "build/grade/spare/rpe_top/final.def"
gds = "build/grade/spare/rpe_top/final.gds"

# the grade's bank, eight copies, timed by the views of its own layout
[[macro]]
name = "rpe_bank"
lef = "$bank_views/rpe_bank.lef"
gds = "build/grade/spare/rpe_bank/final.gds"
lib = { slow = "$bank_views/rpe_bank_slow.lib", typical = "$bank_views/rpe_bank_typical.lib", fast = "$bank_views/rpe_bank_fast.lib" }
report = "build/signoff/rpe_bank_1250mhz/report.json"

# the register files inside every bank, with the bank's run-time views
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/grade/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/grade/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/grade/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/grade/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/grade/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/grade/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/rev2/src/tb/models/fakeregfile_32x46.sv"]
