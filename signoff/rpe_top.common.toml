# clock and data drivers, and every port in shift mode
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

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

[[inserted]]
hold = { scan_en = 0, "rpe_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches five chains by place, through every bank's scan ports; the RTL ties scan_out and the banks' scan_in low, and a bank ignores scan_in while scan_en is low, as its own equivalence check shows"

# Each bank's scan chain is entered through a latch that is open while
# clk is low, so that a bank whose flops see the clock late still shifts
# in the bit of the cycle before.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one in front of each bank's chain on chains 0 to 3"

# Port bits that the specification leaves unused: the host byte of the
# source address, which no prefix covers, the byte offset of a word
# access, the low bit of htrans, which tells NONSEQ from SEQ, and the
# write data above the widest register field.
[[allow]]
what = "unread_input"
names = ["desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]",
         "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]",
         "haddr[0]", "haddr[1]", "htrans[0]",
         "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "bits that the register map and the descriptor format leave unused; the RTL reads none of them"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asynchronous outside the block and enters only the two-flop synchronizer of the south strip"

# crossings between clk, hclk and tck inside the south strip
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_bist_sequencer.bist_busy", "u_ctrl.u_bist_sequencer.bist_done", "u_ctrl.u_config_receiver.arm_applied",
        "u_ctrl.u_config_receiver.config_missing", "u_ctrl.u_config_receiver.transfer_ack", "u_ctrl.u_config_sender.transfer_request",
        "u_ctrl.u_counter_copy.copy_ack", "u_ctrl.u_counters.copy_request", "u_ctrl.u_tap.bist_run", "u_west.engine_ready",
        "u_ctrl.u_reset_sync.u_sync.stage[1]"]
reason = "single-bit requests, acknowledges and status flags, the core reset among them as STATUS[5], each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_config_sender.transfer_set"]
reason = "the transfer register holds still from its four-phase request until the acknowledge, and the core loads it only at cfg_load, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_counters.snapshot"]
reason = "the five counters are captured together in the core and held until the toggle handshake is acknowledged; the fabric side loads them when the synchronized request toggles"

[[crossing]]
scheme = "other"
from = ["g_bank[*].u_bank.bist_fail"]
to = ["u_ctrl.u_tap.data_shift"]
reason = "the fail bits are sticky and stand still from the end of a BIST run until the next one; the tester reads MBIST_STATUS after the synchronized done bit is set"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset: it clears the TAP controller, instruction register and BIST run bit directly, with tck stopped, and is held inactive in test mode"

