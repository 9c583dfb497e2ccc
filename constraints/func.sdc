set core_period 941.18
set apb_period 5000.0
set crossing_bound 941

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# register clock
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 30 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks clk_apb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan
# functional mode: every flop takes its data input and every clock gate follows
# its functional enable
set_case_analysis 0 [get_ports scan_en]
# With scan_en at 0 no flop takes its scan input, so the scan inputs are held
# at 0 for analysis. The chains end in a gate with scan_en, which holds the
# scan outputs at 0 as well.
set_case_analysis 0 [get_ports scan_in*]

# electrical
# The chip's clock tree ends in a buffer beside each clock port. It is modelled as the
# SLVT clock buffer of the block's own tree at drive 8, the strongest that a port may
# assume, and the integration notes make it a hand-off requirement.
set_load 4 [all_outputs]
set_load 4 [all_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports {clk_core clk_apb}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set outside(clk_core) [at_mean_arrival clk_core]
set outside(clk_apb) [at_mean_arrival clk_apb]

# samples
set_input_delay {*}$outside(clk_core) -max 380 [get_ports fe_*]
set_input_delay {*}$outside(clk_core) -min 0 [get_ports fe_*]

# agc command
set_input_delay {*}$outside(clk_core) -max 420 [get_ports agc_ready]
set_input_delay {*}$outside(clk_core) -min 0 [get_ports agc_ready]
set_output_delay {*}$outside(clk_core) -max 420 [get_ports {agc_valid agc_data[*]}]
set_output_delay {*}$outside(clk_core) -min 0 [get_ports {agc_valid agc_data[*]}]

# mac sideband
set_input_delay {*}$outside(clk_core) -max 510 [get_ports mac_*]
set_input_delay {*}$outside(clk_core) -min 0 [get_ports mac_*]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside(clk_apb) -max 2500 $apb_inputs
set_input_delay {*}$outside(clk_apb) -min 0 $apb_inputs
set_output_delay {*}$outside(clk_apb) -max 2500 $apb_outputs
set_output_delay {*}$outside(clk_apb) -min 0 $apb_outputs

# resets
# Both resets are asynchronous at the pins and enter a synchronizer in their
# own domain. The input delay only starts their paths, which are bounded and
# have no hold check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_apb 0 [get_ports rst_apb_n]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# crossings
# Every path between the two clocks is a toggle handshake with held data or a
# synchronized reset. Each is bounded to one core period, so the data settles
# before its toggle arrives, and has no hold check.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
