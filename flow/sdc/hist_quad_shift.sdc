# -----------------------------------------------------------------------------
# hist_quad_shift.sdc
# Partition constraints, scan shift mode
# -----------------------------------------------------------------------------

# ---- Clock ------------------------------------------------------------------

create_clock -name clk_core -period 40.000 [get_ports clk_core]
set_clock_uncertainty -setup 1.200 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ---- Mode -------------------------------------------------------------------

# Scan flops shift and clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# ---- Derates and design rules -----------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]

# ---- Drivers and loads ------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ---- Port budgets -----------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Scan chains
set_input_delay  {*}$core -max 10.000 [get_ports scan_in*]
set_input_delay  {*}$core -min  0.000 [get_ports scan_in*]
set_output_delay {*}$core -max 10.000 [get_ports scan_out*]
set_output_delay {*}$core -min  0.000 [get_ports scan_out*]

# Functional ports, held by the tester
set_input_delay  {*}$core -max 10.000 [get_ports {rst_core_n evt_valid evt_data* cfg_valid cfg_write cfg_addr* cfg_wdata* expo_on rdo_cmd_*}]
set_input_delay  {*}$core -min  0.000 [get_ports {rst_core_n evt_valid evt_data* cfg_valid cfg_write cfg_addr* cfg_wdata* expo_on rdo_cmd_*}]
set_output_delay {*}$core -max 10.000 [get_ports {evt_ready cfg_rvalid cfg_rdata* idle rdo_valid rdo_data* rdo_done}]
set_output_delay {*}$core -min  0.000 [get_ports {evt_ready cfg_rvalid cfg_rdata* idle rdo_valid rdo_data* rdo_done}]
