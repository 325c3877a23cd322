# one SDC, whose mode follows SIGNOFF_MODE, with the core clock at 800 ps
[[mode]]
name = "func"
sdc = ["constraints/rpe_top.sdc"]
vars = { RPE_CORE_PERIOD = "800.0" }

[[mode]]
name = "bist"
sdc = ["constraints/rpe_top.sdc"]
vars = { RPE_CORE_PERIOD = "800.0" }

[[mode]]
name = "shift"
sdc = ["constraints/rpe_top.sdc"]
vars = { RPE_CORE_PERIOD = "800.0" }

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

# scan ports at a fifth of the 800 ps period, as the SDC sets them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.16]

# the workload's activity at the grade's core clock
[power]
workload = "+test=workload +period_ns=0.8"
