# Placed database checks

set odb_file $::env(ICB_ODB)
set sdc_file $::env(ICB_SDC)
set platform $::env(ICB_PLATFORM)
set halo 10.0
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "check_placed: FAIL $message"
}

# Load the database and the slow corner
puts "check_placed: reading $odb_file"
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $platform/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints and keep every warning
puts "check_placed: reading $sdc_file"
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$status} {
    fail "SDC: $message"
}
if {[llength [all_clocks]] == 0} {
    fail "SDC: no clock defined"
}
set missing 0
foreach line [split $sdc_log "\n"] {
    if {[string match -nocase "*not found*" $line]} {
        incr missing
        fail "SDC: [string trim $line]"
    }
}
puts "check_placed: $missing SDC names match nothing"

# Look for unconstrained endpoints and other setup problems. An input without
# an input delay passes, since the asynchronous reset is bounded by set_max_delay.
sta::redirect_string_begin
set status [catch {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks} message]
set setup_log [sta::redirect_string_end]
if {$status} {
    fail "check_setup: $message"
}
# The spare flip-flops have their clock tied low until a metal change
# uses them, so a warning that lists only their clock pins passes.
set warnings {}
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)} $line -> text]} {
        lappend warnings [list $text {}]
    } elseif {[llength $warnings] > 0 && [string trim $line] != ""} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
    }
}
set problems 0
foreach entry $warnings {
    lassign $entry text pins
    set others [lsearch -all -inline -not -regexp $pins {^spare_[0-9]+_[0-9]+_flop_[0-9]+/CLK$}]
    if {[string match "*unclocked register/latch pins*" $text] && [llength $pins] > 0 && [llength $others] == 0} {
        puts "check_placed: [llength $pins] unclocked clock pins, all of spare flip-flops with the clock tied low"
        continue
    }
    incr problems
    fail "check_setup: $text"
    foreach pin [lrange $pins 0 4] {
        puts "check_placed:   $pin"
    }
}
puts "check_placed: check_setup reports $problems problems"

# Check that every macro stands legally inside the core
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] == "CORE" || [string match CORE* [[$inst getMaster] getType]]} {
        lappend cells $inst
    }
}
puts "check_placed: [llength $macros] macros, [llength $cells] cells"
if {[llength $macros] != 10} {
    fail "expected 10 macros, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
        fail "macro $name is off the site and row grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Check that no cell comes within the halo of a macro
set reach [expr {round($halo * $dbu)}]
set intruders 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $reach && [$keep xMin] - $reach < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $reach && [$keep yMin] - $reach < [$box yMax]} {
            incr intruders
            if {$intruders <= 10} {
                fail "cell [$inst getName] lies within $halo um of macro [$macro getName]"
            }
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells lie within a macro halo"
}
puts "check_placed: $intruders cells inside macro halos"

# Check every supply pin against a supply net
set supply_pins 0
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type != "POWER" && $type != "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] != $type} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
puts "check_placed: $supply_pins supply pins, $open_pins not on a supply net"

# Check the pass-through stages against their bands by the west and east
# edges, and each register against the row of its pin
source flow/pass_common.tcl
set band ""
set stream [open flow/config.mk]
foreach line [split [read $stream] "\n"] {
    regexp {^export ICB_PASS_BAND = ([0-9.]+)} $line -> band
}
close $stream
if {$band == ""} {
    fail "ICB_PASS_BAND not found in flow/config.mk"
    set band 0
}
set reach_west [expr {[$core xMin] + round($band * $dbu)}]
set reach_east [expr {[$core xMax] - round($band * $dbu)}]
set stages [::icb_pass_stages]
set counts [dict create 1 0 2 0]
set outside 0
foreach entry $stages {
    lassign $entry inst stage slot port
    if {![$inst isPlaced]} {
        fail "pass-through cell [$inst getName] is not placed"
        continue
    }
    dict incr counts $stage
    set box [$inst getBBox]
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set error ""
    if {$stage == 1 && [$box xMax] > $reach_west} {
        set error "lies [format %.2f [expr {([$box xMax] - [$core xMin]) / double($dbu)}]] um from the west edge"
    } elseif {$stage == 2 && [$box xMin] < $reach_east} {
        set error "lies [format %.2f [expr {([$core xMax] - [$box xMin]) / double($dbu)}]] um from the east edge"
    } elseif {$pin_y < [$box yMin] || $pin_y > [$box yMax]} {
        set error "is not in the row of pin $port"
    }
    if {$error != ""} {
        incr outside
        if {$outside <= 10} {
            fail "pass-through stage $stage cell [$inst getName] $error, band $band um"
        }
    }
}
if {[dict get $counts 1] != 130 || [dict get $counts 2] != 130} {
    fail "pass-through: [dict get $counts 1] stage 1 and [dict get $counts 2] stage 2 cells, not 130 each"
}
if {$outside > 10} {
    fail "[expr {$outside - 10}] more pass-through cells lie outside their bands"
}
puts "check_placed: [llength $stages] pass-through cells, $outside outside their band of $band um or their pin's row"

if {[llength $failures] > 0} {
    puts "check_placed: [llength $failures] failures"
    exit 1
}
puts "check_placed: PASS all checks passed"
