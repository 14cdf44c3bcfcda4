# Clock tree skew and insertion delay

# Read the database with both corners and the constraints of the func mode
set odb $::env(ICB_ODB)
set limits_lead [dict create RM_IHPSG13_1P_512x64_c2_bm_bist 0.3 RM_IHPSG13_2P_512x16_c2_bm_bist 0.5]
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
source $platform/setRC.tcl
estimate_parasitics -placement
puts "clocks: read $odb"

# Update arrivals everywhere before reading them pin by pin
report_worst_slack -max -digits 3

# Return {clock {corner {min max}}} of the rising clock arrival at a clock pin
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} {
                continue
            }
            dict lappend found [list $clock $corner] [expr {[$path arrival] * 1e9}]
        }
        $paths finish
    }
    set result {}
    dict for {key values} $found {
        dict set result {*}$key [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $result
}

# Sort every register and macro clock pin by its clock
set registers [dict create]
set macros [dict create]
set missing 0
foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    set arrival [clock_arrival $pin]
    if {[dict size $arrival] != 1} {
        puts "clocks: [get_full_name $pin] has [dict size $arrival] clocks"
        incr missing
        continue
    }
    set clock [lindex [dict keys $arrival] 0]
    set arrival [dict get $arrival $clock]
    if {[dict exists $limits_lead $master]} {
        dict lappend macros $clock [list [get_full_name $pin] $master $arrival]
    } else {
        dict lappend registers $clock [list [get_full_name $pin] $arrival]
    }
}
if {$missing > 0} {
    puts "FAIL clocks: $missing clock pins without exactly one clock"
    exit 1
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

# Report the lead of each macro clock pin on the mean register arrival
foreach clock [lsort [dict keys $macros]] {
    foreach entry [dict get $macros $clock] {
        lassign $entry name master arrival
        foreach corner {slow fast} {
            lassign [dict get $arrival $corner] early late
            set lead [expr {[dict get $means $clock $corner] - ($early + $late) / 2.0}]
            set limit [dict get $limits_lead $master]
            set verdict ok
            if {$lead > $limit} {
                set verdict "lead over $limit"
                incr failures
            }
            puts [format "macro %-60s %-4s arrival %.3f ns lead %+.3f ns %s" $name $corner $late $lead $verdict]
        }
    }
}

if {$failures > 0} {
    puts "FAIL clocks: $failures figures over their limits"
    exit 1
}
puts "PASS clocks: skew within $skew_limit ns and macro leads within their limits"
