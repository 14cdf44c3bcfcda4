# Worst paths and port slack of one corner

# Run as ICB_ODB=FILE ICB_SPEF=FILE ICB_CORNER=slow|fast ICB_PLATFORM=DIR
# openroad -no_init -exit flow/worst_paths.tcl, one corner a session, so
# that each corner gets its own delays. Slow reports setup, fast hold.
set platform $::env(ICB_PLATFORM)
set corner $::env(ICB_CORNER)
set suffixes [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C max} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C min}]
lassign [dict get $suffixes $corner] cells macro_suffix check

# Read the libraries, the final database and its parasitics
read_liberty $platform/lib/$cells.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $platform/lib/${macro}_$macro_suffix.lib
}
read_db $::env(ICB_ODB)
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN) 0
set ::env(TEST_MODE) 0
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ICB_SPEF)
puts "paths: $corner corner, $check paths of $::env(ICB_ODB)"

# List the 20 worst endpoints over all clocks. The start arrival holds
# the launch clock and, from a macro, its clock-to-output, so that a path
# late by its clocks is told from one late by its logic.
set ends {}
foreach path_end [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [$path_end slack] $path_end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 19]
foreach entry $ends {
    set path_end [lindex $entry 1]
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
    set capture [$path_end target_clk_delay]
    puts [format "paths: slack %+.3f start arrival %.3f capture clock %.3f path %.3f from %s to %s" \
        [expr {[$path_end slack] * 1e9}] [expr {$launch}] [expr {$capture * 1e9}] \
        [expr {[$path_end data_arrival_time] * 1e9 - $launch}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Show the worst path in full
report_checks -path_delay $check -format full_clock_expanded -digits 3

# List the worst slack of each port group at its budget
set groups {
    "image streams in" from {img_a_valid img_a_data* img_b_valid img_b_data* res_ready}
    "results and ready out" to {img_a_ready img_b_ready res_valid res_data*}
    "AHB-Lite in" from {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}
    "AHB-Lite out" to {hreadyout hrdata* hresp}
    "pass-through in" from {pass_rst_n pass_in_valid pass_in_data*}
    "pass-through out" to {pass_out_valid pass_out_data*}
    "scan in" from {scan_in*}
    "scan out" to {scan_out*}
}
source flow/worst_common.tcl
foreach {group side patterns} $groups {
    ::icb_worst ports "$group ports" $check [list -$side [get_ports $patterns]]
}
