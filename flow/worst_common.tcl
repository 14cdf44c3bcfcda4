# Worst path of a group

# Print and return the worst path end of a group, with a prefix for the
# report's lines. A group with no timed path fails the session.
proc ::icb_worst {prefix label check arguments} {
    set path_ends [find_timing_paths -path_delay $check {*}$arguments -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
        puts "$prefix: FAIL no timed path for $label"
        exit 1
    }
    set worst {}
    foreach path_end $path_ends {
        lappend worst [list [$path_end slack] $path_end]
    }
    set path_end [lindex [lsort -real -index 0 $worst] 0 1]
    puts [format "%s: %-22s %s slack %+.3f ns from %s to %s" $prefix $label $check \
        [expr {[$path_end slack] * 1e9}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    return $path_end
}
