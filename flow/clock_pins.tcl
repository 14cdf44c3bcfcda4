# Earliest and latest clock pin arrival of one corner

# Run as ICB_VIEW_CORNER=CORNER ICB_VIEWS=DIR ICB_PLATFORM=DIR ICB_SDC=FILE
# ICB_DRIVE=sdc|none sta -no_init -exit flow/clock_pins.tcl. With
# ICB_DRIVE=none the clock ports lose their driving cell, as in the
# session that writes the timing models.
source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(ICB_VIEW_CORNER)
set drive $::env(ICB_DRIVE)
if {$drive ni {sdc none}} {
    puts "clock_pins: FAIL ICB_DRIVE must be sdc or none"
    exit 1
}

# Read the final netlist and its parasitics
read_corner_libraries $corner
read_netlist
read_spef $views/icb_engine_$corner.spef

# Keep drivers off the clock ports when asked
if {$drive == "none"} {
    keep_clock_ports_undriven
}

# Constrain the func mode with the built tree
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN) 0
set ::env(TEST_MODE) 0
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]

# Report the earliest and latest rising arrival of each clock's registers and macros
foreach clock_name {core_clk hclk pass_clk} {
    foreach kind {register macro} {
        set count($kind) 0
        set early($kind) {}
        set late($kind) {}
    }
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set reference [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match RM_* $reference] ? "macro" : "register"}]
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late [get_property $pin arrival_max_rise]
        if {$pin_early eq "" || $pin_late eq ""} {
            puts "clock_pins: FAIL no arrival at [get_full_name $pin]"
            exit 1
        }
        incr count($kind)
        if {$early($kind) eq "" || $pin_early < [lindex $early($kind) 0]} {
            set early($kind) [list $pin_early [get_full_name $pin]]
        }
        if {$late($kind) eq "" || $pin_late > [lindex $late($kind) 0]} {
            set late($kind) [list $pin_late [get_full_name $pin]]
        }
    }
    foreach kind {register macro} {
        if {$count($kind) == 0} {
            continue
        }
        puts [format "clock_pins: %s %s driver %s %5d %s pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
            $corner $clock_name $drive $count($kind) $kind \
            [lindex $early($kind) 0] [lindex $early($kind) 1] [lindex $late($kind) 0] [lindex $late($kind) 1]]
    }
}
puts "clock_pins: done"
