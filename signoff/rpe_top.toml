include = "signoff/rpe_top.limits.toml"
design = "design.json"

[vars]
bank_views = "build/rpe_bank/abstract"

[files]
synth = "build/rpe_top/synth/synth.v"
def = "build/rpe_top/final.def"
gds = "build/rpe_top/final.gds"

# one SDC, whose mode follows SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rpe_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rpe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_top.sdc"]

# Ports that the specification leaves free: the TAP, engine_ready, the
# scan chains, and every port in shift mode, where none carries traffic.
# Drivers and loads are those of a neighbouring block's buffers.
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "tdo"
modes = ["func", "bist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "engine_ready"
modes = ["func", "bist"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.1777]
output_ns = [0.0, 0.1777]

[[timing.port]]
name = ["clk", "hclk", "tck"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# the hardened bank, eight copies, timed by the views of its own layout
[[macro]]
name = "rpe_bank"
lef = "$bank_views/rpe_bank.lef"
gds = "build/rpe_bank/final.gds"
lib = { slow = "$bank_views/rpe_bank_slow.lib", typical = "$bank_views/rpe_bank_typical.lib", fast = "$bank_views/rpe_bank_fast.lib" }

# the register files inside every bank, with the bank's run-time views
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/rpe_bank/views/fakeregfile_128x64.lib", typical = "build/rpe_bank/views/fakeregfile_128x64.lib", fast = "build/rpe_bank/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/rpe_bank/views/fakeregfile_32x46.lib", typical = "build/rpe_bank/views/fakeregfile_32x46.lib", fast = "build/rpe_bank/views/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.sv"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches five chains by place; the RTL ties scan_out low"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asynchronous outside the block and enters only the two-flop synchronizer of the south strip"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset: it clears the TAP controller, instruction register and BIST run bit directly, with tck stopped, and is held inactive in test mode"

# Supply sources: the bumps on a 50 um lattice, VDD and VSS alternating.
# Each bump feeds the M9 straps of its net under its 16 um pad. The grid
# stage writes these points, and the outline check holds this list to them.
[power]
sources.VDD = [
    ["M9", 31.000, 24.300], ["M9", 31.000, 28.300], ["M9", 31.000, 32.300], ["M9", 31.000, 36.300],
    ["M9", 37.000, 24.300], ["M9", 37.000, 28.300], ["M9", 37.000, 32.300], ["M9", 37.000, 36.300],
    ["M9", 43.000, 24.300], ["M9", 43.000, 28.300], ["M9", 43.000, 32.300], ["M9", 43.000, 36.300],
    ["M9", 31.000, 124.300], ["M9", 31.000, 128.300], ["M9", 31.000, 132.300], ["M9", 31.000, 136.300],
    ["M9", 37.000, 124.300], ["M9", 37.000, 128.300], ["M9", 37.000, 132.300], ["M9", 37.000, 136.300],
    ["M9", 43.000, 124.300], ["M9", 43.000, 128.300], ["M9", 43.000, 132.300], ["M9", 43.000, 136.300],
    ["M9", 79.000, 74.300], ["M9", 79.000, 78.300], ["M9", 79.000, 82.300], ["M9", 79.000, 86.300],
    ["M9", 85.000, 74.300], ["M9", 85.000, 78.300], ["M9", 85.000, 82.300], ["M9", 85.000, 86.300],
    ["M9", 91.000, 74.300], ["M9", 91.000, 78.300], ["M9", 91.000, 82.300], ["M9", 91.000, 86.300],
    ["M9", 79.000, 174.300], ["M9", 79.000, 178.300], ["M9", 79.000, 182.300], ["M9", 79.000, 186.300],
    ["M9", 85.000, 174.300], ["M9", 85.000, 178.300], ["M9", 85.000, 182.300], ["M9", 85.000, 186.300],
    ["M9", 91.000, 174.300], ["M9", 91.000, 178.300], ["M9", 91.000, 182.300], ["M9", 91.000, 186.300],
    ["M9", 127.000, 24.300], ["M9", 127.000, 28.300], ["M9", 127.000, 32.300], ["M9", 127.000, 36.300],
    ["M9", 133.000, 24.300], ["M9", 133.000, 28.300], ["M9", 133.000, 32.300], ["M9", 133.000, 36.300],
    ["M9", 139.000, 24.300], ["M9", 139.000, 28.300], ["M9", 139.000, 32.300], ["M9", 139.000, 36.300],
    ["M9", 127.000, 124.300], ["M9", 127.000, 128.300], ["M9", 127.000, 132.300], ["M9", 127.000, 136.300],
    ["M9", 133.000, 124.300], ["M9", 133.000, 128.300], ["M9", 133.000, 132.300], ["M9", 133.000, 136.300],
    ["M9", 139.000, 124.300], ["M9", 139.000, 128.300], ["M9", 139.000, 132.300], ["M9", 139.000, 136.300],
    ["M9", 181.000, 74.300], ["M9", 181.000, 78.300], ["M9", 181.000, 82.300], ["M9", 181.000, 86.300],
    ["M9", 187.000, 74.300], ["M9", 187.000, 78.300], ["M9", 187.000, 82.300], ["M9", 187.000, 86.300],
    ["M9", 193.000, 74.300], ["M9", 193.000, 78.300], ["M9", 193.000, 82.300], ["M9", 193.000, 86.300],
    ["M9", 181.000, 174.300], ["M9", 181.000, 178.300], ["M9", 181.000, 182.300], ["M9", 181.000, 186.300],
    ["M9", 187.000, 174.300], ["M9", 187.000, 178.300], ["M9", 187.000, 182.300], ["M9", 187.000, 186.300],
    ["M9", 193.000, 174.300], ["M9", 193.000, 178.300], ["M9", 193.000, 182.300], ["M9", 193.000, 186.300],
    ["M9", 229.000, 24.300], ["M9", 229.000, 28.300], ["M9", 229.000, 32.300], ["M9", 229.000, 36.300],
    ["M9", 235.000, 24.300], ["M9", 235.000, 28.300], ["M9", 235.000, 32.300], ["M9", 235.000, 36.300],
    ["M9", 241.000, 24.300], ["M9", 241.000, 28.300], ["M9", 241.000, 32.300], ["M9", 241.000, 36.300],
    ["M9", 229.000, 124.300], ["M9", 229.000, 128.300], ["M9", 229.000, 132.300], ["M9", 229.000, 136.300],
    ["M9", 235.000, 124.300], ["M9", 235.000, 128.300], ["M9", 235.000, 132.300], ["M9", 235.000, 136.300],
    ["M9", 241.000, 124.300], ["M9", 241.000, 128.300], ["M9", 241.000, 132.300], ["M9", 241.000, 136.300],
    ["M9", 277.000, 74.300], ["M9", 277.000, 78.300], ["M9", 277.000, 82.300], ["M9", 277.000, 86.300],
    ["M9", 283.000, 74.300], ["M9", 283.000, 78.300], ["M9", 283.000, 82.300], ["M9", 283.000, 86.300],
    ["M9", 289.000, 74.300], ["M9", 289.000, 78.300], ["M9", 289.000, 82.300], ["M9", 289.000, 86.300],
    ["M9", 277.000, 174.300], ["M9", 277.000, 178.300], ["M9", 277.000, 182.300], ["M9", 277.000, 186.300],
    ["M9", 283.000, 174.300], ["M9", 283.000, 178.300], ["M9", 283.000, 182.300], ["M9", 283.000, 186.300],
    ["M9", 289.000, 174.300], ["M9", 289.000, 178.300], ["M9", 289.000, 182.300], ["M9", 289.000, 186.300],
    ["M9", 331.000, 24.300], ["M9", 331.000, 28.300], ["M9", 331.000, 32.300], ["M9", 331.000, 36.300],
    ["M9", 337.000, 24.300], ["M9", 337.000, 28.300], ["M9", 337.000, 32.300], ["M9", 337.000, 36.300],
    ["M9", 343.000, 24.300], ["M9", 343.000, 28.300], ["M9", 343.000, 32.300], ["M9", 343.000, 36.300],
    ["M9", 331.000, 124.300], ["M9", 331.000, 128.300], ["M9", 331.000, 132.300], ["M9", 331.000, 136.300],
    ["M9", 337.000, 124.300], ["M9", 337.000, 128.300], ["M9", 337.000, 132.300], ["M9", 337.000, 136.300],
    ["M9", 343.000, 124.300], ["M9", 343.000, 128.300], ["M9", 343.000, 132.300], ["M9", 343.000, 136.300],
    ["M9", 379.000, 74.300], ["M9", 379.000, 78.300], ["M9", 379.000, 82.300], ["M9", 379.000, 86.300],
    ["M9", 385.000, 74.300], ["M9", 385.000, 78.300], ["M9", 385.000, 82.300], ["M9", 385.000, 86.300],
    ["M9", 391.000, 74.300], ["M9", 391.000, 78.300], ["M9", 391.000, 82.300], ["M9", 391.000, 86.300],
    ["M9", 379.000, 174.300], ["M9", 379.000, 178.300], ["M9", 379.000, 182.300], ["M9", 379.000, 186.300],
    ["M9", 385.000, 174.300], ["M9", 385.000, 178.300], ["M9", 385.000, 182.300], ["M9", 385.000, 186.300],
    ["M9", 391.000, 174.300], ["M9", 391.000, 178.300], ["M9", 391.000, 182.300], ["M9", 391.000, 186.300],
]
sources.VSS = [
    ["M9", 28.000, 74.300], ["M9", 28.000, 78.300], ["M9", 28.000, 82.300], ["M9", 28.000, 86.300],
    ["M9", 34.000, 74.300], ["M9", 34.000, 78.300], ["M9", 34.000, 82.300], ["M9", 34.000, 86.300],
    ["M9", 40.000, 74.300], ["M9", 40.000, 78.300], ["M9", 40.000, 82.300], ["M9", 40.000, 86.300],
    ["M9", 28.000, 174.300], ["M9", 28.000, 178.300], ["M9", 28.000, 182.300], ["M9", 28.000, 186.300],
    ["M9", 34.000, 174.300], ["M9", 34.000, 178.300], ["M9", 34.000, 182.300], ["M9", 34.000, 186.300],
    ["M9", 40.000, 174.300], ["M9", 40.000, 178.300], ["M9", 40.000, 182.300], ["M9", 40.000, 186.300],
    ["M9", 82.000, 24.300], ["M9", 82.000, 28.300], ["M9", 82.000, 32.300], ["M9", 82.000, 36.300],
    ["M9", 88.000, 24.300], ["M9", 88.000, 28.300], ["M9", 88.000, 32.300], ["M9", 88.000, 36.300],
    ["M9", 94.000, 24.300], ["M9", 94.000, 28.300], ["M9", 94.000, 32.300], ["M9", 94.000, 36.300],
    ["M9", 82.000, 124.300], ["M9", 82.000, 128.300], ["M9", 82.000, 132.300], ["M9", 82.000, 136.300],
    ["M9", 88.000, 124.300], ["M9", 88.000, 128.300], ["M9", 88.000, 132.300], ["M9", 88.000, 136.300],
    ["M9", 94.000, 124.300], ["M9", 94.000, 128.300], ["M9", 94.000, 132.300], ["M9", 94.000, 136.300],
    ["M9", 130.000, 74.300], ["M9", 130.000, 78.300], ["M9", 130.000, 82.300], ["M9", 130.000, 86.300],
    ["M9", 136.000, 74.300], ["M9", 136.000, 78.300], ["M9", 136.000, 82.300], ["M9", 136.000, 86.300],
    ["M9", 142.000, 74.300], ["M9", 142.000, 78.300], ["M9", 142.000, 82.300], ["M9", 142.000, 86.300],
    ["M9", 130.000, 174.300], ["M9", 130.000, 178.300], ["M9", 130.000, 182.300], ["M9", 130.000, 186.300],
    ["M9", 136.000, 174.300], ["M9", 136.000, 178.300], ["M9", 136.000, 182.300], ["M9", 136.000, 186.300],
    ["M9", 142.000, 174.300], ["M9", 142.000, 178.300], ["M9", 142.000, 182.300], ["M9", 142.000, 186.300],
    ["M9", 178.000, 24.300], ["M9", 178.000, 28.300], ["M9", 178.000, 32.300], ["M9", 178.000, 36.300],
    ["M9", 184.000, 24.300], ["M9", 184.000, 28.300], ["M9", 184.000, 32.300], ["M9", 184.000, 36.300],
    ["M9", 190.000, 24.300], ["M9", 190.000, 28.300], ["M9", 190.000, 32.300], ["M9", 190.000, 36.300],
    ["M9", 178.000, 124.300], ["M9", 178.000, 128.300], ["M9", 178.000, 132.300], ["M9", 178.000, 136.300],
    ["M9", 184.000, 124.300], ["M9", 184.000, 128.300], ["M9", 184.000, 132.300], ["M9", 184.000, 136.300],
    ["M9", 190.000, 124.300], ["M9", 190.000, 128.300], ["M9", 190.000, 132.300], ["M9", 190.000, 136.300],
    ["M9", 232.000, 74.300], ["M9", 232.000, 78.300], ["M9", 232.000, 82.300], ["M9", 232.000, 86.300],
    ["M9", 238.000, 74.300], ["M9", 238.000, 78.300], ["M9", 238.000, 82.300], ["M9", 238.000, 86.300],
    ["M9", 244.000, 74.300], ["M9", 244.000, 78.300], ["M9", 244.000, 82.300], ["M9", 244.000, 86.300],
    ["M9", 232.000, 174.300], ["M9", 232.000, 178.300], ["M9", 232.000, 182.300], ["M9", 232.000, 186.300],
    ["M9", 238.000, 174.300], ["M9", 238.000, 178.300], ["M9", 238.000, 182.300], ["M9", 238.000, 186.300],
    ["M9", 244.000, 174.300], ["M9", 244.000, 178.300], ["M9", 244.000, 182.300], ["M9", 244.000, 186.300],
    ["M9", 280.000, 24.300], ["M9", 280.000, 28.300], ["M9", 280.000, 32.300], ["M9", 280.000, 36.300],
    ["M9", 286.000, 24.300], ["M9", 286.000, 28.300], ["M9", 286.000, 32.300], ["M9", 286.000, 36.300],
    ["M9", 292.000, 24.300], ["M9", 292.000, 28.300], ["M9", 292.000, 32.300], ["M9", 292.000, 36.300],
    ["M9", 280.000, 124.300], ["M9", 280.000, 128.300], ["M9", 280.000, 132.300], ["M9", 280.000, 136.300],
    ["M9", 286.000, 124.300], ["M9", 286.000, 128.300], ["M9", 286.000, 132.300], ["M9", 286.000, 136.300],
    ["M9", 292.000, 124.300], ["M9", 292.000, 128.300], ["M9", 292.000, 132.300], ["M9", 292.000, 136.300],
    ["M9", 328.000, 74.300], ["M9", 328.000, 78.300], ["M9", 328.000, 82.300], ["M9", 328.000, 86.300],
    ["M9", 334.000, 74.300], ["M9", 334.000, 78.300], ["M9", 334.000, 82.300], ["M9", 334.000, 86.300],
    ["M9", 340.000, 74.300], ["M9", 340.000, 78.300], ["M9", 340.000, 82.300], ["M9", 340.000, 86.300],
    ["M9", 328.000, 174.300], ["M9", 328.000, 178.300], ["M9", 328.000, 182.300], ["M9", 328.000, 186.300],
    ["M9", 334.000, 174.300], ["M9", 334.000, 178.300], ["M9", 334.000, 182.300], ["M9", 334.000, 186.300],
    ["M9", 340.000, 174.300], ["M9", 340.000, 178.300], ["M9", 340.000, 182.300], ["M9", 340.000, 186.300],
    ["M9", 382.000, 24.300], ["M9", 382.000, 28.300], ["M9", 382.000, 32.300], ["M9", 382.000, 36.300],
    ["M9", 388.000, 24.300], ["M9", 388.000, 28.300], ["M9", 388.000, 32.300], ["M9", 388.000, 36.300],
    ["M9", 394.000, 24.300], ["M9", 394.000, 28.300], ["M9", 394.000, 32.300], ["M9", 394.000, 36.300],
    ["M9", 382.000, 124.300], ["M9", 382.000, 128.300], ["M9", 382.000, 132.300], ["M9", 382.000, 136.300],
    ["M9", 388.000, 124.300], ["M9", 388.000, 128.300], ["M9", 388.000, 132.300], ["M9", 388.000, 136.300],
    ["M9", 394.000, 124.300], ["M9", 394.000, 128.300], ["M9", 394.000, 132.300], ["M9", 394.000, 136.300],
]
