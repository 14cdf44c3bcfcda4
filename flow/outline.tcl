# Core outline

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.48
set row_height 3.78
set utilization $::env(ICB_UTILIZATION)
set aspect $::env(ICB_ASPECT)

# Measure cells as they will stand after buffer removal and scan insertion
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set cell_area 0.0
set buffer_area 0.0
set scan_extra 0.0
set macro_area 0.0
set tie_area 0.0
set flops 0
set ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* $name]} {
        set buffer_area [expr {$buffer_area + $area}]
    } elseif {[string match sg13g2_tie* $name]} {
        # Fan-out repair gives every tied pin a tie cell of its own
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
                set net [$iterm getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        incr ties [expr {max($loads, 1)}]
        set tie_area [expr {$tie_area + max($loads, 1) * $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[dict exists $scan_twin $name]} {
            set twin [$db findMaster [dict get $scan_twin $name]]
            set extra [expr {([$twin getWidth] * [$twin getHeight] / 1e6) - $area}]
            set scan_extra [expr {$scan_extra + $extra}]
            incr flops
        }
    }
}

# Derive the core from area, utilization and aspect ratio
set total [expr {$cell_area + $tie_area + $scan_extra + $macro_area}]
set core_area [expr {$total / $utilization}]
set width [expr {sqrt($core_area * $aspect)}]
set height [expr {$core_area / $width}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# Keep the outline of the RTL freeze, as long as the cells still fit it
if {[env_var_exists_and_non_empty ICB_CORE_SIZE]} {
    lassign $::env(ICB_CORE_SIZE) fixed_width fixed_height
    set fixed_utilization [expr {$total / ($fixed_width * $fixed_height)}]
    puts "outline: derived core [format %.2f $width] x [format %.2f $height] um, fixed core $fixed_width x $fixed_height um"
    if {$fixed_utilization > $utilization + 0.01} {
        utl::error FLW 940 "outline: the cells need utilization [format %.3f $fixed_utilization] of the fixed core"
    }
    set width $fixed_width
    set height $fixed_height
}

# Keep a margin for the pins, on the site and track grids
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x2 [expr {$margin_x + $width}]
set core_y2 [expr {$margin_y + $height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x2 $core_y2]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$core_x2 + $margin_x}] [expr {$core_y2 + $margin_y}]]

puts "outline: synthesized cells without buffers and ties [format %10.0f $cell_area] um2"
puts "outline: buffers left by ABC (removed)        [format %10.0f $buffer_area] um2"
puts "outline: tie cells, one per tied pin ($ties) [format %10.0f $tie_area] um2"
puts "outline: scan flops over plain flops ($flops) [format %10.0f $scan_extra] um2"
puts "outline: macros                               [format %10.0f $macro_area] um2"
puts "outline: total                                [format %10.0f $total] um2"
puts "outline: core = total / $utilization = [format %.0f $core_area] um2, width/height $aspect"
puts "outline: core [format %.2f $width] x [format %.2f $height] um (rounded to sites and rows), utilization [format %.3f [expr {$total / ($width * $height)}]]"
puts "outline: CORE_AREA $::env(CORE_AREA)"
puts "outline: DIE_AREA $::env(DIE_AREA)"
