# Pass-through stages by their edges

source $::env(ICB_ROOT)/flow/pass_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height 3.78
set site_width 0.48
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]

# Find the top of the south band from the map macros, as for the pins
set band_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
        set band_top [expr {max($band_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
if {$band_top == 0} {
    utl::error FLW 950 "pass: map macros not found"
}

# Centre the slots in the rows of the south band
set rows [expr {int(floor(($band_top - $core_y1) / $row_height))}]
set first_row [expr {($rows - $::icb_pass_slots) / 2}]
if {$first_row < 0} {
    utl::error FLW 951 "pass: $::icb_pass_slots slots do not fit in $rows rows"
}

# Leave a lane at the core edge for the port buffers
set lane $::env(ICB_PASS_LANE)
set band $::env(ICB_PASS_BAND)

# Put each pin on the Metal3 track nearest its row's middle
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^pass_} $name]} {
        continue
    }
    set slot [::icb_pass_slot $name]
    if {$slot < 0} {
        utl::error FLW 952 "pass: port $name has no slot"
    }
    set y [expr {$core_y1 + ($first_row + $slot) * $row_height + 2.10}]
    set x [expr {[string match pass_out_* $name] ? [$die xMax] / double($dbu) : 0.0}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -force_to_die_boundary
    incr placed_pins
}
puts "pass: $placed_pins pins in rows $first_row to [expr {$first_row + $::icb_pass_slots - 1}]"

# Place each register and gate in its slot's row, stage 1 by the west
# edge and stage 2 by the east edge, and keep them there
set stages [::icb_pass_stages]
set counts [dict create 1 0 2 0]
set record [open $::env(RESULTS_DIR)/3_pass_stages.txt w]
foreach entry $stages {
    lassign $entry inst stage slot
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$stage == 1} {
        set x [expr {$core_x1 + $lane}]
    } else {
        set x [expr {$core_x2 - $lane - $width}]
    }
    set x [expr {$core_x1 + round(($x - $core_x1) / $site_width) * $site_width}]
    set row [expr {$first_row + $slot}]
    set y [expr {$core_y1 + $row * $row_height}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts $record [format "%s %d %d %d" [$inst getName] $stage [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    dict incr counts $stage
}
close $record
if {[dict get $counts 1] != 130 || [dict get $counts 2] != 130} {
    utl::error FLW 953 "pass: found [dict get $counts 1] stage 1 and [dict get $counts 2] stage 2 cells, not 130 each"
}
puts [format "pass: stage 1 at x %.2f and stage 2 at x %.2f um, 130 cells each, FIRM" \
    [expr {$core_x1 + $lane}] [expr {$core_x2 - $lane}]]

# Place the spare cell clusters
source $::env(ICB_ROOT)/flow/spare_cells.tcl
