[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches four chains by place; the RTL ties scan_out low"

# Port budgets at the spine edge: the top keeps 60% of the cycle for its
# spine registers and wires, the bank 40% for its port registers.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
