# Repair on the routed database

source [file join [file dirname [info script]] eco_common.tcl]
icb_report eco "routed"
set before [icb_pins]

# Repair slew, capacitance, setup and hold on the extracted wires. Setup
# was met here until release 1.1, whose first final database missed it by
# 0.007 ns from the B read ports of the phase map and the fill queue,
# which are not led. The margin covers the estimates that the repair
# trusts for the nets it touches.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin $::env(ICB_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
icb_report eco "repaired, before routing"

icb_reroute eco $before 5_4_eco
