# Engine constraints, functional mode
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Core clock
set period 888
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select clk at the clock mux and hold scan shift off
# Both pins are static in this mode, and scan_clk and its paths are timed in mode shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Stream port budgets
# The budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set stream_in [get_ports {ingress*_tdata* ingress*_tkeep* ingress*_tlast ingress*_tdest ingress*_tuser
  ingress*_tvalid egress*_tready}]
set stream_out [get_ports {ingress*_tready ingress*_space* egress*_tdata* egress*_tuser* egress*_tid
  egress*_tlast egress*_tvalid}]

# Ingress and egress channels
set_input_delay {*}$outside -max 356 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 444 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# Asynchronous reset
# rst_n has no timing relation to clk and is taken by the two flops of the reset synchronizer, so
# only its wire to the first stage is bounded, to one period, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]

# Idle scan ports
# The chains carry no data while scan_en is 0, so the scan pins keep only a bound of one period
# and no hold check in this mode. Their tester budgets are timed in mode shift.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $period
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $period
set_false_path -hold -to [get_ports scan_out*]
