# Register clock tied low beside the spare cells

read_db $::env(ICB_ODB)
set block [ord::get_db_block]

# Tie the clock of the first scan flip-flop to a spare cluster's tie net
set net [$block findNet spare_0_0_low_0]
if {$net == "NULL"} {
    puts "unclocked_register: FAIL spare tie net spare_0_0_low_0 not found"
    exit 1
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        break
    }
}
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect $net
write_db $::env(ICB_OUT)
puts "unclocked_register: clock of [$inst getName] tied low, written to $::env(ICB_OUT)"
