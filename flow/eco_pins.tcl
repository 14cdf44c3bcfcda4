# Macro pin repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints with the built tree, and the extracted wires of each corner
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} file $::env(ICB_ECO_SPEF) {
    read_spef -corner $corner $file
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Record the pins of every net and where their cells stand
proc icb_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}
set before [icb_pins]

# Let global routing follow every change from here on
remove_fillers
global_route -start_incremental

# Upsize the buffers that drive a macro input over the flow's pin limit.
# The first ECO's wire buffers are often the smallest size, and their
# routed nets came out longer than estimated.
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow -digits 3
set violators [sta::redirect_string_end]
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
set block [ord::get_db_block]
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}
set done [dict create]
set resized 0
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name port limit slew]} {
        continue
    }
    if {![dict exists $macros $name]} {
        continue
    }
    set inst [dict get $macros $name]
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
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Unroute each net whose pins changed or moved, and route again
set block [ord::get_db_block]
set rerouted 0
dict for {name entries} [icb_pins] {
    if {[dict exists $before $name] && [dict get $before $name] == $entries} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco_pins: $rerouted nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_pins_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair the antennas of the new wires
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_pins_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_5_pins.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_pins.sdc
