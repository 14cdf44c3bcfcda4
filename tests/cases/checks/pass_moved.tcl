# Stage 2 register moved out of its band

read_db $::env(ICB_ODB)
source flow/pass_common.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# Take the register of pass_out_data[5] to the middle of the core
foreach entry [::icb_pass_stages] {
    lassign $entry inst stage slot port
    if {$port == "pass_out_data\[5\]"} {
        break
    }
}
if {$port != "pass_out_data\[5\]"} {
    puts "pass_moved: FAIL register of pass_out_data\[5\] not found"
    exit 1
}
set x [expr {[$core xMin] + (([$core dx] / 2) / 480) * 480}]
set y [expr {[$core yMin] + (([$core dy] / 2) / 3780) * 3780}]
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $::env(ICB_OUT)
puts "pass_moved: [$inst getName] moved to $x $y, written to $::env(ICB_OUT)"
