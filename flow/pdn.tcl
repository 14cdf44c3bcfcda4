# Power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Estimate the supply current at the slow corner with a 0.2 toggle rate on
# inputs. Wires are not placed yet, so the estimate is doubled.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set supply 1.08
set_power_activity -input -activity 0.2
set power [lindex [sta::design_power [sta::find_scene slow]] 3]
set current [expr {2.0 * $power / $supply}]
set density [expr {$current / ($core_width * $core_height)}]

# Feed points are the crossings of the TopMetal1 straps with the chip's own
# TopMetal2 grid, taken as one strap of each net every 200 um
set feed_pitch 200.0
set drop_limit [expr {0.03 * $supply}]

# Pick the straps
set rail_width 0.44
set rail_pitch 7.56
set top_width 4.0
set top_pitch 100.32
set sram_m5_width 2.0
set sram_m5_pitch 15.12

# Derive each rail's drop for a uniform load fed at both ends of every span
set rail_drop [expr {$density * $rail_pitch * (0.135 / $rail_width) * pow($top_pitch, 2) / 8}]
set top_drop [expr {$density * $top_pitch * (0.021 / $top_width) * pow($feed_pitch, 2) / 8}]
set stack_current [expr {$density * $rail_pitch * $top_pitch}]
set cuts [expr {max(1, int(($top_width - 0.2) / 0.42))}]
set stack_drop [expr {$stack_current * (4 * 20.0 / $cuts + 4.0 / $cuts)}]
set total_drop [expr {$rail_drop + $top_drop + $stack_drop}]
set rail_current [expr {$density * $rail_pitch * $top_pitch / 2}]
set top_current [expr {$density * $top_pitch * $feed_pitch / 2}]
puts [format "pdn: power %.1f mW at the slow corner, %.1f mA with margin over %.0f x %.0f um" \
    [expr {$power * 1e3}] [expr {$current * 1e3}] $core_width $core_height]
puts [format "pdn: Metal1 rails %.2f um every %.2f um, TopMetal1 straps %.1f um every %.2f um, Metal5 over SRAMs %.1f um every %.2f um" \
    $rail_width $rail_pitch $top_width $top_pitch $sram_m5_width $sram_m5_pitch]
puts [format "pdn: drop per rail: Metal1 %.3f mV, TopMetal1 %.3f mV, via stacks %.3f mV, total %.3f mV of %.1f mV" \
    [expr {$rail_drop * 1e3}] [expr {$top_drop * 1e3}] [expr {$stack_drop * 1e3}] \
    [expr {$total_drop * 1e3}] [expr {$drop_limit * 1e3}]]
puts [format "pdn: current per Metal1 rail end %.3f mA of %.2f mA, per TopMetal1 strap %.2f mA of %.0f mA" \
    [expr {$rail_current * 1e3}] [expr {1.0 * $rail_width}] [expr {$top_current * 1e3}] [expr {15.0 * $top_width}]]
if {$total_drop > $drop_limit} {
    utl::error FLW 930 "pdn: the estimated drop exceeds 3% of $supply V"
}

# Build the cell grid, with pins on the TopMetal1 straps for the chip to join.
# Metal5 straps stay over the SRAMs: across the rows they would block the rails'
# via stacks up to TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 in a grid of their own
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
