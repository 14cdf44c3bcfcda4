# Scan chains in the database

# Arguments come from the environment, since openroad takes no script arguments
set database $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_DB_CHAINS)
set chains 10

proc scan_flop {inst} {
    return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

proc scan_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc scan_inverter {inst} {
    return [regexp {^sg13g2_inv} [[$inst getMaster] getName]]
}

# Return the input port or the output pin that drives a net
proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

proc scan_input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Walk back from scan_out through buffers and flops to an input port
proc scan_trace {block chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port == "NULL"} {
        return [list "no port scan_out\[$chain\]" 0 {}]
    }
    set net [$port getNet]
    set flops {}
    set inversions 0
    set seen [dict create]
    while {1} {
        if {$net == "NULL"} {
            return [list "an unconnected pin" $inversions $flops]
        }
        if {[dict exists $seen [$net getName]]} {
            return [list "a loop at [$net getName]" $inversions $flops]
        }
        dict set seen [$net getName] 1
        lassign [scan_driver $net] kind driver
        if {$kind == "port"} {
            return [list $driver $inversions [lreverse $flops]]
        }
        if {$kind == "none"} {
            return [list "the undriven net [$net getName]" $inversions $flops]
        }
        set inst [$driver getInst]
        if {[scan_flop $inst] && [[$driver getMTerm] getName] == "Q"} {
            lappend flops [$inst getName]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[scan_buffer $inst]} {
            if {[scan_inverter $inst]} {
                incr inversions
            }
            set net [[scan_input_pin $inst] getNet]
        } else {
            return [list "a net driven by [$inst getName] ([[$inst getMaster] getName])" $inversions $flops]
        }
    }
}

# Write the netlist
read_db $database
set block [ord::get_db_block]
write_verilog $netlist
puts "scan: netlist written to $netlist"

# Trace every chain
set out [open $chain_file w]
set total 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        incr total
    }
}
puts $out "flops $total"
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_trace $block $chain] source inversions flops
    puts $out "chain $chain [llength $flops] $inversions $source"
    foreach name $flops {
        puts $out "flop $chain $name"
    }
}
close $out
puts "scan: $total scan flops in the database, chains written to $chain_file"
