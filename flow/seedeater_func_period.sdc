# MODE
# SDC_MODE selects func (the default), shift (seedeater_shift.sdc sets it) or
# flow. The flow mode has the functional clocks but leaves scan_en and
# test_mode free, so that placement and repair see the shift paths and the
# reset bypass as well.
if {[info exists ::SDC_MODE]} {
    set sdc_mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode func
}

# FUNCTIONAL PERIOD
# CORE_PERIOD_NS is the functional core period of the build: 8.680 ns for
# the 115.2 MHz grade, 9.259 ns for release 1.3. It also bounds the
# crossings and asynchronous inputs in both modes.
if {[info exists ::CORE_PERIOD_NS]} {
    set func_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
    set func_period $::env(CORE_PERIOD_NS)
} else {
    error "CORE_PERIOD_NS is not set"
}

# CLOCKS
if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set ctl_period 40.0
} else {
    set core_period $func_period
    set ctl_period 26.042
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
# Setup uncertainty is 3% of the period, rounded up to the picosecond, and
# never below the specification's 0.278 ns.
proc setup_uncertainty {period} {
    return [expr {max(ceil(30.0 * $period) / 1000.0, 0.278)}]
}
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -setup [setup_uncertainty $ctl_period] [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ctl_clk}]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$sdc_mode eq "func"} {
    # Functional operation holds the scan muxes on the data pins.
    set_case_analysis 0 [get_ports scan_en]
    # Functional operation keeps the reset synchronizers and clock gates in use.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift holds the scan muxes on the chain.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode opens the clock gates and bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk ctl_clk}]
set data_inputs [get_ports -filter "direction == input" {gram_* mf_* sym_* reg_* scan_* test_mode core_rst_n ctl_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
# In shift the west neighbours are not assumed, so the west outputs see the
# default 20 fF there.
set west_load [expr {$sdc_mode eq "shift" ? 0.020 : 0.010}]
set_load $west_load [get_ports {gram_ready mf_ready}]
set_load 0.030 [get_ports {sym_valid sym_last sym_data[*]}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]

# WEST STREAMS
set west_inputs [get_ports {gram_valid gram_last gram_slot[*] gram_data[*] mf_valid mf_last mf_slot[*] mf_data[*]}]
set west_outputs [get_ports {gram_ready mf_ready}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs
if {$sdc_mode eq "flow"} {
    # Hold at the Gram and matched-filter inputs came out 28 ps at sign-off
    # in release 1.3, the least of the block. The flow repairs them as if
    # the data could change 80 ps before the clock edge, to leave more.
    set_input_delay {*}$core_outside -min -0.08 $west_inputs
}

# EAST SOFT SYMBOLS
set east_outputs [get_ports {sym_valid sym_last sym_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports sym_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# SOUTH REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$ctl_outside -max [expr {0.45 * $ctl_period}] $register_inputs
set_input_delay {*}$ctl_outside -min 0.0 $register_inputs
set_output_delay {*}$ctl_outside -max [expr {0.45 * $ctl_period}] $register_outputs
set_output_delay {*}$ctl_outside -min 0.0 $register_outputs

# SOUTH SCAN
# Chains 0 to 6 shift on core_clk and chain 7 on ctl_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ctl_outside -max [expr {0.40 * $ctl_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ctl_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctl_outside -max [expr {0.40 * $ctl_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ctl_outside -min 0.0 [get_ports {scan_out[7]}]
if {$sdc_mode eq "flow"} {
    # The test controls are static in both sign-off modes. In the flow they
    # get a short core_clk budget, so that placement and repair build their
    # trees to every scan mux, clock gate and reset bypass.
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -max [expr {0.10 * $core_period}] $test_controls
    set_input_delay {*}$core_outside -min 0.0 $test_controls
}

# CLOCK CROSSINGS
# The clocks are asynchronous. Status goes to the control side through 2-flop
# synchronizers and a held snapshot, so the transfer is bounded to one
# functional core period, in shift as well.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks core_clk] -to [get_clocks ctl_clk]
# Configuration goes to the core as a held bus behind a synchronized
# handshake, bounded to one core period for the same reason.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks ctl_clk] -to [get_clocks core_clk]
# Hold between asynchronous edges is not a real check; the synchronizers take it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctl_clk]
# Hold between asynchronous edges is not a real check; the synchronizers take it.
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
set reset_ports [get_ports {core_rst_n ctl_rst_n}]
# The reset pins are asynchronous and sampled by their own synchronizers (in
# test mode they drive the clears directly), so they are bounded to one core period.
set_max_delay -ignore_clock_latency $func_period -from $reset_ports
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from $reset_ports