# Supply sources: the bumps on a 50 um lattice, VDD and VSS alternating.
# Each bump feeds the M9 straps of its net under its 16 um pad. The grid
# stage writes these points, and the outline check holds this list to them.
[power]
sources.VDD = [
    ["M9", 37.000, 29.160], ["M9", 37.000, 33.160], ["M9", 37.000, 37.160], ["M9", 37.000, 41.160],
    ["M9", 43.000, 29.160], ["M9", 43.000, 33.160], ["M9", 43.000, 37.160], ["M9", 43.000, 41.160],
    ["M9", 49.000, 29.160], ["M9", 49.000, 33.160], ["M9", 49.000, 37.160], ["M9", 49.000, 41.160],
    ["M9", 37.000, 129.160], ["M9", 37.000, 133.160], ["M9", 37.000, 137.160], ["M9", 37.000, 141.160],
    ["M9", 43.000, 129.160], ["M9", 43.000, 133.160], ["M9", 43.000, 137.160], ["M9", 43.000, 141.160],
    ["M9", 49.000, 129.160], ["M9", 49.000, 133.160], ["M9", 49.000, 137.160], ["M9", 49.000, 141.160],
    ["M9", 91.000, 79.160], ["M9", 91.000, 83.160], ["M9", 91.000, 87.160], ["M9", 91.000, 91.160],
    ["M9", 97.000, 79.160], ["M9", 97.000, 83.160], ["M9", 97.000, 87.160], ["M9", 97.000, 91.160],
    ["M9", 103.000, 79.160], ["M9", 103.000, 83.160], ["M9", 103.000, 87.160], ["M9", 103.000, 91.160],
    ["M9", 91.000, 179.160], ["M9", 91.000, 183.160], ["M9", 91.000, 187.160], ["M9", 91.000, 191.160],
    ["M9", 97.000, 179.160], ["M9", 97.000, 183.160], ["M9", 97.000, 187.160], ["M9", 97.000, 191.160],
    ["M9", 103.000, 179.160], ["M9", 103.000, 183.160], ["M9", 103.000, 187.160], ["M9", 103.000, 191.160],
    ["M9", 139.000, 29.160], ["M9", 139.000, 33.160], ["M9", 139.000, 37.160], ["M9", 139.000, 41.160],
    ["M9", 145.000, 29.160], ["M9", 145.000, 33.160], ["M9", 145.000, 37.160], ["M9", 145.000, 41.160],
    ["M9", 151.000, 29.160], ["M9", 151.000, 33.160], ["M9", 151.000, 37.160], ["M9", 151.000, 41.160],
    ["M9", 139.000, 129.160], ["M9", 139.000, 133.160], ["M9", 139.000, 137.160], ["M9", 139.000, 141.160],
    ["M9", 145.000, 129.160], ["M9", 145.000, 133.160], ["M9", 145.000, 137.160], ["M9", 145.000, 141.160],
    ["M9", 151.000, 129.160], ["M9", 151.000, 133.160], ["M9", 151.000, 137.160], ["M9", 151.000, 141.160],
    ["M9", 187.000, 79.160], ["M9", 187.000, 83.160], ["M9", 187.000, 87.160], ["M9", 187.000, 91.160],
    ["M9", 193.000, 79.160], ["M9", 193.000, 83.160], ["M9", 193.000, 87.160], ["M9", 193.000, 91.160],
    ["M9", 199.000, 79.160], ["M9", 199.000, 83.160], ["M9", 199.000, 87.160], ["M9", 199.000, 91.160],
    ["M9", 187.000, 179.160], ["M9", 187.000, 183.160], ["M9", 187.000, 187.160], ["M9", 187.000, 191.160],
    ["M9", 193.000, 179.160], ["M9", 193.000, 183.160], ["M9", 193.000, 187.160], ["M9", 193.000, 191.160],
    ["M9", 199.000, 179.160], ["M9", 199.000, 183.160], ["M9", 199.000, 187.160], ["M9", 199.000, 191.160],
    ["M9", 241.000, 29.160], ["M9", 241.000, 33.160], ["M9", 241.000, 37.160], ["M9", 241.000, 41.160],
    ["M9", 247.000, 29.160], ["M9", 247.000, 33.160], ["M9", 247.000, 37.160], ["M9", 247.000, 41.160],
    ["M9", 253.000, 29.160], ["M9", 253.000, 33.160], ["M9", 253.000, 37.160], ["M9", 253.000, 41.160],
    ["M9", 241.000, 129.160], ["M9", 241.000, 133.160], ["M9", 241.000, 137.160], ["M9", 241.000, 141.160],
    ["M9", 247.000, 129.160], ["M9", 247.000, 133.160], ["M9", 247.000, 137.160], ["M9", 247.000, 141.160],
    ["M9", 253.000, 129.160], ["M9", 253.000, 133.160], ["M9", 253.000, 137.160], ["M9", 253.000, 141.160],
    ["M9", 289.000, 79.160], ["M9", 289.000, 83.160], ["M9", 289.000, 87.160], ["M9", 289.000, 91.160],
    ["M9", 295.000, 79.160], ["M9", 295.000, 83.160], ["M9", 295.000, 87.160], ["M9", 295.000, 91.160],
    ["M9", 301.000, 79.160], ["M9", 301.000, 83.160], ["M9", 301.000, 87.160], ["M9", 301.000, 91.160],
    ["M9", 289.000, 179.160], ["M9", 289.000, 183.160], ["M9", 289.000, 187.160], ["M9", 289.000, 191.160],
    ["M9", 295.000, 179.160], ["M9", 295.000, 183.160], ["M9", 295.000, 187.160], ["M9", 295.000, 191.160],
    ["M9", 301.000, 179.160], ["M9", 301.000, 183.160], ["M9", 301.000, 187.160], ["M9", 301.000, 191.160],
    ["M9", 337.000, 29.160], ["M9", 337.000, 33.160], ["M9", 337.000, 37.160], ["M9", 337.000, 41.160],
    ["M9", 343.000, 29.160], ["M9", 343.000, 33.160], ["M9", 343.000, 37.160], ["M9", 343.000, 41.160],
    ["M9", 349.000, 29.160], ["M9", 349.000, 33.160], ["M9", 349.000, 37.160], ["M9", 349.000, 41.160],
    ["M9", 337.000, 129.160], ["M9", 337.000, 133.160], ["M9", 337.000, 137.160], ["M9", 337.000, 141.160],
    ["M9", 343.000, 129.160], ["M9", 343.000, 133.160], ["M9", 343.000, 137.160], ["M9", 343.000, 141.160],
    ["M9", 349.000, 129.160], ["M9", 349.000, 133.160], ["M9", 349.000, 137.160], ["M9", 349.000, 141.160],
    ["M9", 391.000, 79.160], ["M9", 391.000, 83.160], ["M9", 391.000, 87.160], ["M9", 391.000, 91.160],
    ["M9", 397.000, 79.160], ["M9", 397.000, 83.160], ["M9", 397.000, 87.160], ["M9", 397.000, 91.160],
    ["M9", 403.000, 79.160], ["M9", 403.000, 83.160], ["M9", 403.000, 87.160], ["M9", 403.000, 91.160],
    ["M9", 391.000, 179.160], ["M9", 391.000, 183.160], ["M9", 391.000, 187.160], ["M9", 391.000, 191.160],
    ["M9", 397.000, 179.160], ["M9", 397.000, 183.160], ["M9", 397.000, 187.160], ["M9", 397.000, 191.160],
    ["M9", 403.000, 179.160], ["M9", 403.000, 183.160], ["M9", 403.000, 187.160], ["M9", 403.000, 191.160],
]
sources.VSS = [
    ["M9", 40.000, 79.160], ["M9", 40.000, 83.160], ["M9", 40.000, 87.160], ["M9", 40.000, 91.160],
    ["M9", 46.000, 79.160], ["M9", 46.000, 83.160], ["M9", 46.000, 87.160], ["M9", 46.000, 91.160],
    ["M9", 52.000, 79.160], ["M9", 52.000, 83.160], ["M9", 52.000, 87.160], ["M9", 52.000, 91.160],
    ["M9", 40.000, 179.160], ["M9", 40.000, 183.160], ["M9", 40.000, 187.160], ["M9", 40.000, 191.160],
    ["M9", 46.000, 179.160], ["M9", 46.000, 183.160], ["M9", 46.000, 187.160], ["M9", 46.000, 191.160],
    ["M9", 52.000, 179.160], ["M9", 52.000, 183.160], ["M9", 52.000, 187.160], ["M9", 52.000, 191.160],
    ["M9", 88.000, 29.160], ["M9", 88.000, 33.160], ["M9", 88.000, 37.160], ["M9", 88.000, 41.160],
    ["M9", 94.000, 29.160], ["M9", 94.000, 33.160], ["M9", 94.000, 37.160], ["M9", 94.000, 41.160],
    ["M9", 100.000, 29.160], ["M9", 100.000, 33.160], ["M9", 100.000, 37.160], ["M9", 100.000, 41.160],
    ["M9", 88.000, 129.160], ["M9", 88.000, 133.160], ["M9", 88.000, 137.160], ["M9", 88.000, 141.160],
    ["M9", 94.000, 129.160], ["M9", 94.000, 133.160], ["M9", 94.000, 137.160], ["M9", 94.000, 141.160],
    ["M9", 100.000, 129.160], ["M9", 100.000, 133.160], ["M9", 100.000, 137.160], ["M9", 100.000, 141.160],
    ["M9", 142.000, 79.160], ["M9", 142.000, 83.160], ["M9", 142.000, 87.160], ["M9", 142.000, 91.160],
    ["M9", 148.000, 79.160], ["M9", 148.000, 83.160], ["M9", 148.000, 87.160], ["M9", 148.000, 91.160],
    ["M9", 154.000, 79.160], ["M9", 154.000, 83.160], ["M9", 154.000, 87.160], ["M9", 154.000, 91.160],
    ["M9", 142.000, 179.160], ["M9", 142.000, 183.160], ["M9", 142.000, 187.160], ["M9", 142.000, 191.160],
    ["M9", 148.000, 179.160], ["M9", 148.000, 183.160], ["M9", 148.000, 187.160], ["M9", 148.000, 191.160],
    ["M9", 154.000, 179.160], ["M9", 154.000, 183.160], ["M9", 154.000, 187.160], ["M9", 154.000, 191.160],
    ["M9", 190.000, 29.160], ["M9", 190.000, 33.160], ["M9", 190.000, 37.160], ["M9", 190.000, 41.160],
    ["M9", 196.000, 29.160], ["M9", 196.000, 33.160], ["M9", 196.000, 37.160], ["M9", 196.000, 41.160],
    ["M9", 202.000, 29.160], ["M9", 202.000, 33.160], ["M9", 202.000, 37.160], ["M9", 202.000, 41.160],
    ["M9", 190.000, 129.160], ["M9", 190.000, 133.160], ["M9", 190.000, 137.160], ["M9", 190.000, 141.160],
    ["M9", 196.000, 129.160], ["M9", 196.000, 133.160], ["M9", 196.000, 137.160], ["M9", 196.000, 141.160],
    ["M9", 202.000, 129.160], ["M9", 202.000, 133.160], ["M9", 202.000, 137.160], ["M9", 202.000, 141.160],
    ["M9", 238.000, 79.160], ["M9", 238.000, 83.160], ["M9", 238.000, 87.160], ["M9", 238.000, 91.160],
    ["M9", 244.000, 79.160], ["M9", 244.000, 83.160], ["M9", 244.000, 87.160], ["M9", 244.000, 91.160],
    ["M9", 250.000, 79.160], ["M9", 250.000, 83.160], ["M9", 250.000, 87.160], ["M9", 250.000, 91.160],
    ["M9", 238.000, 179.160], ["M9", 238.000, 183.160], ["M9", 238.000, 187.160], ["M9", 238.000, 191.160],
    ["M9", 244.000, 179.160], ["M9", 244.000, 183.160], ["M9", 244.000, 187.160], ["M9", 244.000, 191.160],
    ["M9", 250.000, 179.160], ["M9", 250.000, 183.160], ["M9", 250.000, 187.160], ["M9", 250.000, 191.160],
    ["M9", 292.000, 29.160], ["M9", 292.000, 33.160], ["M9", 292.000, 37.160], ["M9", 292.000, 41.160],
    ["M9", 298.000, 29.160], ["M9", 298.000, 33.160], ["M9", 298.000, 37.160], ["M9", 298.000, 41.160],
    ["M9", 304.000, 29.160], ["M9", 304.000, 33.160], ["M9", 304.000, 37.160], ["M9", 304.000, 41.160],
    ["M9", 292.000, 129.160], ["M9", 292.000, 133.160], ["M9", 292.000, 137.160], ["M9", 292.000, 141.160],
    ["M9", 298.000, 129.160], ["M9", 298.000, 133.160], ["M9", 298.000, 137.160], ["M9", 298.000, 141.160],
    ["M9", 304.000, 129.160], ["M9", 304.000, 133.160], ["M9", 304.000, 137.160], ["M9", 304.000, 141.160],
    ["M9", 340.000, 79.160], ["M9", 340.000, 83.160], ["M9", 340.000, 87.160], ["M9", 340.000, 91.160],
    ["M9", 346.000, 79.160], ["M9", 346.000, 83.160], ["M9", 346.000, 87.160], ["M9", 346.000, 91.160],
    ["M9", 352.000, 79.160], ["M9", 352.000, 83.160], ["M9", 352.000, 87.160], ["M9", 352.000, 91.160],
    ["M9", 340.000, 179.160], ["M9", 340.000, 183.160], ["M9", 340.000, 187.160], ["M9", 340.000, 191.160],
    ["M9", 346.000, 179.160], ["M9", 346.000, 183.160], ["M9", 346.000, 187.160], ["M9", 346.000, 191.160],
    ["M9", 352.000, 179.160], ["M9", 352.000, 183.160], ["M9", 352.000, 187.160], ["M9", 352.000, 191.160],
    ["M9", 388.000, 29.160], ["M9", 388.000, 33.160], ["M9", 388.000, 37.160], ["M9", 388.000, 41.160],
    ["M9", 394.000, 29.160], ["M9", 394.000, 33.160], ["M9", 394.000, 37.160], ["M9", 394.000, 41.160],
    ["M9", 400.000, 29.160], ["M9", 400.000, 33.160], ["M9", 400.000, 37.160], ["M9", 400.000, 41.160],
    ["M9", 388.000, 129.160], ["M9", 388.000, 133.160], ["M9", 388.000, 137.160], ["M9", 388.000, 141.160],
    ["M9", 394.000, 129.160], ["M9", 394.000, 133.160], ["M9", 394.000, 137.160], ["M9", 394.000, 141.160],
    ["M9", 400.000, 129.160], ["M9", 400.000, 133.160], ["M9", 400.000, 137.160], ["M9", 400.000, 141.160],
]
