# Workload power estimate

# Run as ICB_ODB=FILE ICB_STAGE=grt|spef [ICB_SPEF=FILE] ICB_ACTIVITY=FILE
# ICB_PLATFORM=DIR ICB_SDC=FILE openroad -no_init -exit flow/power_estimate.tcl
# ICB_ACTIVITY is the activity file of a sign-off power run (activity/activity.tcl).
# Registers, clock gates, macros and ports take its activity by name; a clock
# buffer takes that of the gate or port above it, since buffer names change
# with every tree; other cells are propagated.
set platform $::env(ICB_PLATFORM)
set stage $::env(ICB_STAGE)

# Read the typical libraries and the database
source flow/views_common.tcl
read_corner_libraries typ_1p20V_25C
read_db $::env(ICB_ODB)
source $platform/setRC.tcl

# Route globally or read the extracted wires
if {$stage == "grt"} {
    set ::env(MIN_ROUTING_LAYER) Metal1
    set ::env(MAX_ROUTING_LAYER) TopMetal1
    source flow/fastroute.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
} elseif {$stage == "spef"} {
    read_spef $::env(ICB_SPEF)
} else {
    puts "power: FAIL unknown stage $stage"
    exit 1
}

# Read the constraints of the function mode
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN) 0
set ::env(TEST_MODE) 0
set ::clock_tree_built 1
source $::env(ICB_SDC)
set_propagated_clock [all_clocks]

# Read the activity table
set count 0
set file [open $::env(ICB_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        set activity([string map {\\ {}} $name]) [list $rate $duty]
        incr count
    } elseif {![string match "foreach *" $line] && ![regexp {^\s} $line] && $line ne "\}"} {
        puts "power: FAIL unparsed activity line: $line"
        exit 1
    }
}
close $file
if {$count == 0} {
    puts "power: FAIL no activity in $::env(ICB_ACTIVITY)"
    exit 1
}
puts "power: $count activity entries"

# Annotate the ports and the named pins of registers, gates and macros
set annotated 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        sta::set_power_input_port_activity $port {*}$activity($name)
    }
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![string match sg13g2_sdf* $cell] && ![string match sg13g2_*lgcp* $cell] && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name "[string map {\\ {} / .} [$inst getName]].[[$iterm getMTerm] getName]"
        if {[info exists activity($name)]} {
            sta::set_power_pin_activity [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] {*}$activity($name)
            incr annotated
        }
    }
}
puts "power: $annotated register, gate and macro pins annotated"

# Give each clock buffer the activity of the gate or port that drives its branch
proc source_activity {net} {
    global activity
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver == ""} {
            foreach bterm [$net getBTerms] {
                set name [$bterm getName]
                if {[info exists activity($name)]} {
                    return $activity($name)
                }
            }
            return ""
        }
        set inst [$driver getInst]
        set name "[string map {\\ {} / .} [$inst getName]].[[$driver getMTerm] getName]"
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            return [expr {[info exists activity($name)] ? $activity($name) : ""}]
        }
        set input [$inst findITerm A]
        if {$input == "NULL" || [$input getNet] == "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set buffers 0
set unknown 0
foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
        continue
    }
    set net_activity [source_activity $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            continue
        }
        if {$net_activity == ""} {
            incr unknown
            continue
        }
        foreach pin {A X} {
            sta::set_power_pin_activity [sta::find_pin "[$inst getName]/$pin"] {*}$net_activity
        }
        incr buffers
    }
}
puts "power: $buffers clock buffers annotated, $unknown without a known source"

# Report the totals and the clock network
report_power

# Sum the clock buffers by cell
set sums [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            continue
        }
        set power [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
        dict update sums [[$inst getMaster] getName] entry {
            lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
            set entry [list [incr count] [expr {$total + [lindex $power 3]}]]
        }
    }
}
dict for {master entry} $sums {
    puts [format "power: clock %-16s %5d cells %7.3f mW" $master [lindex $entry 0] [expr {[lindex $entry 1] * 1e3}]]
}
