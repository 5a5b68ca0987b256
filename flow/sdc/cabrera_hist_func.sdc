# -----------------------------------------------------------------------------
# cabrera_hist_func.sdc
# Top constraints, functional mode
# -----------------------------------------------------------------------------

# ---- Clocks -----------------------------------------------------------------

create_clock -name clk_core -period  8.510 [get_ports clk_core]
create_clock -name clk_apb  -period 40.000 [get_ports clk_apb]
create_clock -name clk_pix  -period 10.000 [get_ports clk_pix]

# The receiver samples pixels on this clock at its pin, so it is defined on
# the port itself, inverted from clk_pix by the forwarding cell.
create_generated_clock -name clk_pix_fwd -source [get_ports clk_pix] -divide_by 1 -invert [get_ports clk_pix_fwd]

set_clock_uncertainty -setup 0.256 [get_clocks clk_core]
set_clock_uncertainty -setup 1.200 [get_clocks clk_apb]
set_clock_uncertainty -setup 0.300 [get_clocks {clk_pix clk_pix_fwd}]
set_clock_uncertainty -hold  0.050 [all_clocks]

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

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_apb clk_pix}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

set_load 0.010 [all_outputs]
set_load 0.050 [get_ports {byp_out* pix_* clk_pix_fwd}]

# ---- Port budgets -----------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb  [at_mean_arrival clk_apb]
set pix  [at_mean_arrival clk_pix]

# Events, south under each partition
set_input_delay  {*}$core -max 3.400 [get_ports {evt*_valid evt*_data*}]
set_input_delay  {*}$core -min 0.000 [get_ports {evt*_valid evt*_data*}]
set_output_delay {*}$core -max 3.400 [get_ports evt*_ready]
set_output_delay {*}$core -min 0.000 [get_ports evt*_ready]

# Timestamp bypass, south to north
set_input_delay  {*}$core -max 3.000 [get_ports byp_in*]
set_input_delay  {*}$core -min 0.000 [get_ports byp_in*]
set_output_delay {*}$core -max 4.300 [get_ports byp_out*]
set_output_delay {*}$core -min 0.000 [get_ports byp_out*]

# APB, west
set_input_delay  {*}$apb -max 18.000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay  {*}$apb -min  0.000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_output_delay {*}$apb -max 18.000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min  0.000 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Pixel output, east. The window is held at the forwarded clock's pin: data
# launched on a rising clk_pix edge is sampled on the next rising edge of
# clk_pix_fwd half a period later, and must be stable 2.0 ns either side.
set_output_delay -clock clk_pix_fwd -max  2.000 [get_ports {pix_data* pix_line pix_frame}]
set_output_delay -clock clk_pix_fwd -min -2.000 [get_ports {pix_data* pix_line pix_frame}]

# Scan chains, a quarter period of each chain's clock
set scan_core_in  {}
set scan_core_out {}
for {set bit 0} {$bit < 22} {incr bit} {
    lappend scan_core_in  [get_ports "scan_in\[$bit\]"]
    lappend scan_core_out [get_ports "scan_out\[$bit\]"]
}

set_input_delay  {*}$core -max  2.128 $scan_core_in
set_input_delay  {*}$core -min  0.000 $scan_core_in
set_output_delay {*}$core -max  2.128 $scan_core_out
set_output_delay {*}$core -min  0.000 $scan_core_out

set_input_delay  {*}$apb  -max 10.000 [get_ports {scan_in[22]}]
set_input_delay  {*}$apb  -min  0.000 [get_ports {scan_in[22]}]
set_output_delay {*}$apb  -max 10.000 [get_ports {scan_out[22]}]
set_output_delay {*}$apb  -min  0.000 [get_ports {scan_out[22]}]

set_input_delay  {*}$pix  -max  2.500 [get_ports {scan_in[23]}]
set_input_delay  {*}$pix  -min  0.000 [get_ports {scan_in[23]}]
set_output_delay {*}$pix  -max  2.500 [get_ports {scan_out[23]}]
set_output_delay {*}$pix  -min  0.000 [get_ports {scan_out[23]}]

# ---- Reset pins -------------------------------------------------------------

# Each reset pin is asynchronous and feeds only the first stage of its own
# domain's synchronizer. The bound keeps that wire within one period of the
# domain's clock, and hold has no meaning for an asynchronous pin.
set_max_delay  8.510 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Asynchronous APB reset pin, bounded to one clk_apb period
set_max_delay 40.000 -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# Asynchronous pixel reset pin, bounded to one clk_pix period
set_max_delay 10.000 -ignore_clock_latency -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]

# ---- Crossings between clk_apb and clk_core ---------------------------------

# APB request toggle, the synchronized APB reset and the held address and
# write data enter clk_core through two-flop synchronizers. The address and
# data stay still until the acknowledge, so one clk_core period bounds them.
set_max_delay  8.510 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# The acknowledge toggle returns to clk_apb through a two-flop synchronizer,
# with the held read data and error bit, which stay still from the toggle
# until the next request; one clk_core period bounds them alike. No clk_core
# reset reaches clk_apb.
set_max_delay  8.510 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# ---- Crossings between clk_core and clk_pix ---------------------------------

# Gray write pointer, the synchronized core reset and the FIFO words read by
# clk_pix. Bits of a Gray pointer must land within one write period of each
# other. A FIFO word and the write pointer load at the same clk_core edge;
# clk_pix reads the word only once the pointer has passed its two-flop
# synchronizer, at least two clk_pix edges after that launch, so the word's
# bound of one clk_core period is shorter than the time it has.
set_max_delay  8.510 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# Gray read pointer and the synchronized pixel reset, back to clk_core through
# two-flop synchronizers, within one clk_core period of each other.
set_max_delay  8.510 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
