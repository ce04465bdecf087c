# Tile constraints, functional mode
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

# Hold scan shift off in this mode. The scan data and enable paths are timed in mode shift.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Every tile input is registered next to its pin and driven from a register in the spine, and
# every output leaves a register next to its pin for a register in the spine. The outside share of
# such a link is the top register's clock-to-output or setup (about 60 ps at SS), the repeated
# wire between the spine register and the tile pin (up to 100 um, about 200 ps) and the skew between
# the two levels that the tree leaves (at most 100 ps), so 360 ps. The outside gets 60% of the
# period (533 ps), which leaves 888 - 533 - 27 = 328 ps for the pin wire and the pin register inside
# the tile. The early side counts from the clock edge itself (0 ps), below the real clock-to-output
# of the top register and its wire, so hold is checked with no credit for them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_max [expr {0.6 * $period}]
set link_min 0

# Stream input link
set stream_in [get_ports {in_valid in_data* in_count* in_last}]
set_input_delay {*}$outside -max $link_max $stream_in
set_input_delay {*}$outside -min $link_min $stream_in
set_output_delay {*}$outside -max $link_max [get_ports in_credit]
set_output_delay {*}$outside -min $link_min [get_ports in_credit]

# Stream output link
set stream_out [get_ports {out_valid out_data* out_user* out_last out_due*}]
set_output_delay {*}$outside -max $link_max $stream_out
set_output_delay {*}$outside -min $link_min $stream_out
set_input_delay {*}$outside -max $link_max [get_ports out_credit]
set_input_delay {*}$outside -min $link_min [get_ports out_credit]

# Configuration link
set cfg_in [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay {*}$outside -max $link_max $cfg_in
set_input_delay {*}$outside -min $link_min $cfg_in
set_output_delay {*}$outside -max $link_max [get_ports cfg_idle]
set_output_delay {*}$outside -min $link_min [get_ports cfg_idle]

# Reset from the top's reset pipeline register
set_input_delay {*}$outside -max $link_max [get_ports rst_n]
set_input_delay {*}$outside -min $link_min [get_ports rst_n]

# Scan ports, driven and read by registers of the top
set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $link_max $scan_in_ports
set_input_delay {*}$outside -min $link_min $scan_in_ports
set_output_delay {*}$outside -max $link_max [get_ports scan_out*]
set_output_delay {*}$outside -min $link_min [get_ports scan_out*]
