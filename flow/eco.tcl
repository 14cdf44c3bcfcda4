# Repair on the routed database

source [file join [file dirname [info script]] eco_common.tcl]
icb_report eco "routed"
set before [icb_pins]

# Repair slew, capacitance and hold on the extracted wires. Setup is met,
# and its repair would trust estimates for every net it touches.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -hold -hold_margin $::env(ICB_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
icb_report eco "repaired, before routing"

icb_reroute eco $before 5_4_eco
