# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_top_1250mhz_tap$run"
include = ["signoff/rpe_top_1250mhz.limits.toml", "signoff/rpe_top_1250mhz.modes.toml", "signoff/rpe_top.common.toml", "signoff/rpe_top_tap.status.toml", "signoff/rpe_top.sources.toml"]
design = "build/tap/src/design.json"

[vars]
run = ""
bank_views = "build/recovery/spare/rpe_bank/abstract"

# release 1.6, the 1.25 GHz grade of revision 2, with the TAP mended
[files]
synth = "build/tap/grade/synth_top/synth/synth.v"
def = "build/tap/grade/spare/rpe_top/final.def"
gds = "build/tap/grade/spare/rpe_top/final.gds"

# power at TT with the workload at 800 ps, the goal of 1.5
[[goal]]
figure = "power_mw"
max = 309.9

# the bank of 1.5, eight copies, timed by the views of its own layout
[[macro]]
name = "rpe_bank"
lef = "$bank_views/rpe_bank.lef"
gds = "build/recovery/spare/rpe_bank/final.gds"
lib = { slow = "$bank_views/rpe_bank_slow.lib", typical = "$bank_views/rpe_bank_typical.lib", fast = "$bank_views/rpe_bank_fast.lib" }
report = "build/signoff/rpe_bank_1250mhz_tap/report.json"

# the register files inside every bank, with the bank's run-time views
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/recovery/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/tap/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/recovery/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/tap/src/tb/models/fakeregfile_32x46.sv"]

# The top is laid out again from the mended RTL in the outline, ports and
# pin places of release 1.5, which the carrier keeps.
[frozen]
start = "build/recovery/spare/rpe_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the TAP and the BIST sequencer change; the top is synthesized and laid out again in the footprint of release 1.5"
