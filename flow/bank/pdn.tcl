source $::env(FLOW_COMMON)/views.tcl
read_views
read_db $::env(FLOW_BUILD)/2_floorplan.odb
read_constraints

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The bank's supply pins are its M6 straps, which the top meets from M7.
# Rails on M1 and M2, M5 straps across them, M6 straps across the M5.
# M5 at half the kit's pitch halves the drop along the rails; M6 keeps
# the kit's pitch, since every M6 strap is fed from above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Each file draws 4 mW through its M4 rails, several times the current of
# the cells beside it, so its own M5 straps stand closer than the core's.
define_pdn_grid -name files -macro -default -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.9
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}

pdngen
save_stage 3_pdn
