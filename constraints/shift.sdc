set shift_period 40.0
set tester_budget 16.0

# CLOCKS
# The tester drives both clock ports from one 25 MHz clock, in phase, so the two clocks are timed together.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock pins have their own routes at the top, as in functional mode, and may arrive 0.3 ns apart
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
# Shift mode: every flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester drives the flops' resets directly, past the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs -no_clocks]

# Port delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival axil_clk]

# TESTER PORTS, clk
set core_inputs [get_ports {rst_n s_axis_* scan_en scan_mode scan_in[*]}]
set core_outputs [get_ports {m_axis_* scan_out[*]}]
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs

# TESTER PORTS, axil_clk
set bus_inputs [get_ports -filter "direction == input" {axil_rst_n s_axil_*}]
set bus_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_input_delay {*}$bus_outside -max $tester_budget $bus_inputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs
set_output_delay {*}$bus_outside -max $tester_budget $bus_outputs

# RESET SYNCHRONIZERS
# In shift the first stages take their scan input, so the reset ports' path to their D pins is never
# captured. The pair synchronizers sample the other clock's reset port, where the 0.35 ns of hold
# uncertainty between the clocks would otherwise ask for delay on a path that shift does not use.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}] -to [get_pins {*reset_sync.stage1*/D}]
