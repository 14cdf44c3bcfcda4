# Repair on the routed database

source [file join [file dirname [info script]] eco_common.tcl]
icb_report eco "routed"
set before [icb_pins]

# Delay each buffer macro clock pin that leads its unit's registers by more
# than 0.25 ns on the extracted wires. The tree step leads these pins by
# 0.15 ns on placement estimates, and on release 1.1 store_a buffer 0
# bank 1 came out at 0.322 ns once routed, over the plan's 0.3 ns.
source $::env(ICB_ROOT)/flow/clock_arrival.tcl
report_worst_slack -max -digits 3
set unit_arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
        continue
    }
    set arrival [::icb_clock_mid $pin core_clk slow]
    if {$arrival != ""} {
        dict lappend unit_arrivals [lindex [split [get_full_name $pin] .] 0] $arrival
    }
}
set lead_buffers 0
foreach pin [sta::all_registers -clock_pins] {
    if {![string match RM_IHPSG13_1P_512x64* [[[$pin instance] cell] name]]} {
        continue
    }
    set name [get_full_name $pin]
    set values [dict get $unit_arrivals [lindex [split $name .] 0]]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set step 0} {$step < 4} {incr step} {
        set lead [expr {$mean - [::icb_clock_mid $pin core_clk slow]}]
        if {$lead <= 0.25} {
            break
        }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [[[sta::sta_to_db_pin $pin] getNet] getName]] -load_pins [list $pin] \
            -location $location -buffer_name clock_lead_$lead_buffers -net_name clock_lead_net_$lead_buffers]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        incr lead_buffers
        report_worst_slack -max -digits 3
        puts [format "eco: %s led by %.3f ns, buffer %d ahead" $name $lead $step]
    }
}
puts "eco: $lead_buffers buffers ahead of macro clock pins"

# Repair slew, capacitance, setup and hold on the extracted wires. Setup
# was met here until release 1.1, whose first final database missed it by
# 0.007 ns from the B read ports of the phase map and the fill queue,
# which are not led. The margin covers the estimates that the repair
# trusts for the nets it touches.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin $::env(ICB_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
icb_report eco "repaired, before routing"

icb_reroute eco $before 5_4_eco
