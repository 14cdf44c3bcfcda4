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

# Split clock nets over Liberty's fanout limit. A gated branch that spans
# less than one buffer distance gets no branching level, and its root
# buffer drove up to 32 leaf buffers (closure-1). The loads are halved
# along the longer side of their box until each part fits under the limit,
# and each part gets a buffer at its centre.
proc icb_split_loads {loads parts} {
    if {$parts <= 1} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach entry $loads {
        lappend xs [lindex $entry 1]
        lappend ys [lindex $entry 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $loads]
    set first_parts [expr {$parts / 2}]
    set cut [expr {int(round([llength $sorted] * $first_parts / double($parts)))}]
    return [concat [icb_split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [icb_split_loads [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

set fanout_limit 8
set split_buffers 0
set pending {}
foreach net [$block getNets] {
    if {[$net getSigType] == "CLOCK"} {
        lappend pending $net
    }
}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set parts [expr {min($fanout_limit, ([llength $loads] + $fanout_limit - 1) / $fanout_limit)}]
    foreach group [icb_split_loads $loads $parts] {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach entry $group {
            lassign $entry pin x y
            lappend pins [sta::find_pin $pin]
            incr sum_x $x
            incr sum_y $y
        }
        set units [expr {double([$block getDefUnits]) * [llength $group]}]
        set name clkbuf_split_$split_buffers
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] -load_pins $pins \
            -location [list [expr {$sum_x / $units}] [expr {$sum_y / $units}]] \
            -buffer_name $name -net_name clknet_split_$split_buffers]
        set output [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
        $output setSigType CLOCK
        lappend pending $output
        incr split_buffers
    }
    puts "cts: [$net getName] of [llength $loads] loads split in $parts"
}
puts "cts: $split_buffers buffers split clock nets over the fanout limit"

# Buffer the pass_clk port net at the pin and half way to the tree's root.
# The tree builder roots the tree at the middle of its sinks, 1.45 mm from
# the west pin, and that wire alone gave 0.36 ns of slew at the root (paths-3).
set port_net [[$block findBTerm pass_clk] getNet]
set port_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$port_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend port_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr sum_x $x
    incr sum_y $y
}
set units [expr {double([$block getDefUnits])}]
set pin_box [[lindex [[$block findBTerm pass_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
set load_x [expr {$sum_x / $units / [llength $port_loads]}]
set load_y [expr {$sum_y / $units / [llength $port_loads]}]
set previous [$port_net getName]
foreach {name fraction} {clkbuf_port_pass_clk 0.0 clkbuf_port_pass_clk_mid 0.5} {
    set location [list [expr {$pin_x + 20 + $fraction * ($load_x - $pin_x - 20)}] [expr {$pin_y + $fraction * ($load_y - $pin_y)}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [sta::find_net $previous] -load_pins [lmap pin $port_loads {sta::find_pin $pin}] \
        -location $location -buffer_name $name -net_name clknet_$name]
    set previous [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName]
    [$block findNet $previous] setSigType CLOCK
    puts "cts: $name at $location"
}

# Balance the gated branches and set the macro clock leads of the plan
source $::env(ICB_ROOT)/flow/cts_balance.tcl

# Repair the nets that the tree builder stretched. It moves each clock
# gate to the middle of its registers, up to 450 um, which left the
# test-enable and enable nets of the gates at up to 1.44 ns of slew.
estimate_parasitics -placement
repair_design_helper

# Repair setup at the slow corner and hold at the fast corner
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Check that the pass-through stages kept their sites
source $::env(ICB_ROOT)/flow/pass_kept.tcl
