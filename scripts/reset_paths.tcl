source [file join [file dirname [info script]] .. flow common.tcl]

# In functional mode a reset port may reach only the first stage of its cr_reset_sync chains, and never a
# clear or set pin: a clear driven from the port lands at any moment and no timing check covers it.
# RESET_NETLIST names the netlist (the placed one by default). Exits 1 on a miss or a bad input.

# INPUTS
set checked [expr {[info exists ::env(RESET_NETLIST)] ? $::env(RESET_NETLIST) : "$pnr_dir/2_place.v"}]
require_file $checked
read_physical_views
read_timing_views
read_verilog $checked
link_design $design

# FUNCTIONAL MODE
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name axil_clk -period 16.666 [get_ports axil_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set reset_ports {rst_n axil_rst_n}
foreach port $reset_ports {
  set_input_delay 0 -clock clk [get_ports $port]
}

set clear_pins [all_registers -async_pins]
set clear_names [lmap pin $clear_pins {get_full_name $pin}]
set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_full_name $pin] ni $clear_names} {
    lappend data_pins $pin
  }
}
if {[llength $clear_pins] < 1000} {
  flow_fail "only [llength $clear_pins] clear pins found in $checked"
}

# PATHS FROM EACH PORT
set failures 0
foreach port $reset_ports {
  set to_clear [find_timing_paths -from [get_ports $port] -to $clear_pins -path_delay max \
                  -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $to_clear {
    puts "FAIL $port reaches clear pin [get_full_name [$path pin]]"
    incr failures
  }

  set to_data [find_timing_paths -from [get_ports $port] -to $data_pins -path_delay max \
                 -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set stages {}
  foreach path $to_data {
    set pin [get_full_name [$path pin]]
    if {![string match $first_stage_pattern $pin]} {
      puts "FAIL $port reaches $pin, which is no synchronizer's first stage"
      incr failures
    }
    lappend stages $pin
  }
  if {[llength $stages] != 2} {
    puts "FAIL $port reaches [llength $stages] first stages ([join $stages {, }]), not one in each clock"
    incr failures
  } else {
    puts "$port reaches only [join [lsort $stages] { and }]"
  }
}

puts "[llength $clear_pins] clear pins, none reached from a reset port: [expr {$failures == 0 ? "yes" : "no"}]"
if {$failures > 0} {
  puts "RESET PATHS FAIL: $failures findings in $checked"
  exit 1
}
puts "RESET PATHS PASS: $checked"
