set period 888.889
set ring_period 4000.0

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# test controls
# Functional mode holds scan shift and the test bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
if {![info exists ::lse_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# event port
set_input_delay {*}$clk_outside -max 578 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$clk_outside -max 578 [get_ports evt_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports evt_ready]

# export stream
set_input_delay {*}$clk_outside -max 400 [get_ports exp_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports exp_tready]
set_output_delay {*}$clk_outside -max 400 [get_ports {exp_tvalid exp_tdata[*] exp_tlast exp_tuser[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {exp_tvalid exp_tdata[*] exp_tlast exp_tuser[*]}]

# register ring
set_input_delay {*}$ring_outside -max 1600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports, with the outside given 40% of the period as in shift
set_input_delay {*}$clk_outside -max [expr {0.4 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
# Functional mode holds every scan mux on its data input, so scan_in reaches no
# register. The slices' timing views keep their scan inputs' arcs all the same, which
# would time a dead path from scan_in into a slice. The equivalence of the final
# netlist with the RTL, in which scan_in is unread, holds with scan_en at 0. Before
# the chains are stitched scan_in drives nothing, and the exceptions are left out.
# The chains that start in the ring clock's flops cross from the core clock's port
# timing, and a crossing needs a bound. One ring period, the capture clock's, serves.
set scan_inputs [get_ports {scan_in[*]}]
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]] > 0} {
    set_false_path -from $scan_inputs -to [get_clocks clk]
    set_max_delay $ring_period -ignore_clock_latency -from $scan_inputs -to [get_clocks ring_clk]
}

# raw resets
# rst_n and ring_rst_n are asynchronous and enter the reset synchronizers only, whose
# three stages take both edges. They get an arrival at the clock edge so that the bound
# below is timed, and one core period bounds them, without a hold check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings
# The ring nodes' requests and held write data reach the core side through two-flop
# synchronizers and a handshake. One core period bounds them.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the ring clock is asynchronous to the core clock, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledges, the core reset level and the register snapshots that they qualify
# cross back to the ring side. One core period bounds them too.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
