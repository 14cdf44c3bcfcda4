# Clock branch balancing and macro clock lead

source $::env(ICB_ROOT)/flow/clock_arrival.tcl

set ::icb_clock core_clk
set ::icb_corner slow
set ::icb_branch_tolerance 0.1
set ::icb_buffer sg13g2_buf_2
set ::icb_fanout_limit 8
set ::icb_taken [dict create]

proc ::icb_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Return the clock gate whose branch a clock pin hangs on, or root
proc ::icb_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
        set driver [::icb_driver $net]
        if {$driver == "NULL"} {
            return root
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input == "NULL"} {
            return root
        }
        set net [$input getNet]
    }
    return root
}

# Return {branch {pin arrival ...}} for the registers of the clock
proc ::icb_branch_arrivals {} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
            continue
        }
        set arrival [::icb_clock_mid $pin $::icb_clock $::icb_corner]
        if {$arrival == ""} {
            continue
        }
        dict lappend found [::icb_branch [sta::sta_to_db_pin $pin]] $arrival
    }
    return $found
}

proc ::icb_mean {values} {
    return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ::icb_overall_mean {branches} {
    set all {}
    dict for {branch values} $branches {
        lappend all {*}$values
    }
    return [::icb_mean $all]
}

# Put a buffer between pins of one net and the net that drives them
proc ::icb_buffer_ahead {iterms x y name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::icb_buffer]
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
}

# Measure the lead of a macro clock pin on its unit's registers
proc ::icb_unit_mean {unit} {
    set values {}
    foreach pin [sta::all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $unit.* $name] || [string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
            continue
        }
        set arrival [::icb_clock_mid $pin $::icb_clock $::icb_corner]
        if {$arrival != ""} {
            lappend values $arrival
        }
    }
    return [::icb_mean $values]
}

