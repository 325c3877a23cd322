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
