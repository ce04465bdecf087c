# Engine constraints, scan shift mode
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select scan_clk at the clock mux and hold every flop in shift
# Both pins are static in this mode. test_mode also bypasses the reset synchronizer, so rst_n
# reaches the reset pipeline as a tester input in step with scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Tester budgets
# Every data and scan port gets 3 ns each way while shifting at 100 MHz. rst_n keeps its hold
# check into the first flop of the reset synchronizer as well, although the bypass discards that
# flop in this mode. An exception there would be a false path inside scan_clk, and the layout
# meets the check with a few delay cells in front of the flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_in [get_ports {rst_n scan_in* ingress*_tdata* ingress*_tkeep* ingress*_tlast ingress*_tdest
  ingress*_tuser ingress*_tvalid egress*_tready}]
set tester_out [get_ports {scan_out* ingress*_tready ingress*_space* egress*_tdata* egress*_tuser*
  egress*_tid egress*_tlast egress*_tvalid}]
set_input_delay {*}$outside -max 3000 $tester_in
set_input_delay {*}$outside -min 0 $tester_in
set_output_delay {*}$outside -max 3000 $tester_out
set_output_delay {*}$outside -min 0 $tester_out
