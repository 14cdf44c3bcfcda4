# Timing repair on the built tree

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]

# Give registers far along a trunk net a buffer of their own beside them,
# because the trunk wire to them broke the clock slew limit (route-5)
set block [ord::get_db_block]
set trunk_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
        continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver == "" || ![string match clkbuf_* [$driver getName]] || [string match clkbuf_leaf_* [$driver getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match clkbuf_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 300 * [$block getDefUnits]} {
            lappend far [list $iterm $x $y]
        }
    }
    foreach entry $far {
        lassign $entry iterm x y
        set name clkbuf_trunk_$trunk_buffers
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
            -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
            -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] \
            -buffer_name $name -net_name clknet_trunk_$trunk_buffers]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        incr trunk_buffers
    }
}
puts "cts: $trunk_buffers registers on trunk nets given their own buffer"

# Balance the gated branches and set the macro clock leads of the plan
source $::env(ICB_ROOT)/flow/cts_balance.tcl

# Repair setup at the slow corner and hold at the fast corner
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
