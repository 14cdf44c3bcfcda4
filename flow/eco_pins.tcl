# Macro pin repair on the routed database

source [file join [file dirname [info script]] eco_common.tcl]
icb_report eco_pins "routed"
set before [icb_pins]

# Let global routing follow every change from here on
remove_fillers
global_route -start_incremental

# Upsize the buffers that drive a pin over the flow's slew limit. The
# first ECO's wire buffers are often the smallest size, and their routed
# nets came out longer than estimated. A test-enable net of eight clock
# gates on the smallest buffer reached 1.598 ns at sign-off (closure-1),
# so every cell's pins are read, not only the macros'.
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow -digits 3
set violators [sta::redirect_string_end]
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [string map {\\ {}} [$inst getName]] $inst
}
set done [dict create]
set resized 0
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name port limit slew]} {
        continue
    }
    if {![dict exists $cells $name]} {
        puts "eco_pins: $name/$port slew $slew ns over $limit, no such cell"
        continue
    }
    set inst [dict get $cells $name]
    set net [[$inst findITerm $port] getNet]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[dict exists $done [$cell getName]]} {
            continue
        }
        dict set done [$cell getName] 1
        if {[dict exists $stronger $master]} {
            replace_cell [$cell getName] [dict get $stronger $master]
            puts "eco_pins: $name/$port slew $slew ns over $limit, [$cell getName] $master to [dict get $stronger $master]"
            incr resized
        } else {
            puts "eco_pins: $name/$port slew $slew ns over $limit, driver [$cell getName] $master left"
        }
    }
}
puts "eco_pins: $resized drivers upsized"

# Upsize the clock buffers whose register clock pins are slow. Sign-off
# allows 150 ps at the typical corner, about 0.23 ns at the slow one. A
# leaf buffer on the smallest size with four flops 250 um apart reached
# 165 ps (release-5), while every other register stayed under 0.16 ns.
set clock_slew 0.22
set clock_resized 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    set name [string range [get_full_name $pin] 0 end-4]
    if {$slew <= $clock_slew || ![dict exists $cells $name]} {
        continue
    }
    set inst [dict get $cells $name]
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    foreach driver [[[$inst findITerm CLK] getNet] getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[dict exists $done [$cell getName]]} {
            continue
        }
        dict set done [$cell getName] 1
        if {[dict exists $stronger $master]} {
            replace_cell [$cell getName] [dict get $stronger $master]
            puts [format "eco_pins: %s slew %.3f ns over %.2f, %s %s to %s" [get_full_name $pin] $slew $clock_slew \
                [$cell getName] $master [dict get $stronger $master]]
            incr clock_resized
        } else {
            puts [format "eco_pins: %s slew %.3f ns over %.2f, driver %s %s left" [get_full_name $pin] $slew $clock_slew \
                [$cell getName] $master]
        }
    }
}
puts "eco_pins: $clock_resized clock drivers upsized"

# Take out each trunk clock buffer that only drives another buffer. The
# pair in a row made a port register 0.51 ns late against the mean.
set removed 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set load [lindex $loads 0]
    puts "eco_pins: [$inst getName] removed, [[$load getInst] getName] driven from [$input getName]"
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "eco_pins: $removed trunk clock buffers removed"

# Repair the hold that faster drivers and clocks may have taken
repair_timing -hold -hold_margin $::env(ICB_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
icb_report eco_pins "repaired, before routing"

icb_reroute eco_pins $before 5_5_pins
