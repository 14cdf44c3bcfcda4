# Steps that both ECO rounds on the routed database share: loading the
# routed design with the extracted wires, recording the pins of every net,
# and routing again the nets that a round changed. Sourced by eco.tcl and
# eco_pins.tcl.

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

proc icb_report {tag stage} {
    puts "$tag: $stage"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    puts "$tag: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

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

# Unroute each net whose pins changed or moved since `before`, route
# again, repair the antennas of the new wires as the routing stage does,
# fill, and write the database and constraints as `stem`
proc icb_reroute {tag before stem} {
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
    puts "$tag: $rerouted nets to route again"
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
    detailed_route {*}$route_args

    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    orfs_write_db $::env(RESULTS_DIR)/$stem.odb
    orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc
}
