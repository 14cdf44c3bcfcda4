# Scan flop swap

# Swap every flop for its scan twin before the power grid is built, because
# the stock scan_replace crashes on this kit once the grid exists. The twin
# keeps the instance name, so constraints that name registers still match.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
    utl::error FLW 901 "scan: port scan_en has no net"
}

# Collect the flops first, since the block changes while swapping
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    $scan setDoNotTouch $dont_touch
    incr swapped
}

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan: swapped $swapped flops for scan flops, $plain plain flops left"
if {$plain > 0} {
    utl::error FLW 902 "scan: $plain flops were not swapped"
}
