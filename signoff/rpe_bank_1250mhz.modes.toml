# one SDC, whose mode follows SIGNOFF_MODE, with the core clock at 800 ps
[[mode]]
name = "func"
sdc = ["constraints/rpe_bank.sdc"]
vars = { RPE_CORE_PERIOD = "800.0" }

[[mode]]
name = "bist"
sdc = ["constraints/rpe_bank.sdc"]
vars = { RPE_CORE_PERIOD = "800.0" }

[[mode]]
name = "shift"
sdc = ["constraints/rpe_bank.sdc"]
vars = { RPE_CORE_PERIOD = "800.0" }

# the workload's activity at the grade's core clock
[power]
workload = "+test=workload +period_ns=0.8"
