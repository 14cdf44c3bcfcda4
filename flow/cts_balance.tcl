# Clock branch balancing and macro clock lead

source $::env(ICB_ROOT)/flow/clock_arrival.tcl

set ::icb_clock core_clk
set ::icb_corner slow
set ::icb_branch_tolerance 0.1
set ::icb_buffer sg13g2_buf_2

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

# Put a buffer between a pin and the net that drives it
proc ::icb_buffer_ahead {iterm x y index} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::icb_buffer]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master "clock_balance_$index"]
    set output [odb::dbNet_create $block "clock_balance_net_$index"]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
}

# Delay each early gated branch with buffers ahead of its gate
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
            ::icb_buffer_ahead [$gate findITerm CLK] [$box xMin] [$box yMin] $added
            incr added
        }
        incr changed
    }
    if {$changed == 0} {
        break
    }
}
puts "balance: $added buffers ahead of clock gates"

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

# Hang each macro clock pin higher up its branch, where the arrival comes
# closest to its target lead, and remove the buffers left without loads
set targets [dict create \
    unwrap.phase_map.macro/A_CLK 0.35]
estimate_parasitics -placement
report_worst_slack -max -digits 3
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
    set wanted [expr {[::icb_unit_mean $unit] - $target}]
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
        if {abs($arrival - $wanted) < $best_error} {
            set best_error [expr {abs($arrival - $wanted)}]
            set best_net $net
        }
    }
    if {$best_net != [$iterm getNet]} {
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $best_net
        puts [format "lead: %s moved to %s, %.3f ns from its target" $name [$best_net getName] $best_error]

        # Remove buffers that now drive nothing
        while {$old != "NULL" && [llength [$old getITerms]] == 1} {
            set driver [::icb_driver $old]
            if {$driver == "NULL"} {
                break
            }
            set inst [$driver getInst]
            set next [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            set old $next
        }
    }
}
estimate_parasitics -placement
