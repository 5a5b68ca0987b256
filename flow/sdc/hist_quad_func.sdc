# -----------------------------------------------------------------------------
# hist_quad_func.sdc
# Partition constraints, functional mode
# -----------------------------------------------------------------------------

# ---- Clock ------------------------------------------------------------------

create_clock -name clk_core -period 8.510 [get_ports clk_core]
set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ---- Mode -------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# Every port but the clock and scan is registered beside its pin at both
# levels, so the partition and the top each take half the period.

# Events, south mouth
set_input_delay  {*}$core -max 4.255 [get_ports {evt_valid evt_data*}]
set_input_delay  {*}$core -min 0.000 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$core -max 4.255 [get_ports evt_ready]
set_output_delay {*}$core -min 0.000 [get_ports evt_ready]

# Configuration bus, north mouth
set_input_delay  {*}$core -max 4.255 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$core -min 0.000 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$core -max 4.255 [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$core -min 0.000 [get_ports {cfg_rvalid cfg_rdata*}]

# Readout bus and frame control, north mouth
set_input_delay  {*}$core -max 4.255 [get_ports {rdo_cmd_* expo_on}]
set_input_delay  {*}$core -min 0.000 [get_ports {rdo_cmd_* expo_on}]
set_output_delay {*}$core -max 4.255 [get_ports {rdo_valid rdo_data* rdo_done idle}]
set_output_delay {*}$core -min 0.000 [get_ports {rdo_valid rdo_data* rdo_done idle}]

# Reset, synchronized at the top
set_input_delay  {*}$core -max 4.255 [get_ports rst_core_n]
set_input_delay  {*}$core -min 0.000 [get_ports rst_core_n]

# Scan chains, a quarter period
set_input_delay  {*}$core -max 2.128 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.000 [get_ports scan_in*]
set_output_delay {*}$core -max 2.128 [get_ports scan_out*]
set_output_delay {*}$core -min 0.000 [get_ports scan_out*]
