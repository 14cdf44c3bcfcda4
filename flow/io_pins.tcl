# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set half [expr {$width / 2}]

# Find the south band from the map macros
set band_top 0
set map_x1 $width
set map_x2 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
        set box [$inst getBBox]
        set band_top [expr {max($band_top, [$box yMax] / double($dbu))}]
        set map_x1 [expr {min($map_x1, [$box xMin] / double($dbu))}]
        set map_x2 [expr {max($map_x2, [$box xMax] / double($dbu))}]
    }
}
if {$band_top == 0} {
    utl::error FLW 920 "pins: map macros not found"
}

# Find the inner edges of the buffer columns. Nets from pins above a
# column would cross the macros on Metal5 alone, between the grid straps.
set west_edge 0
set east_edge $width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set box [$inst getBBox]
        if {[$box xMax] / double($dbu) < $half} {
            set west_edge [expr {max($west_edge, [$box xMax] / double($dbu))}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin] / double($dbu))}]
        }
    }
}
if {$west_edge == 0 || $east_edge == $width} {
    utl::error FLW 922 "pins: buffer macros not found"
}
set margin 50.0

# The core clock enters beside the map macros, the nearest point of the
# south edge to the middle of its sinks, so that its trunk to the tree's
# root is short. At the west end of the edge the trunk was 2.7 mm long and
# took 1.3 ns (clock-2).

# Sort the ports into sides by name
set sides [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }

    # Skip the pass-through pins, which the floorplan has placed
    if {[$bterm getFirstPinPlacementStatus] in {FIRM LOCKED}} {
        continue
    }
    if {[string match img_a_* $name]} {
        set side north_west
    } elseif {[string match img_b_* $name]} {
        set side north_east
    } elseif {[string match pass_out_* $name]} {
        set side east
    } elseif {[regexp {^pass_(in_|clk$|rst_n$)} $name]} {
        set side west
    } elseif {$name == "core_clk"} {
        set side clock
    } elseif {[regexp {^(res_|h|scan_|test_mode$|core_rst_n$)} $name]} {
        set side south
    } else {
        utl::error FLW 921 "pins: port $name has no side"
    }
    dict lappend sides $side $name
}

set regions [dict create \
    north_west "top:[format %.2f [expr {$west_edge + $margin}]]-[format %.2f $half]" \
    north_east "top:[format %.2f $half]-[format %.2f [expr {$east_edge - $margin}]]" \
    south "bottom:*" \
    clock "bottom:[format %.2f [expr {$map_x1 - 40}]]-[format %.2f [expr {$map_x1 - 10}]]" \
    west "left:0-[format %.2f $band_top]" \
    east "right:0-[format %.2f $band_top]"]
dict for {side names} $sides {
    puts "pins: [llength $names] ports on [dict get $regions $side]"
    set_io_pin_constraint -region [dict get $regions $side] -pin_names $names
}

# Leave the edge under the map macros free of pins
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] \
    -exclude bottom:[format %.2f $map_x1]-[format %.2f $map_x2]]
