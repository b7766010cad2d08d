# CLOCKS
# In shift mode the tester drives both clock pins at 100 MHz from the same
# edge, so the two clocks are timed against each other like one clock.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their own delays get 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]

# MODE
# Shift mode holds the scan enable high, so every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# TESTER PORTS
# The tester applies inputs and strobes outputs within 3 ns of the shift edge.
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {llr_in_valid llr_in_first llr_in_data[*] dci_out_ready scan_in[*]}]
set core_outputs [get_ports {llr_in_ready dci_out_valid dci_out_first dci_out_last dci_out_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_side -max 3000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 3000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# RESETS
# Each reset pin reaches only the first flop of its own reset synchronizer,
# which samples it on the clock edge, so the rest of the logic sees assertion
# and release both in step with the clock. The pin is bounded to one core
# period so that it stays a short buffered net.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
# The pin changes at any time against the clock, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]
# Same bound as the core reset, for the ring reset synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_ports ring_rst_n]
# The pin changes at any time against the clock, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
