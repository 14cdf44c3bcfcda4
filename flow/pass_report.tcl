# Pass-through timing and clock arrival of one corner

# Run as ICB_ODB=FILE ICB_CORNER=slow|fast ICB_STAGE=place|grt|spef
# ICB_PLATFORM=DIR ICB_SDC=FILE [ICB_SPEF=FILE] openroad -no_init -exit
# flow/pass_report.tcl, one corner a session. Slow reports setup, fast hold.
set platform $::env(ICB_PLATFORM)
set corner $::env(ICB_CORNER)
set stage $::env(ICB_STAGE)
set check [dict get {slow max fast min} $corner]

# Read the libraries and the database
source flow/views_common.tcl
read_corner_libraries [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_db $::env(ICB_ODB)
source $platform/setRC.tcl

# Estimate the wires of the stage, route them globally or read them
set ::env(MIN_ROUTING_LAYER) Metal1
set ::env(MAX_ROUTING_LAYER) TopMetal1
if {$stage == "place"} {
    estimate_parasitics -placement
} elseif {$stage == "grt"} {
    source flow/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
} elseif {$stage != "spef"} {
    puts "pass_report: FAIL unknown stage $stage"
    exit 1
}

# Read the constraints of the function mode, with the tree built after placement
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN) 0
set ::env(TEST_MODE) 0
set ::clock_tree_built [expr {$stage != "place"}]
source $::env(ICB_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$stage == "spef"} {
    read_spef $::env(ICB_SPEF)
}
puts "pass_report: $corner corner, $check paths of $::env(ICB_ODB) ($stage)"

# Find the stage registers
source flow/pass_common.tcl
source flow/clock_arrival.tcl
set names [dict create]
foreach entry [::icb_pass_stages] {
    lassign $entry inst number
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        dict set names [$inst getName] $number
    }
}
set first {}
set second {}
foreach cell [all_registers -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $names $name]} {
        if {[dict get $names $name] == 1} {
            lappend first $cell
        } else {
            lappend second $cell
        }
    }
}
if {[llength $first] != 129 || [llength $second] != 129} {
    puts "pass_report: FAIL found [llength $first] stage 1 and [llength $second] stage 2 registers, not 129 each"
    exit 1
}

# Return the pin of a cell by its Liberty name
proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] == $name} {
            return $pin
        }
    }
    puts "pass_report: FAIL no pin $name on [get_full_name $cell]"
    exit 1
}
set second_data {}
foreach cell $second {
    lappend second_data [pin_of $cell D]
}

# Report the worst slack of a group of paths
source flow/worst_common.tcl
proc worst {label arguments} {
    return [::icb_worst pass_report $label $::check $arguments]
}
report_worst_slack -max -digits 3
worst "pass-through in" [list -from [get_ports {pass_rst_n pass_in_valid pass_in_data*}]]
worst "pass-through out" [list -to [get_ports {pass_out_valid pass_out_data*}]]
set crossing [worst "stage 1 to stage 2" [list -from $first -to $second_data]]
worst "core_clk" [list -to [get_clocks core_clk]]

# Show the worst crossing path in full
report_checks -path_delay $check -from $first -to $second_data -format full_clock_expanded -digits 3

# Arrival of pass_clk at the stage registers, which are all on port paths
if {$::clock_tree_built} {
    foreach group {first second} label {"stage 1" "stage 2"} {
        set values {}
        foreach cell [set $group] {
            # One corner is loaded, whatever its name
            set arrival [::icb_clock_arrival [pin_of $cell CLK]]
            if {[dict exists $arrival pass_clk]} {
                lassign [lindex [dict values [dict get $arrival pass_clk]] 0] early late
                lappend values [expr {($early + $late) / 2.0}]
            }
        }
        if {[llength $values] != 129} {
            puts "pass_report: FAIL pass_clk arrival found at [llength $values] of 129 $label registers"
            exit 1
        }
        set arrivals($group) $values
        puts [format "pass_report: pass_clk at %s, mean %.3f min %.3f max %.3f ns" $label \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set all [concat $arrivals(first) $arrivals(second)]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set deviation 0
    foreach value $all {
        set deviation [expr {max($deviation, abs($value - $mean))}]
    }
    puts [format "pass_report: pass_clk insertion %.3f ns (mean), port skew %.3f ns from the mean, spread %.3f ns" \
        $mean $deviation [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
puts "pass_report: done"