# Remove the buffers ahead of a clock net that lost its last load
proc ::icb_drop_unloaded {net} {
    while {$net != "NULL" && [llength [$net getITerms]] == 1} {
        set driver [::icb_driver $net]
        if {$driver == "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Hang a clock pin on the net up its branch whose arrival comes closest to
# the wanted one, on a net with room under the fanout limit, and remove the
# buffers left without loads
proc ::icb_hang_higher {pin wanted} {
    set iterm [sta::sta_to_db_pin $pin]
    set best_net [$iterm getNet]
    set best_error [expr {abs([::icb_clock_mid $pin $::icb_clock $::icb_corner] - $wanted)}]
    set net $best_net
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [::icb_driver $net]
        if {$driver == "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input == "NULL"} {
            break
        }
        set net [$input getNet]
        set arrival [::icb_clock_mid [sta::find_pin [$inst getName]/A] $::icb_clock $::icb_corner]
        if {$arrival == ""} {
            break
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads < $::icb_fanout_limit && ![dict exists $::icb_taken [$net getName]] && \
            abs($arrival - $wanted) < $best_error} {
            set best_error [expr {abs($arrival - $wanted)}]
            set best_net $net
        }
    }
    if {$best_net == [$iterm getNet]} {
        return ""
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $best_net
    dict set ::icb_taken [$best_net getName] 1
    ::icb_drop_unloaded $old
    return [list [$best_net getName] $best_error]
}

# Hang each late gated branch higher up the tree, by the time that its
# registers arrive after the clock's mean
set block [ord::get_db_block]
set branches [::icb_branch_arrivals]
set reference [::icb_overall_mean $branches]
set raised 0
dict for {branch values} $branches {
    set late [expr {[::icb_mean $values] - $reference}]
    if {$branch == "root" || $late < $::icb_branch_tolerance} {
        continue
    }
    set pin [sta::find_pin $branch/CLK]
    set wanted [expr {[::icb_clock_mid $pin $::icb_clock $::icb_corner] - $late}]
    set moved [::icb_hang_higher $pin $wanted]
    if {$moved != ""} {
        puts [format "raise: branch %s of %d registers %.3f ns late, gate moved to %s, %.3f ns from its target" \
            $branch [llength $values] $late {*}$moved]
        incr raised
    } else {
        puts [format "raise: branch %s of %d registers %.3f ns late, no earlier net found" \
            $branch [llength $values] $late]
    }
}
puts "raise: $raised late branches hung higher"
estimate_parasitics -placement
report_worst_slack -max -digits 3

# Delay each early gated branch with buffers ahead of its gate
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
    set branches [::icb_branch_arrivals]
    set reference [::icb_overall_mean $branches]
    set changed 0
    dict for {branch values} $branches {
        set early [expr {$reference - [::icb_mean $values]}]
        if {$branch == "root" || $early < $::icb_branch_tolerance} {
            continue
        }
        set gate [$block findInst $branch]
        set box [$gate getBBox]
        set count [expr {max(1, int(round($early / 0.12)))}]
        if {$pass > 0} {
            set count 1
        }
        puts [format "balance: pass %d, branch %s of %d registers %.3f ns early, %d buffers" \
            $pass $branch [llength $values] $early $count]
        for {set index 0} {$index < $count} {incr index} {
            ::icb_buffer_ahead [list [$gate findITerm CLK]] [$box xMin] [$box yMin] clock_balance_$added
            incr added
        }
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
puts "balance: $added buffers ahead of clock gates"

# Even out single registers. A late register moves to a nearby leaf of
# its own branch that arrives near the mean and has room, and the registers
# of an early leaf get a buffer of their own. These are the ends of the
# spread: registers on a trunk, on a repair buffer or on an upper level of
# a branch.
set leaf_tolerance 0.15
set leaf_reach [expr {150 * [$block getDbUnitsPerMicron]}]
set leaf_buffers 0
set leaf_moved 0
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    report_worst_slack -max -digits 3
    set leaves [dict create]
    set all {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
            continue
        }
        set arrival [::icb_clock_mid $pin $::icb_clock $::icb_corner]
        if {$arrival == ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend leaves [[$iterm getNet] getName] [list $iterm $arrival]
        lappend all $arrival
    }
    set reference [::icb_mean $all]

    # List the leaves that can take a register
    set open_leaves {}
    dict for {net_name entries} $leaves {
        set arrivals {}
        foreach entry $entries {
            lappend arrivals [lindex $entry 1]
        }
        set net [$block findNet $net_name]
        set driver [::icb_driver $net]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$driver == "NULL" || $loads >= $::icb_fanout_limit || \
            abs([::icb_mean $arrivals] - $reference) > 0.05} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lappend open_leaves [list $net $x $y [::icb_branch [lindex $entries 0 0]]]
    }

    set changed 0
    set taken [dict create]
    dict for {net_name entries} $leaves {
        set arrivals {}
        foreach entry $entries {
            lappend arrivals [lindex $entry 1]
        }
        set offset [expr {[::icb_mean $arrivals] - $reference}]
        if {$offset < -$leaf_tolerance} {
            set iterms {}
            set sum_x 0
            set sum_y 0
            foreach entry $entries {
                set iterm [lindex $entry 0]
                lappend iterms $iterm
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $iterms]}]
            set y [expr {$sum_y / [llength $iterms]}]
            set count [expr {max(1, int(round(-$offset / 0.12)))}]
            puts [format "leaf: pass %d, %s of %d registers %.3f ns early, %d buffers" \
                $pass $net_name [llength $entries] [expr {-$offset}] $count]
            for {set index 0} {$index < $count} {incr index} {
                ::icb_buffer_ahead $iterms $x $y clock_leaf_$leaf_buffers
                incr leaf_buffers
            }
            incr changed
            continue
        }
        foreach entry $entries {
            lassign $entry iterm arrival
            if {$arrival - $reference < $leaf_tolerance} {
                continue
            }
            set branch [::icb_branch $iterm]
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            set best_distance $leaf_reach
            foreach candidate $open_leaves {
                lassign $candidate net leaf_x leaf_y leaf_branch
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$leaf_branch == $branch && $distance < $best_distance && \
                    [dict get [dict merge [dict create [$net getName] 0] $taken] [$net getName]] < 2 && \
                    [llength [$net getITerms]] <= $::icb_fanout_limit} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best == ""} {
                puts [format "leaf: pass %d, %s %.3f ns late, no leaf within reach" \
                    $pass [[$iterm getInst] getName] [expr {$arrival - $reference}]]
                continue
            }
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $best
            ::icb_drop_unloaded $old
            dict incr taken [$best getName]
            incr leaf_moved
            incr changed
            puts [format "leaf: pass %d, %s %.3f ns late, moved to %s %.0f um away" \
                $pass [[$iterm getInst] getName] [expr {$arrival - $reference}] [$best getName] \
                [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        }
    }
    if {$changed == 0} {
        break
    }
}
puts "leaf: $leaf_moved late registers moved, $leaf_buffers buffers ahead of early leaves"

# Hang each macro clock pin where the arrival comes closest to its target lead.
# The read ports of the map and the queue lead by 0.1 ns less than their
# limits, since a pin lands on the nearest net up its branch. Their reads
# into the fill logic were 18 of the 20 worst setup paths (closure-1).
set targets [dict create \
    unwrap.phase_map.macro/A_CLK 0.4 \
    unwrap.fill_queue.macro/A_CLK 0.2]
foreach pin [sta::all_registers -clock_pins] {
    if {![string match RM_IHPSG13_1P_512x64* [[[$pin instance] cell] name]] && \
        ![dict exists $targets [get_full_name $pin]]} {
        continue
    }
    set name [get_full_name $pin]
    set target 0.15
    if {[dict exists $targets $name]} {
        set target [dict get $targets $name]
    }
    set unit [lindex [split $name .] 0]
    set moved [::icb_hang_higher $pin [expr {[::icb_unit_mean $unit] - $target}]]
    if {$moved != ""} {
        puts [format "lead: %s moved to %s, %.3f ns from its target" $name {*}$moved]
    }
}
estimate_parasitics -placement
