set period 10000.0

# clocks
# In scan shift the tester drives both clock pins with one clock, so ring_clk has the
# same waveform as clk and paths between them are timed as synchronous.
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bank views are typical only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test controls
# Scan shift holds the scan enable and the test bypasses on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port environment
if {![info exists ::lse_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The outside keeps 60% of the shift period, as in functional mode.
source /opt/signoff/sdc.tcl

set core_inputs [get_ports {rst_n slice_id[*] smp_valid smp_data[*] drn_credit bist_run scan_in[*]}]
set core_outputs [get_ports {smp_credit drn_valid drn_data[*] bist_done bist_fail[*] scan_out[*]}]
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max [expr {0.6 * $period}] $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max [expr {0.6 * $period}] $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max [expr {0.6 * $period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.6 * $period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
