# Macro placement, keep-outs and capture registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel $::env(ICB_CHANNEL)

# Snap a coordinate down onto the site or row grid of the core
proc snap_x {x} {
    set x1 $::icb_core_x1
    return [expr {$x1 + floor(($x - $x1) / 0.48 + 1e-6) * 0.48}]
}
proc snap_y {y} {
    set y1 $::icb_core_y1
    return [expr {$y1 + floor(($y - $y1) / 3.78 + 1e-6) * 3.78}]
}
set ::icb_core_x1 $core_x1
set ::icb_core_y1 $core_y1

proc place_macro_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-55s %-4s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# Find the buffer macros of each array, and the map macros, by master and path
set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set map_master RM_IHPSG13_2P_512x16_c2_bm_bist
set banks [dict create]
set map_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master == $buffer_master} {
        if {[string match *store_a* $name]} {
            set array a
        } elseif {[string match *store_b* $name]} {
            set array b
        } else {
            utl::error FLW 910 "macros: $name belongs to neither store"
        }
        set indices [regexp -all -inline {\\?\[(\d+)\\?\]} $name]
        if {[llength $indices] != 4} {
            utl::error FLW 911 "macros: no buffer and bank index in $name"
        }
        dict set banks $array [lindex $indices 1] [lindex $indices 3] $inst
    } elseif {$master == $map_master} {
        lappend map_macros $inst
    }
}
foreach array {a b} {
    foreach buffer {0 1} {
        foreach bank {0 1} {
            if {![dict exists $banks $array $buffer $bank]} {
                utl::error FLW 912 "macros: store_$array buffer $buffer bank $bank not found"
            }
        }
    }
}
if {[llength $map_macros] != 2} {
    utl::error FLW 913 "macros: expected two $map_master, found [llength $map_macros]"
}

# Stack each column from the north edge: bank 0 unflipped above the pin channel,
# bank 1 mirrored below it, and the next buffer back to back with a double halo
set buffer_lef [[ord::get_db] findMaster $buffer_master]
set macro_width [expr {[$buffer_lef getWidth] / double($dbu)}]
set macro_height [expr {[$buffer_lef getHeight] / double($dbu)}]
set pair_pitch [expr {ceil(($macro_height + $channel) / $row_height) * $row_height}]
set back_pitch [expr {ceil(($macro_height + 2 * $halo) / $row_height) * $row_height}]
set column_x [dict create a $core_x1 b [snap_x [expr {$core_x2 - $macro_width}]]]
set top_y [snap_y [expr {$core_y2 - $macro_height}]]
set channels {}
foreach array {a b} {
    set x [dict get $column_x $array]
    set y $top_y
    foreach buffer {0 1} {
        set bank0 [dict get $banks $array $buffer 0]
        set bank1 [dict get $banks $array $buffer 1]
        place_macro_at $bank0 $x $y R0
        set lower_y [expr {$y - $pair_pitch}]
        place_macro_at $bank1 $x $lower_y MX
        lappend channels [list $array $buffer $bank0 $bank1 $x [expr {$lower_y + $macro_height}] \
            [expr {$x + $macro_width}] $y]
        set y [expr {$lower_y - $back_pitch}]
    }
}
puts [format "macros: pin channels %.2f um, back-to-back gaps %.2f um" \
    [expr {$pair_pitch - $macro_height}] [expr {$back_pitch - $macro_height}]]

# Stack the map macros in the south band, pins facing, centred between the columns
set map_lef [[ord::get_db] findMaster $map_master]
set map_width [expr {[$map_lef getWidth] / double($dbu)}]
set map_height [expr {[$map_lef getHeight] / double($dbu)}]
set map_channel 100.0
set map_x [snap_x [expr {($core_x1 + $core_x2 - $map_width) / 2}]]
set map_y [snap_y [expr {$core_y1 + 8 * $row_height}]]
set map_macros [lsort -command {apply {{first second} {
    string compare [$first getName] [$second getName]}}} $map_macros]
set map_pitch [expr {ceil(($map_height + $map_channel) / $row_height) * $row_height}]
place_macro_at [lindex $map_macros 0] $map_x $map_y MX
place_macro_at [lindex $map_macros 1] $map_x [expr {$map_y + $map_pitch}] R0

# Stop if the core is too small for the stacks
set placed_macros $map_macros
foreach array {a b} {
    foreach buffer {0 1} {
        lappend placed_macros [dict get $banks $array $buffer 0] [dict get $banks $array $buffer 1]
    }
}
foreach first $placed_macros {
    foreach second $placed_macros {
        if {$first == $second} {
            continue
        }
        set one [$first getBBox]
        set two [$second getBBox]
        set gap [expr {2 * $halo * $dbu}]
        if {[$one xMin] < [$two xMax] + $gap && [$two xMin] < [$one xMax] + $gap &&
            [$one yMin] < [$two yMax] + $gap && [$two yMin] < [$one yMax] + $gap} {
            utl::error FLW 917 "macros: [$first getName] and [$second getName] come closer than two halos"
        }
    }
}

