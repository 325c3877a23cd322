# A run under another name, such as CI's, keeps the release run's folder.
name = "rpe_top_rev2_tap$run"
include = ["signoff/rpe_top.limits.toml", "signoff/rpe_top.modes.toml", "signoff/rpe_top.common.toml", "signoff/rpe_top_tap.status.toml", "signoff/rpe_top.sources.toml"]
design = "build/tap/src/design.json"

[vars]
run = ""
bank_views = "build/rev2/rpe_bank/abstract"

# release 1.6, revision 2 at the core clock of 1.125 GHz, with the TAP mended
[files]
synth = "build/tap/rev2/rpe_top/synth/synth.v"
def = "build/tap/rev2/spare/rpe_top/final.def"
gds = "build/tap/rev2/spare/rpe_top/final.gds"

# the bank of 1.3, eight copies, timed by the views of its own layout
[[macro]]
name = "rpe_bank"
lef = "$bank_views/rpe_bank.lef"
gds = "build/rev2/rpe_bank/final.gds"
lib = { slow = "$bank_views/rpe_bank_slow.lib", typical = "$bank_views/rpe_bank_typical.lib", fast = "$bank_views/rpe_bank_fast.lib" }
report = "build/signoff/rpe_bank_rev2_tap/report.json"

# the register files inside every bank, with the bank's run-time views
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["build/tap/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["build/tap/src/tb/models/fakeregfile_32x46.sv"]

# The top is laid out again from the mended RTL in the outline, ports and
# pin places of release 1.3, which the carrier keeps.
[frozen]
start = "build/rev2/rpe_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the TAP and the BIST sequencer change; the top is synthesized and laid out again in the footprint of release 1.3"
