# Hand-off view read-back

source [file join [file dirname [info script]] views_common.tcl]
set view $::env(ICB_VIEW)
set name [file tail $view]

# Read back the abstract
if {[file extension $view] eq ".lef"} {
    read_back $name {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $view
    }
    set master [[ord::get_db] findMaster icb_engine]
    if {$master eq "NULL"} {
        error "views: $name has no macro icb_engine"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "views: outline %.2f x %.2f um" \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

    # Check the obstructions layer by layer
    set closed {}
    foreach box [$master getObstructions] {
        dict set closed [[$box getTechLayer] getName] 1
    }
    set closed [dict keys $closed]
    puts "views: obstructions on [join $closed {, }]"
    set wanted {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    if {[lsort $closed] ne [lsort $wanted]} {
        error "views: $name has obstructions on $closed, not on exactly $wanted"
    }

    # Count the pins by layer, and find the supply pins on TopMetal1
    set signal_layers {}
    foreach term [$master getMTerms] {
        set layers {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
        set layers [dict keys $layers]
        if {![llength $layers]} {
            error "views: pin [$term getName] has no shape"
        }
        if {"TopMetal2" in $layers} {
            error "views: pin [$term getName] is on TopMetal2"
        }
        if {[$term getSigType] in {POWER GROUND}} {
            puts "views: supply pin [$term getName] on [join $layers {, }]"
            if {$layers ne "TopMetal1"} {
                error "views: supply pin [$term getName] is not on TopMetal1 alone"
            }
        } else {
            foreach layer $layers {
                dict incr signal_layers $layer
            }
        }
    }
    puts "views: [llength [$master getMTerms]] pins, signal pins by layer: $signal_layers"

    # Check that every pin shape stays clear of the obstructions on its layer
    set blocked 0
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [[$box getTechLayer] getName]
                foreach obstruction [$master getObstructions] {
                    if {[[$obstruction getTechLayer] getName] == $layer && \
                        [$obstruction xMin] < [$box xMax] && [$obstruction xMax] > [$box xMin] && \
                        [$obstruction yMin] < [$box yMax] && [$obstruction yMax] > [$box yMin]} {
                        incr blocked
                    }
                }
            }
        }
    }
    if {$blocked} {
        error "views: $blocked pin shapes overlap an obstruction on their layer"
    }
    puts "views: every pin shape is clear of the obstructions"
    puts "views: $name passed"
    exit 0
}

# Read back a timing model, then its corner's parasitics on the final netlist
if {[regexp {^icb_engine_(.+)\.lib$} $name -> corner]} {
    read_back $name {
        read_liberty $view
    }

    # Check the conditions against the corner
    set file [open $view]
    set text [read $file]
    close $file
    set wanted [dict get {
        slow_1p08V_125C {1.08 125}
        typ_1p20V_25C {1.2 25}
        fast_1p32V_m40C {1.32 -40}
    } $corner]
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
    puts "views: $name is at $voltage V and $temperature C"
    if {$voltage != [lindex $wanted 0] || $temperature != [lindex $wanted 1]} {
        error "views: $name is not at the conditions of $corner ($wanted)"
    }

    # Check the model's pins against the netlist's ports
    read_corner_libraries $corner
    read_netlist
    set ports [lmap port [get_ports *] { get_full_name $port }]
    set pins [lmap pin [get_lib_pins icb_engine_$corner/icb_engine/*] { get_full_name $pin }]
    set missing [lmap port $ports { if {$port in $pins} continue; set port }]
    if {[llength $missing]} {
        error "views: $name lacks the ports $missing"
    }
    puts "views: the model has all [llength $ports] ports of the netlist"

    read_back icb_engine_$corner.spef {
        read_spef $views/icb_engine_$corner.spef
    }

    # Check that every driver with a load is annotated
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unloaded 0
    foreach line [lrange [split $report \n] 1 end] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} continue
        if {[string match */* $driver]} {
            set net [[get_pins $driver] net]
        } else {
            set net [get_nets -quiet $driver]
        }
        set loads 0
        if {$net ni {NULL {}}} {
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq "input"} {
                    incr loads
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} {
                    incr loads
                }
            }
        }
        if {$loads} {
            error "views: the net of $driver has $loads loads and no parasitics"
        }
        incr unloaded
    }
    puts "views: every loaded net is annotated, $unloaded drivers have no load"
    puts "views: $name and icb_engine_$corner.spef passed"
    exit 0
}

# Read back the constraints of a mode on the final netlist at the typical corner
if {[regexp {^icb_engine_(.+)\.sdc$} $name -> mode]} {
    read_corner_libraries typ_1p20V_25C
    read_netlist
    read_spef $views/icb_engine_typ_1p20V_25C.spef
    read_back $name {
        read_sdc $view
        check_setup -verbose
    }
    # Allow only the spare flip-flops to stand unclocked
    sta::redirect_string_begin
    check_setup -verbose -no_clock
    set unclocked [sta::redirect_string_end]
    set spares 0
    foreach line [split $unclocked \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match -nocase *warning* $pin]} {
            continue
        }
        if {![regexp {^spare_[0-9]+_[0-9]+_flop_[0-9]+/CLK$} $pin]} {
            error "views: $name: unclocked pin $pin is not a spare flip-flop's"
        }
        incr spares
    }
    puts "views: $spares unclocked clock pins, all of spare flip-flops"
    puts "views: $mode at typ_1p20V_25C"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    puts "views: $name passed"
    exit 0
}

error "views: no read-back for $name"
