set clk_period 8.333
set axil_period 16.666

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# axil_clk is divided by two outside from the source of clk. Both start at 0, so every crossing is a timed path.
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The top may deliver axil_clk up to 0.3 ns before or after clk at the pins (the divider and its own
# routing), so paths between the clocks carry that on top of the uncertainty of each, both ways.
set pin_arrival_spread 0.3
foreach {launch capture} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.25 + $pin_arrival_spread}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.05 + $pin_arrival_spread}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: the reset synchronizers are in the path. scan_mode is static in every mode, so the
# layout stages hold it too; a free scan_mode only times paths from it that no mode has.
set_case_analysis 0 [get_ports scan_mode]

# The layout stages set ::scan_paths_timed so that repair also sees the shift paths.
# Sign-off and synthesis hold functional mode.
if {!([info exists ::scan_paths_timed] && $::scan_paths_timed)} {
    # Functional mode: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs -no_clocks]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" s_axil_*]
set_load 0.030 [get_ports s_axil_*]

set_load 0.020 [get_ports m_axis_*]

# Port delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival axil_clk]

# SYMBOL INPUT, clk
set symbol_inputs [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay {*}$core_outside -min 0.0 $symbol_inputs
set_input_delay {*}$core_outside -max 3.3 $symbol_inputs

# SYMBOL OUTPUT, clk
set symbol_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser}]
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs
set_output_delay {*}$core_outside -max 3.8 $symbol_outputs

# REGISTER INTERFACE, axil_clk
set bus_inputs [get_ports -filter "direction == input" s_axil_*]
set bus_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_input_delay {*}$bus_outside -max 9.2 $bus_inputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs
set_output_delay {*}$bus_outside -max 9.2 $bus_outputs

# RESETS AND SCAN PORTS
set core_controls [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 $core_controls
set_input_delay {*}$core_outside -max [expr {0.4 * $clk_period}] $core_controls

set_input_delay {*}$bus_outside -min 0.0 [get_ports axil_rst_n]
set_input_delay {*}$bus_outside -max [expr {0.4 * $axil_period}] [get_ports axil_rst_n]

set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max [expr {0.4 * $clk_period}] [get_ports {scan_out[*]}]

# RESET SYNCHRONIZERS
# In functional mode rst_n reaches only the first stage of two cr_reset_sync chains (clk and axil_clk), whose
# second stage absorbs a change near the clock edge. The bound of one core period keeps the net short and
# its arrival at the chains within one clk cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# axil_rst_n reaches only the first stage of its two chains, as rst_n does, and is bounded by one
# axil_clk period for the same reason.
set_max_delay $axil_period -ignore_clock_latency -from [get_ports axil_rst_n]

# Both resets change at any time into the synchronizers, so hold at the first stage is no check
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
