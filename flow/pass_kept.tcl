# Pass-through stages kept in place

set block [ord::get_db_block]
set file $::env(RESULTS_DIR)/3_pass_stages.txt
if {![file exists $file]} {
    utl::error FLW 955 "pass: $file is missing"
}
set stream [open $file]
set total 0
set kept 0
foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line " "] name stage x y
    incr total
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
        if {$total - $kept <= 10} {
            puts "pass: $name is gone"
        }
        continue
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getPlacementStatus] != "FIRM"} {
        if {$total - $kept <= 10} {
            puts "pass: $name moved to $at_x $at_y ([$inst getPlacementStatus])"
        }
        continue
    }
    incr kept
}
close $stream
if {$total != 260 || $kept != $total} {
    utl::error FLW 956 "pass: $kept of $total stage cells in place"
}
puts "pass: $kept of $total stage cells kept at their sites, FIRM"
