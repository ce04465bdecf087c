# Tile constraints, scan shift mode
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Shift clock
# The clock mux sits at the top, so the shift clock enters on the tile's clk port.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold every scan flop in shift and every clock gate open, as the tester does in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The tester budget is 3 ns each way on every data and scan port while shifting at 100 MHz.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tester_max 3000
set tester_min 0

# Data and scan inputs
set data_in [get_ports {rst_n in_valid in_data* in_count* in_last out_credit cfg_valid cfg_addr* cfg_data* scan_en scan_in*}]
set_input_delay {*}$outside -max $tester_max $data_in
set_input_delay {*}$outside -min $tester_min $data_in

# Data and scan outputs
set data_out [get_ports {in_credit cfg_idle out_valid out_data* out_user* out_last out_due* scan_out*}]
set_output_delay {*}$outside -max $tester_max $data_out
set_output_delay {*}$outside -min $tester_min $data_out
