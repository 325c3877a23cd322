# one SDC, whose mode follows SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/rpe_bank.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rpe_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_bank.sdc"]
