# Clock tree skew and insertion delay

# Read the database with both corners and the constraints of the func mode
set odb $::env(ICB_ODB)
set platform $::env(ICB_PLATFORM)
define_corners slow fast
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
foreach corner {slow fast} cells {sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_fast_1p32V_m40C} \
    suffix {slow_1p08V_125C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/$cells.lib
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/${macro}_$suffix.lib
    }
}
read_db $odb
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN) 0
set ::env(TEST_MODE) 0
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
puts "clocks: read $odb"

# Read the extracted wires of a final layout, or estimate them from the placement
if {[info exists ::env(ICB_SPEF_DIR)]} {
    foreach corner {slow fast} name {slow_1p08V_125C fast_1p32V_m40C} {
        set spef [glob -nocomplain $::env(ICB_SPEF_DIR)/*$name.spef]
        if {[llength $spef] != 1} {
            puts "FAIL clocks: no single SPEF of corner $name in $::env(ICB_SPEF_DIR)"
            exit 1
        }
        read_spef -corner $corner [lindex $spef 0]
        puts "clocks: $corner wires from [lindex $spef 0]"
    }
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "clocks: wires estimated from the placement"
}

# Update arrivals everywhere before reading them pin by pin
report_worst_slack -max -digits 3

source [file join [file dirname [info script]] clock_arrival.tcl]

# Return the clock gate ahead of a clock pin, or root
proc clock_gate_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net != "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == ""} {
            return root
        }
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input == "NULL"} {
            return root
        }
        set net [$input getNet]
    }
    return root
}

# Return the tree cells between a clock pin and its port, nearest first
proc clock_path_cells {pin} {
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net != "NULL" && [llength $cells] < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == ""} {
            break
        }
        lappend cells [$driver getName]
        set input [$driver findITerm CLK]
        if {$input == "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input == "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $cells
}

# Sort every register and macro clock pin by its clock
set registers [dict create]
set macros [dict create]
set levels [dict create]
set tree_cells [dict create]
set missing 0
set spares 0
foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    # Spare flip-flops have their clock tied low
    if {[regexp {^spare_[0-9]+_[0-9]+_flop_[0-9]+/CLK$} [get_full_name $pin]]} {
        incr spares
        continue
    }
    set arrival [::icb_clock_arrival $pin]
    if {[dict size $arrival] != 1} {
        puts "clocks: [get_full_name $pin] has [dict size $arrival] clocks"
        incr missing
        continue
    }
    set clock [lindex [dict keys $arrival] 0]
    set arrival [dict get $arrival $clock]
    if {[string match RM_IHPSG13_* $master]} {
        dict lappend macros $clock [list [get_full_name $pin] $master $arrival]
    } else {
        dict lappend registers $clock [list [get_full_name $pin] $arrival [clock_gate_of $pin]]
    }
    set cells [clock_path_cells $pin]
    dict lappend levels $clock [llength $cells]
    foreach cell $cells {
        dict set tree_cells $clock $cell 1
    }
}
puts "clocks: $spares spare flip-flops left out"
if {$missing > 0} {
    puts "FAIL clocks: $missing clock pins without exactly one clock"
    exit 1
}

# Report the tree's size and depth per clock
foreach clock [lsort [dict keys $levels]] {
    set block [ord::get_db_block]
    set buffers 0
    set gates 0
    foreach cell [dict keys [dict get $tree_cells $clock]] {
        if {[string match *lgcp* [[[$block findInst $cell] getMaster] getName]]} {
            incr gates
        } else {
            incr buffers
        }
    }
    set depths [dict get $levels $clock]
    puts [format "tree %-9s buffers %5d clock gates %3d levels min %d max %d from the port" \
        $clock $buffers $gates [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}

# Report insertion delay and skew per clock and corner. Each register's
# arrival is the middle of its early and late arrival, so that the 5%
# derates don't count as skew.
set failures 0
set skew_limit [expr {$::env(ICB_SKEW_LIMIT)}]
foreach clock [lsort [dict keys $registers]] {
    foreach corner {slow fast} {
        set arrivals {}
        set earliest {}
        foreach entry [dict get $registers $clock] {
            lassign [dict get [lindex $entry 1] $corner] early late
            lappend arrivals [list [expr {($early + $late) / 2.0}] [lindex $entry 0]]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] first first_name
        lassign [lindex $arrivals end] last last_name
        set total 0.0
        foreach entry $arrivals {
            set total [expr {$total + [lindex $entry 0]}]
        }
        set mean [expr {$total / [llength $arrivals]}]
        set skew [expr {$last - $first}]
        set verdict ok
        if {$skew > $skew_limit} {
            set verdict "over $skew_limit"
            incr failures
        }
        puts [format "clock %-9s %-4s registers %6d insertion min %.3f mean %.3f max %.3f ns skew %.3f ns %s" \
            $clock $corner [llength $arrivals] $first $mean $last $skew $verdict]
        puts "clock $clock $corner earliest $first_name, latest $last_name"
        dict set means $clock $corner $mean
    }
}

# Report each clock gate's branch at the slow corner, latest first
foreach clock [lsort [dict keys $registers]] {
    set branches [dict create]
    foreach entry [dict get $registers $clock] {
        lassign [dict get [lindex $entry 1] slow] early late
        dict lappend branches [lindex $entry 2] [expr {($early + $late) / 2.0}]
    }
    set rows {}
    dict for {gate arrivals} $branches {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend rows [list $mean $gate [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row mean gate count first last
        puts [format "branch %-9s slow %-40s registers %6d insertion min %.3f mean %.3f max %.3f ns, mean %+.3f ns on the clock's" \
            $clock $gate $count $first $mean $last [expr {$mean - [dict get $means $clock slow]}]]
    }
}

# Report the lead of each macro clock pin on the mean arrival at the
# registers of its own unit. The map's read port may lead by 0.5 ns, every
# other macro pin by 0.3 ns.
foreach clock [lsort [dict keys $macros]] {
    foreach entry [dict get $macros $clock] {
        lassign $entry name master arrival
        set unit [lindex [split $name .] 0]
        set limit 0.3
        if {$name == "unwrap.phase_map.macro/A_CLK"} {
            set limit 0.5
        }
        foreach corner {slow fast} {
            set total 0.0
            set count 0
            foreach register [dict get $registers $clock] {
                if {[string match $unit.* [lindex $register 0]]} {
                    lassign [dict get [lindex $register 1] $corner] early late
                    set total [expr {$total + ($early + $late) / 2.0}]
                    incr count
                }
            }
            lassign [dict get $arrival $corner] early late
            set lead [expr {$total / $count - ($early + $late) / 2.0}]
            set verdict ok
            if {$lead > $limit} {
                set verdict "lead over $limit"
                incr failures
            }
            puts [format "macro %-50s %-4s arrival %.3f ns, lead on %d %s registers %+.3f ns %s" \
                $name $corner [expr {($early + $late) / 2.0}] $count $unit $lead $verdict]
        }
    }
}

if {$failures > 0} {
    puts "FAIL clocks: $failures figures over their limits"
    exit 1
}
puts "PASS clocks: skew within $skew_limit ns and macro leads within their limits"
