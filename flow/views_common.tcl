# Hand-off view sessions

set platform $::env(ICB_PLATFORM)
# Judging scripts read the libraries alone, without views
set views [expr {[info exists ::env(ICB_VIEWS)] ? $::env(ICB_VIEWS) : ""}]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}

# The SRAM views have no -40 C corner, so the fast corner takes their
# -55 C view, as sign-off does.
set macro_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

# Warnings that a read-back may print, each with its reason
set expected_warnings {
    "input port missing set_input_delay"
    "core_rst_n is asynchronous and is bounded by set_max_delay alone, with no port budget"
    "unclocked register/latch pins"
    "the spare flip-flops have their clock tied low, and the read-back checks that no other pin is unclocked"
}

# Read the standard cell and SRAM Liberty of one corner
proc read_corner_libraries {corner args} {
    read_liberty {*}$args $::platform/lib/sg13g2_stdcell_$corner.lib
    foreach macro $::macros {
        read_liberty {*}$args $::platform/lib/${macro}_[dict get $::macro_corners $corner].lib
    }
}

# Link the final netlist, with the cell LEFs in OpenROAD
proc read_netlist {} {
    if {[info commands ord::get_db] ne ""} {
        read_lef $::platform/lef/sg13g2_tech.lef
        read_lef $::platform/lef/sg13g2_stdcell.lef
        foreach macro $::macros {
            read_lef $::platform/lef/$macro.lef
        }
    }
    puts "views: linking $::views/icb_engine.v"
    read_verilog $::views/icb_engine.v
    link_design icb_engine
}

# Keep drivers off the clock ports
# The SDC drives every input with a buffer, and write_timing_model would
# count that buffer into every arc of the clock. Call before the SDC.
proc keep_clock_ports_undriven {} {
    rename ::set_driving_cell ::set_driving_cell_of_sdc
    proc ::set_driving_cell {args} {
        set clock_ports {}
        foreach clock [all_clocks] {
            lappend clock_ports {*}[get_full_name [get_property $clock sources]]
        }
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] ni $clock_ports} {
                lappend ports $port
            }
        }
        set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
        puts "views: no driving cell on $clock_ports"
    }
}

# Run a read-back and stop on an error or on a warning not listed above
proc read_back {what script} {
    puts "views: reading back $what"
    if {[info commands utl::redirectStringBegin] ne ""} {
        utl::redirectStringBegin
        set failed [catch {uplevel 1 $script} message]
        set text [utl::redirectStringEnd]
    } else {
        sta::redirect_string_begin
        set failed [catch {uplevel 1 $script} message]
        set text [sta::redirect_string_end]
    }
    puts -nonewline $text
    if {$failed} {
        error "views: $what: $message"
    }
    foreach line [split $text \n] {
        if {![regexp -nocase {warning|error} $line]} continue
        set reason ""
        dict for {pattern why} $::expected_warnings {
            if {[string match -nocase *$pattern* $line]} {
                set reason $why
            }
        }
        if {$reason eq ""} {
            error "views: $what: unexpected message: [string trim $line]"
        }
        puts "views: expected warning, $reason"
    }
}

# Move a written view to its name, with a title comment as its first line
proc add_title {raw path title} {
    set file [open $raw]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file $title
    puts -nonewline $file $text
    close $file
    file delete $raw
    puts "views: wrote $path"
}
