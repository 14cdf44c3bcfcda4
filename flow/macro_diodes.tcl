# Antenna diodes at the macros

# Put a diode beside every macro input and beside every gate that a macro
# drives. The macro abstracts carry no antenna values, so the router's own
# antenna repair cannot see these nets.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master == "NULL"} {
    utl::error FLW 930 "diodes: sg13g2_antennanp not found"
}

proc icb_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc icb_add_diode {block master net iterm index} {
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master "macro_diode_$index"]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

# Collect the pins first, so new diodes don't join the loop
set targets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [icb_tied $net]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend targets [list $net $iterm]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend targets [list $net $load]
                }
            }
        }
    }
}

# Add the diodes and legalize them
set index 0
foreach target $targets {
    lassign $target net iterm
    icb_add_diode $block $diode_master $net $iterm $index
    incr index
}
puts "diodes: $index added at macro pins and macro loads"
global_connect
detailed_placement
check_placement -verbose
