# Placed timing in the func mode

# Run as SIGNOFF_MODE=func SCAN_EN=0 TEST_MODE=0 ODB=FILE openroad -exit -no_init flow/report_placed.tcl

set platform build/flow/platform/ihp-sg13g2

# Load the placed database and the slow corner
read_db $::env(ODB)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty $lib
}

# Estimate wires from the placement
source $platform/setRC.tcl
estimate_parasitics -placement

# Constrain and report
read_sdc flow/icb_engine.sdc
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay max -format full
report_checks -path_delay max -to [get_pins {store_*.cap_data*/D}] -group_path_count 4 -format end
report_checks -path_delay max -from [get_cells unwrap.phase_map.macro] -group_path_count 4 -format end
report_wns
report_tns
