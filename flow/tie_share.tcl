# Shared tie cells

# The floorplan's fanout repair gives every tied pin a tie cell of its own,
# about 16,000 in all, most of them on the reset pins of registers that
# have no reset. Once the cells have their places, the loads in one square
# share a tie, up to Liberty's fanout limit, and the spare ties go.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_square [expr {round(40.0 * $dbu)}]

proc icb_pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    # Collect the loads of each tie by square
    set squares [dict create]
    set ties {}
    set kept_alone 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] != $master_name} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net == "NULL"} {
            continue
        }
        # Leave the spare cells' ties and those that drive a port as they are
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            incr kept_alone
            continue
        }
        lappend ties $inst
        foreach load [$net getITerms] {
            if {[$load getInst] == $inst} {
                continue
            }
            lassign [icb_pin_center $load] x y
            dict lappend squares [list [expr {$x / $tie_square}] [expr {$y / $tie_square}]] [list $x $y $load]
        }
    }

    # Hang each group of up to eight loads on one tie beside them
    set spare $ties
    set used 0
    foreach key [lsort [dict keys $squares]] {
        set loads [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $key]]]
        for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
            set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
            set tie [lindex $spare 0]
            set spare [lrange $spare 1 end]
            set net [[$tie findITerm $port] getNet]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry x y load
                incr sum_x $x
                incr sum_y $y
                if {[$load getNet] != $net} {
                    $load disconnect
                    $load connect $net
                }
            }
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            incr used
        }
    }

    # Remove the ties left without loads
    foreach tie $spare {
        set net [[$tie findITerm $port] getNet]
        odb::dbInst_destroy $tie
        if {$net != "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts [format "ties: %s %d before, %d after for %d squares, %d removed, %d on ports kept" \
        $master_name [llength $ties] $used [dict size $squares] [llength $spare] $kept_alone]
}

# Connect the supplies of the buffers that repair has added
global_connect

# Check that the pass-through stages kept their sites
source $::env(ICB_ROOT)/flow/pass_kept.tcl
