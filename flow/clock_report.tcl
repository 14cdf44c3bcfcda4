# Clock tree skew and insertion delay

# Read the database with both corners and the constraints of the func mode
set odb $::env(ICB_ODB)
set limits_lead [dict create RM_IHPSG13_1P_512x64_c2_bm_bist 0.3 RM_IHPSG13_2P_512x16_c2_bm_bist 0.5]
set platform $::env(ICB_PLATFORM)
define_corners slow fast
foreach corner {slow fast} pattern {*slow_1p08V_125C.lib *fast_1p*V_m*C.lib} {
    foreach lib [glob $platform/lib/$pattern] {
        read_liberty -corner $corner $lib
    }
}
read_db $odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
puts "clocks: read $odb"

# Return {corner {min max}} of the rising clock arrival at a clock pin
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
                continue
            }
            dict lappend found $corner [expr {[$path arrival] * 1e9}]
        }
        $paths finish
    }
    set result {}
    dict for {corner values} $found {
        dict set result $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $result
}

# Sort every register and macro clock pin by its clock
set registers [dict create]
set macros [dict create]
set missing 0
foreach pin [sta::all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr missing
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set master [get_name [get_property [get_property $pin instance] liberty_cell]]
    set arrival [clock_arrival $pin]
    if {[dict size $arrival] == 0} {
        incr missing
        continue
    }
    if {[dict exists $limits_lead $master]} {
        dict lappend macros $clock [list [get_full_name $pin] $master $arrival]
    } else {
        dict lappend registers $clock [list [get_full_name $pin] $arrival]
    }
}
if {$missing > 0} {
    puts "FAIL clocks: $missing clock pins without exactly one clock or without an arrival"
    exit 1
}

# Report insertion delay and skew per clock and corner
set failures 0
set skew_limit [expr {$::env(ICB_SKEW_LIMIT)}]
foreach clock [lsort [dict keys $registers]] {
    foreach corner {slow fast} {
        set low {}
        set high {}
        foreach entry [dict get $registers $clock] {
            lassign [dict get [lindex $entry 1] $corner] early late
            lappend low $early
            lappend high $late
        }
        set insertion_min [tcl::mathfunc::min {*}$low]
        set insertion_max [tcl::mathfunc::max {*}$high]
        set mean [expr {([::tcl::mathop::+ {*}$low] + [::tcl::mathop::+ {*}$high]) / (2.0 * [llength $low])}]
        set skew [expr {$insertion_max - $insertion_min}]
        set verdict ok
        if {$skew > $skew_limit} {
            set verdict "over $skew_limit"
            incr failures
        }
        puts [format "clock %-9s %-4s registers %6d insertion min %.3f mean %.3f max %.3f ns skew %.3f ns %s" \
            $clock $corner [llength $low] $insertion_min $mean $insertion_max $skew $verdict]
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
