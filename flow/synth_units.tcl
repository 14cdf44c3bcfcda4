# Cells per top-level unit
yosys -import

set lib_dir $::env(ICB_LIB)
set libs [concat [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib] \
    [lsort [glob $lib_dir/RM_IHPSG13_*_slow_1p08V_125C.lib]]]
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
    lappend dont_use -dont_use $cell
}

# Find the instances of the top in the elaborated design
set rtlil $::env(ICB_RESULTS)/1_1_yosys_canonicalize.rtlil
set units {}
set inside 0
set file [open $rtlil]
while {[gets $file line] >= 0} {
    if {$line == "module \\icb_engine"} {
        set inside 1
    } elseif {$inside && $line == "end"} {
        break
    } elseif {$inside && [regexp {^  cell \\(\S+\$icb_engine\.\S+) \\(\S+)$} $line -> module instance]} {
        lappend units $module
    }
}
close $file

# Keep their boundaries and map as the flow does
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_rtlil $rtlil
hierarchy -check -top icb_engine
foreach module $units {
    setattr -mod -set keep_hierarchy 1 $module
}
synth -top icb_engine -flatten -noabc
opt -purge
techmap -map $::env(ICB_PLATFORM_DIR)/cells_latch.v
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero
abc -script $::env(ICB_FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -q -o $::env(ICB_REPORTS)/synth_units_stat.json stat -json {*}$lib_args
