# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set band_height 40.0

# Follow a clock pin back through gates and buffers to its port
proc icb_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver == "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next == "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next == "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# First stages of the synchronizers
proc icb_sync_first {inst} {
    return [regexp {(sync|reset)[^.]*\.meta\M} [$inst getName]]
}

proc icb_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order flops up the west half of their area in bands and back down the east
# half, so that a chain starts and ends near the south edge
proc icb_order {flops band} {
    set by_x [lsort -real -command {apply {{first second} {
        expr {[lindex [icb_center $first] 0] < [lindex [icb_center $second] 0] ? -1 : 1}}}} $flops]
    set middle [expr {[llength $by_x] / 2}]
    set order {}
    foreach half [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]] direction {up down} {
        set bands [dict create]
        foreach inst $half {
            lassign [icb_center $inst] x y
            dict lappend bands [expr {int(floor($y / $band))}] $inst
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction == "down"} {
            set keys [lreverse $keys]
        }
        set eastward 1
        foreach key $keys {
            set row [lsort -command {apply {{first second} {
                expr {[lindex [icb_center $first] 0] < [lindex [icb_center $second] 0] ? -1 : 1}}}} \
                [dict get $bands $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Sort the scan flops by clock
set domains [dict create core_clk {} hclk {} pass_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
        continue
    }
    set port [icb_clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        utl::error FLW 940 "scan: no clock port found for [$inst getName] ($port)"
    }
    dict lappend domains $port $inst
}

# Split the core flops into balanced chains, west to east
set core_flops [lsort -command {apply {{first second} {
    expr {[lindex [icb_center $first] 0] < [lindex [icb_center $second] 0] ? -1 : 1}}}} \
    [dict get $domains core_clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [dict get $domains hclk] [dict get $domains pass_clk]

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    # Take the pass-through chain one row at a time, so that it follows the
    # bit order up stage 1 and down stage 2
    set band $band_height
    if {$chain == [llength $chains] - 1} {
        set band 3.78
    }
    set order [icb_order [lindex $chains $chain] $band]
    if {[llength $order] == 0} {
        utl::error FLW 941 "scan: chain $chain is empty"
    }

    # End on a flop that is not a synchronizer's first stage
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [icb_sync_first [lindex $order $tail]]} {
        incr tail -1
    }
    if {$tail < 0} {
        utl::error FLW 942 "scan: chain $chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source == "NULL"} {
            set source [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
            $output connect $source
        }
        puts $report "$chain [$inst getName]"
    }

    # Replace the tie of scan_out by the end of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port connect $source
    if {$old != "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    puts "scan: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $report

# Check that the pass-through stages kept their sites
source $::env(ICB_ROOT)/flow/pass_kept.tcl
