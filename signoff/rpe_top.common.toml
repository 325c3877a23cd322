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
from = ["trst_n"]
reason = "IEEE 1149.1 test reset: it clears the TAP controller, instruction register and BIST run bit directly, with tck stopped, and is held inactive in test mode"