# Keep cells out of a halo around every macro. The keep-out is a ring, since
# the placer counts a blockage over a macro twice.
set keepouts 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set reach [expr {round($halo * $dbu)}]
    set x1 [expr {max([$box xMin] - $reach, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $reach, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $reach, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $reach, [$core yMax])}]
    foreach ring [list \
        [list $x1 $y1 $x2 [$box yMin]] [list $x1 [$box yMax] $x2 $y2] \
        [list $x1 [$box yMin] [$box xMin] [$box yMax]] [list [$box xMax] [$box yMin] $x2 [$box yMax]]] {
        lassign $ring ring_x1 ring_y1 ring_x2 ring_y2
        if {$ring_x2 > $ring_x1 && $ring_y2 > $ring_y1} {
            odb::dbBlockage_create $block $ring_x1 $ring_y1 $ring_x2 $ring_y2
        }
    }
    incr keepouts
}
puts "macros: $keepouts hard keep-outs of $halo um"

proc is_flop {master} {
    return [regexp {^sg13g2_s?df} [$master getName]]
}

# Collect a buffer's bank mux and capture register from the read pins forward
proc capture_cells {macros} {
    set cells [dict create]
    set frontier {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [dict exists $cells [$inst getName]]} {
                    continue
                }
                dict set cells [$inst getName] $inst
                if {[is_flop $master]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }

    # Keep only the flops and the logic that feeds them
    set kept {}
    dict for {name inst} $cells {
        set master [$inst getMaster]
        if {[is_flop $master]} {
            lappend kept $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                set load_name [[$load getInst] getName]
                if {[$load isInputSignal] && [dict exists $cells $load_name]} {
                    lappend kept $inst
                    break
                }
            }
        }
    }
    return [lsort -unique $kept]
}

# Absolute x of the middle of a macro pin
proc pin_x {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set pin [lindex [[$iterm getMTerm] getMPins] 0]
    set geometry [lindex [$pin getGeometry] 0]
    set x [expr {([$geometry xMin] + [$geometry xMax]) / 2.0}]
    if {[$inst getOrient] in {MY R180}} {
        set x [expr {$width - $x}]
    }
    return [expr {[$box xMin] + $x}]
}

# Mean x of the read pins in the fan-in of a cell, within the capture cells
proc read_pin_x {inst members} {
    set total 0.0
    set count 0
    set frontier [list $inst]
    set seen [dict create]
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set source [$driver getInst]
                    if {[[$source getMaster] isBlock]} {
                        set total [expr {$total + [pin_x $driver]}]
                        incr count
                    } elseif {[lsearch -exact $members $source] >= 0 && ![dict exists $seen [$source getName]]} {
                        dict set seen [$source getName] 1
                        lappend next $source
                    }
                }
            }
        }
        set frontier $next
    }
    if {$count == 0} {
        return -1
    }
    return [expr {$total / $count / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place a row of cells at their wanted x, pushed apart to the right where they meet
proc place_row {wanted y x_min x_max} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set next $x_min
    foreach entry [lsort -real -index 1 $wanted] {
        lassign $entry inst x
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set x [expr {max([snap_x [expr {$x - $width / 2}]], $next)}]
        if {$x + $width > $x_max} {
            utl::error FLW 915 "macros: capture row at y $y overflows at [$inst getName]"
        }
        $inst setOrient [expr {round(($y - $::icb_core_y1) / 3.78) % 2 ? "MX" : "R0"}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set next [snap_x [expr {$x + $width + 0.48 + 0.479}]]
    }
}

# Place each capture register and its bank mux in the middle of the pin channel,
# under the read pins of its bit. They stay FIRM, so the placer builds the rest
# around them. Soft blockages keep other logic out of the rest of the channel,
# which only the read wires and the ties need.
foreach entry $channels {
    lassign $entry array buffer bank0 bank1 x1 y1 x2 y2
    set cells [capture_cells [list $bank0 $bank1]]
    set flops {}
    set logic {}
    foreach inst $cells {
        set x [read_pin_x $inst $cells]
        if {$x < 0} {
            utl::error FLW 916 "macros: [$inst getName] has no read pin in its fan-in"
        }
        if {[is_flop [$inst getMaster]]} {
            lappend flops [list $inst $x]
        } else {
            lappend logic [list $inst $x]
        }
    }
    set name capture_${array}_$buffer
    if {[llength $flops] != 64} {
        utl::error FLW 914 "macros: $name has [llength $flops] capture flops, not 64"
    }
    set middle [snap_y [expr {($y1 + $y2) / 2 - $row_height / 2}]]
    set upper {}
    set lower {}
    set index 0
    foreach entry [lsort -real -index 1 $flops] {
        if {$index % 2} {
            lappend lower $entry
        } else {
            lappend upper $entry
        }
        incr index
    }
    place_row $logic $middle $x1 $x2
    place_row $upper [expr {$middle + $row_height}] $x1 $x2
    place_row $lower [expr {$middle - $row_height}] $x1 $x2
    foreach {low high} [list [expr {$y1 + $halo}] [expr {$middle - $row_height}] \
        [expr {$middle + 2 * $row_height}] [expr {$y2 - $halo}]] {
        if {$high - $low > 0.5} {
            set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] \
                [expr {round($low * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($high * $dbu)}]]
            $blockage setSoft
        }
    }
    puts [format "macros: %s placed in rows %.2f to %.2f: %d flops, %d mux cells" \
        $name [expr {$middle - $row_height}] [expr {$middle + 2 * $row_height}] [llength $flops] [llength $logic]]
}
