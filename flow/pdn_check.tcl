# Macro supply check

# Require a Metal4 to Metal5 via on at least one shape of every supply pin of
# every SRAM, since pdngen only warns about a strap that cannot reach a pin
set block [ord::get_db_block]
set vias [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via == "NULL"} {
                set via [$sbox getBlockVia]
            }
            if {[[$via getBottomLayer] getName] == "Metal4"} {
                dict lappend vias $net_name [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

set open_pins 0
set checked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bbox [$inst getBBox]
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 932 "pdn: [$inst getName] has orientation $orient"
    }
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type != "POWER" && $type != "GROUND"} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        set net_name [expr {$net == "NULL" ? "" : [$net getName]}]
        set reached 0
        if {[dict exists $vias $net_name]} {
            foreach pin [[$iterm getMTerm] getMPins] {
                foreach geometry [$pin getGeometry] {
                    set x1 [expr {$flip_x ? $width - [$geometry xMax] : [$geometry xMin]}]
                    set x2 [expr {$flip_x ? $width - [$geometry xMin] : [$geometry xMax]}]
                    set y1 [expr {$flip_y ? $height - [$geometry yMax] : [$geometry yMin]}]
                    set y2 [expr {$flip_y ? $height - [$geometry yMin] : [$geometry yMax]}]
                    set box [list [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}] \
                        [expr {$x2 + [$bbox xMin]}] [expr {$y2 + [$bbox yMin]}]]
                    foreach via [dict get $vias $net_name] {
                        lassign $via via_x1 via_y1 via_x2 via_y2
                        lassign $box pin_x1 pin_y1 pin_x2 pin_y2
                        if {$via_x1 < $pin_x2 && $pin_x1 < $via_x2 && $via_y1 < $pin_y2 && $pin_y1 < $via_y2} {
                            set reached 1
                            break
                        }
                    }
                    if {$reached} break
                }
                if {$reached} break
            }
        }
        if {!$reached} {
            incr open_pins
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no via to the grid"
        }
    }
}
puts "pdn: $checked macro supply pins checked, $open_pins without a via to the grid"
if {$open_pins > 0} {
    utl::error FLW 931 "pdn: $open_pins macro supply pins are not connected"
}

# Check each supply net for unconnected parts
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
