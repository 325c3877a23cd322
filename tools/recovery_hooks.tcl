# Hooks of release 1.5, the area and power recovery of the 1.25 GHz grade,
# sourced by flow/common/views.tcl where FLOW_HOOKS names this file.

# laypnr buffers nets into and over hardened blocks, resets and block
# inputs against crosstalk (its noise cures, RSZ-9972), which no limit of
# the specification asks for: sign-off times without coupling. At the
# 1.4 top that gave 4,135 buffers in the repair after global routing.
proc hook_stage_settings {} {
    set_signoff_parts -noise_cures 0
}

# laypnr's repair_design leaves the nets of ports under set_case_analysis
# with all their loads (RSZ-9702); sign-off holds them to their slew
# limits in every mode. -case_ports buffers them too.
proc hook_repair_limits {} {
    repair_design -case_ports
}

# laypnr's hold repair by default also pads ends that meet the margin
# narrowly; -hold_missed_only pads only the ends that miss it.
proc hook_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
