# Spare cells

# One cluster at each point of a 7 by 5 grid over the core. Every input is
# tied low, the flops are held in reset with their clock low, and the
# outputs stay open until a metal change uses them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]
set spare_columns 7
set spare_rows 5
set spare_cells {
    inv_2 sg13g2_inv_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    and2 sg13g2_and2_2
    a21oi sg13g2_a21oi_2
    o21ai sg13g2_o21ai_1
    xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_2
    buf_4 sg13g2_buf_4
    buf_8 sg13g2_buf_8
    flop_0 sg13g2_dfrbpq_1
    flop_1 sg13g2_dfrbpq_1
}
set tie_fanout 8

# Find the inputs to tie and the width of a cluster
set width 0
set inputs 0
foreach {suffix master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
        utl::error FLW 960 "spare: no cell $master_name"
    }
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr inputs
        }
    }
}
set tie_master [$db findMaster sg13g2_tielo]
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
incr width [expr {$ties * [$tie_master getWidth]}]

# Collect the fixed and firm cells that a cluster must not overlap
set halo [expr {round(12.0 * $dbu)}]
set ::spare_blocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend ::spare_blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc spare_free {x1 y1 x2 y2} {
    foreach box $::spare_blocked {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 0
        }
    }
    return 1
}

# Return {row x} of the free row span nearest a point, or an empty list
proc spare_slot {x y width} {
    set candidates {}
    foreach row [[ord::get_db_block] getRows] {
        lappend candidates [list [expr {abs([[$row getBBox] yMin] - $y)}] $row]
    }
    set best {}
    set best_distance -1
    foreach entry [lsort -integer -index 0 $candidates] {
        lassign $entry distance_y row
        if {$best_distance >= 0 && $distance_y >= $best_distance} {
            break
        }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set start [expr {[$box xMin] + (max(0, $x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 100} {incr step} {
            set offset [expr {$step * $site * 8}]
            if {$best_distance >= 0 && $offset + $distance_y >= $best_distance} {
                break
            }
            foreach candidate [list [expr {$start + $offset}] [expr {$start - $offset}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
                    continue
                }
                if {[spare_free $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} {
                    set best [list $row $candidate]
                    set best_distance [expr {abs($candidate - $x) + $distance_y}]
                    break
                }
            }
        }
    }
    return $best
}

# Place the clusters and tie their inputs
set placed 0
set spares {}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
        set y [expr {[$core yMin] + round(($row_index + 0.5) * [$core dy] / $spare_rows)}]
        set slot [spare_slot $x $y $width]
        if {$slot == {}} {
            utl::error FLW 961 "spare: no free row near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
        }
        lassign $slot row position
        set prefix spare_${column}_${row_index}
        set loads {}
        set orient [$row getOrient]
        set bottom [[$row getBBox] yMin]
        foreach {suffix master_name} $spare_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$suffix]
            lappend spares $inst
            $inst setOrient $orient
            $inst setLocation $position $bottom
            $inst setPlacementStatus FIRM
            incr position [[$inst getMaster] getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                    lappend loads $iterm
                }
            }
            incr placed
        }
        for {set tie 0} {$tie < $ties} {incr tie} {
            set inst [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
            lappend spares $inst
            $inst setOrient $orient
            $inst setLocation $position $bottom
            $inst setPlacementStatus FIRM
            incr position [$tie_master getWidth]
            set net [odb::dbNet_create $block ${prefix}_low_$tie]
            [$inst findITerm L_LO] connect $net
            foreach load [lrange $loads [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
                $load connect $net
            }
        }
        lappend ::spare_blocked [list [lindex $slot 1] $bottom $position [[$row getBBox] yMax]]
    }
}
# Connect the supplies, then keep repair and buffer removal away
global_connect
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
            utl::error FLW 962 "spare: [$inst getName] has no supply"
        }
    }
    $inst setDoNotTouch 1
}
puts [format "spare: %d cells in %d clusters of %d, %d ties each, FIRM" \
    $placed [expr {$spare_columns * $spare_rows}] [expr {[llength $spare_cells] / 2}] $ties]
