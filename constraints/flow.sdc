source [file join [file dirname [info script]] func.sdc]

# scan enable
# The flow times scan_en as a signal instead of the functional constant, so
# that hold repair also covers the scan inputs of the flops and the test
# enables of the clock gates. The tester changes it only between shift and
# capture, so it is bounded like a reset.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# scan chains
# Each chain's ports take its clock as in shift mode, with the whole
# functional period left for the path inside.
unset_case_analysis [get_ports scan_in*]
source [file join [file dirname [info script]] scan_ports.tcl]
foreach port [get_ports scan_in*] {
  set_input_delay {*}$outside([scan_port_clock $port]) -max 0 $port
  set_input_delay {*}$outside([scan_port_clock $port]) -min 0 $port
}
foreach port [get_ports scan_out*] {
  set_output_delay {*}$outside([scan_port_clock $port]) -max 0 $port
  set_output_delay {*}$outside([scan_port_clock $port]) -min 0 $port
}
