# Clock arrival at a pin

# Return {clock {corner {min max}}} of the rising clock arrival at a pin, in
# ns. Arrivals must be up to date (report_worst_slack updates them).
proc ::icb_clock_arrival {pin} {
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

# Return the middle of the early and late arrival of a clock at a pin
proc ::icb_clock_mid {pin clock corner} {
    set arrival [::icb_clock_arrival $pin]
    if {![dict exists $arrival $clock $corner]} {
        return ""
    }
    lassign [dict get $arrival $clock $corner] early late
    return [expr {($early + $late) / 2.0}]
}
