# Pass-through stage lookup

# Follow a net through buffers and delay cells to a port of the given prefix
proc ::icb_pass_port {net prefix direction} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[string match ${prefix}* [$bterm getName]]} {
                    return [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    continue
                }
                if {$direction == "in" && [$iterm isOutputSignal]} {
                    set other [$inst findITerm A]
                } elseif {$direction == "out" && [$iterm isInputSignal]} {
                    set other [$inst findITerm X]
                } else {
                    continue
                }
                if {$other != "NULL" && [$other getNet] != "NULL"} {
                    lappend next [$other getNet]
                }
            }
        }
        set frontier $next
    }
    return ""
}

# Order of the rows from the bottom: data bits 0 to 63, the valid, the
# clock and the reset, data bits 64 to 127
proc ::icb_pass_slot {port} {
    if {[regexp {_data\[([0-9]+)\]$} $port -> bit]} {
        return [expr {$bit < 64 ? $bit : $bit + 3}]
    }
    switch -glob -- $port {
        *_valid {return 64}
        pass_clk {return 65}
        pass_rst_n {return 66}
    }
    return -1
}
set ::icb_pass_slots 131

# Return a list of {instance stage slot port} for the stage registers and gates
proc ::icb_pass_stages {} {
    set block [ord::get_db_block]
    set found {}
    set gates [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
            continue
        }
        set d [$inst findITerm D]
        set q [$inst findITerm Q]
        set port ""
        if {$d != "NULL" && [$d getNet] != "NULL"} {
            set port [::icb_pass_port [$d getNet] pass_in_ in]
            set stage 1
        }
        if {$port == "" && $q != "NULL" && [$q getNet] != "NULL"} {
            set port [::icb_pass_port [$q getNet] pass_out_ out]
            set stage 2
        }
        if {$port == ""} {
            continue
        }
        lappend found [list $inst $stage [::icb_pass_slot $port] $port]

        # Clock gate of the data registers, through clock buffers
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 16 && $net != "NULL" && [string match *data* $port]} {incr depth} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver == "NULL"} {
                break
            }
            set cell [$driver getInst]
            if {[string match sg13g2_*lgcp* [[$cell getMaster] getName]]} {
                dict set gates [$cell getName] [list $cell $stage]
                break
            }
            set input [$cell findITerm A]
            if {$input == "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    dict for {name entry} $gates {
        lappend found [list [lindex $entry 0] [lindex $entry 1] [::icb_pass_slot pass_clk] pass_clk]
    }
    return $found
}
