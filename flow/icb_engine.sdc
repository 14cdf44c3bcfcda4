# icb_engine constraints

# Select the mode
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "icb_engine.sdc: no mode $mode (flow, func or shift)"
}

# Clocks
if {$mode ne "shift"} {
    create_clock -name core_clk -period 8.474 [get_ports core_clk]
    create_clock -name hclk -period 20.0 [get_ports hclk]
    create_clock -name pass_clk -period 10.0 [get_ports pass_clk]
    set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.4 [get_clocks hclk]
    set_clock_uncertainty -setup 0.2 [get_clocks pass_clk]
} else {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
    create_clock -name hclk -period 40.0 [get_ports hclk]
    create_clock -name pass_clk -period 40.0 [get_ports pass_clk]
    set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.8 [get_clocks hclk]
    set_clock_uncertainty -setup 0.8 [get_clocks pass_clk]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
set core_period [get_property [get_clocks core_clk] period]
set hclk_period [get_property [get_clocks hclk] period]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Test pins
# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair. They are static in both sign-off modes, which hold them at the
# values of their configuration.
if {$mode ne "flow"} {
    foreach name {SCAN_EN TEST_MODE} {
        if {![info exists ::env($name)]} {
            error "icb_engine.sdc: mode $mode needs $name (0 or 1) among its vars"
        }
    }
    # Hold the scan enable for the mode
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
    # Hold test mode, which selects the reset bypass and opens the clock gates
    set_case_analysis $::env(TEST_MODE) [get_ports test_mode]
}

# Budgets in ns, counted from the mean clock arrival. The tester gives
# every port 10 ns in shift. Scan ports keep their chain clock's functional
# budget otherwise, because the last register of a chain drives scan_out in
# every mode.
if {$mode ne "shift"} {
    array set budget {image_in 3.4 result_out 3.8 ahb_in 10.0 ahb_out 10.0 pass_in 5.5 pass_out 5.0 scan_in 3.4 scan_out 3.8}
} else {
    array set budget {image_in 10.0 result_out 10.0 ahb_in 10.0 ahb_out 10.0 pass_in 10.0 pass_out 10.0 scan_in 10.0 scan_out 10.0}
}
source /opt/signoff/sdc.tcl

# Image streams and results
set outside [at_mean_arrival core_clk]
set image_inputs [get_ports {img_a_valid img_a_data* img_b_valid img_b_data* res_ready}]
set result_outputs [get_ports {img_a_ready img_b_ready res_valid res_data*}]
set_input_delay {*}$outside -max $budget(image_in) $image_inputs
set_input_delay {*}$outside -min 0.0 $image_inputs
set_output_delay {*}$outside -max $budget(result_out) $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Scan chains 0 to 7
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $budget(scan_in) $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max $budget(scan_out) $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# Free test pins in the flow
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max $budget(scan_in) [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
}

# AHB-Lite, with hresetn released on an hclk edge
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$outside -max $budget(ahb_in) $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max $budget(ahb_out) $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# Scan chain 8
set_input_delay {*}$outside -max $budget(scan_in) [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max $budget(scan_out) [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]

# Pass-through, with pass_rst_n released on a pass_clk edge
set outside [at_mean_arrival pass_clk]
set pass_inputs [get_ports {pass_rst_n pass_in_valid pass_in_data*}]
set pass_outputs [get_ports {pass_out_valid pass_out_data*}]
set_input_delay {*}$outside -max $budget(pass_in) $pass_inputs
set_input_delay {*}$outside -min 0.0 $pass_inputs
set_output_delay {*}$outside -max $budget(pass_out) $pass_outputs
set_output_delay {*}$outside -min 0.0 $pass_outputs

# Scan chain 9
set_input_delay {*}$outside -max $budget(scan_in) [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max $budget(scan_out) [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[9]}]

# Core reset
# core_rst_n is asynchronous. Its assertion must reach the reset synchronizer,
# and through the test bypass every core register, within one core period.
# Release is resynchronized, and in test mode the tester releases it with the
# clocks stopped, so no removal check applies.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# hresetn into the core side of the status handshake
# hresetn also resets the core side of the status handshake, through a reset
# synchronizer in core_clk. Its assertion must reach that synchronizer, and
# through the test bypass the handshake's core registers, within one core
# period of the port. The bound adds the AHB input budget, because the path
# starts at the input delay of hresetn. Release is resynchronized, and in
# test mode the tester releases it with the clocks stopped, so no removal
# check applies.
set_max_delay -ignore_clock_latency [expr {$budget(ahb_in) + $core_period}] -from [get_ports hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]

# Bound the free test pins
if {$mode eq "flow"} {
    # scan_en and test_mode change only in scan shift, where every clock runs
    # at 40 ns, so the flow times them at that period. At the core period
    # their 14,600 loads would send repair after paths that never switch at
    # speed. The sign-off modes hold both pins by case analysis instead.
    set_max_delay 40.0 -from [get_ports {scan_en test_mode}]

    # The hclk and pass_clk registers take them as a crossing with no hold check
    set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {hclk pass_clk}]
}

# Crossings
# The three clocks are asynchronous. Each crossing below is bounded by at most
# one period of its destination clock, ignoring clock latency, and has no hold
# check, since no edge of one clock has a fixed place against the other.

# Enable into the core
# First stage of a two-flop synchronizer. One core period means a write of
# ENABLE reaches the loader within three core edges.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_pins regs.enable_sync.meta*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins regs.enable_sync.meta*/D]

# Status request into hclk
# First stage of the request synchronizer. With the acknowledge bound below,
# one hclk period keeps a status transfer within about 90 ns.
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks core_clk] -to [get_pins regs.request_sync.meta*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins regs.request_sync.meta*/D]

# Held status into hclk
# Held from the request toggle until the acknowledge returns, and captured two
# hclk edges after the request at the earliest. One hclk period settles it a
# full period before that edge.
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks core_clk] -to [get_pins {regs.status_busy*/D regs.status_records*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {regs.status_busy*/D regs.status_records*/D}]

# Acknowledge into the core
# First stage of the acknowledge synchronizer, bounded by one core period to
# keep the status round trip within about 90 ns.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_pins regs.acknowledge_sync.meta*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins regs.acknowledge_sync.meta*/D]

# Configuration into the core
# Written only while the engine is disabled and idle, and copied at staging
# only once the enable has crossed, at least one hclk period after the last
# write. One core period settles it well before that.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_pins loader.cor_cfg_*/D]
set_false_path -hold -from [get_clocks hclk] -to [get_pins loader.cor_cfg_*/D]
