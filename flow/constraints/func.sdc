# CLOCKS
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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
# Sign-off reads this file as the functional mode. The implementation flow sets
# SCAN_ENABLE_FREE and leaves scan_en free, so that placement and hold repair
# also cover the shift paths, which shift.sdc times at the tester clock.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  # Functional mode holds the scan enable low.
  set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# LLR INPUT
set outside [at_mean_arrival core_clk]
set llr_inputs [get_ports {llr_in_valid llr_in_first llr_in_data[*]}]
set_input_delay {*}$outside -max 530 $llr_inputs
set_input_delay {*}$outside -min 0 $llr_inputs
set_output_delay {*}$outside -max 530 [get_ports llr_in_ready]
set_output_delay {*}$outside -min 0 [get_ports llr_in_ready]

# DCI OUTPUT
set dci_outputs [get_ports {dci_out_valid dci_out_first dci_out_last dci_out_data[*]}]
set_input_delay {*}$outside -max 590 [get_ports dci_out_ready]
set_input_delay {*}$outside -min 0 [get_ports dci_out_ready]
set_output_delay {*}$outside -max 590 $dci_outputs
set_output_delay {*}$outside -min 0 $dci_outputs

# SCAN
# The chain ports only carry data in shift mode. They are timed here against
# core_clk with a third of the period outside, so that the chain ends need no
# special handling in this mode.
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 390 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 390 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Where the flow leaves scan_en free, it gets the same budget as the chain ports.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set_input_delay {*}$outside -max 390 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# REGISTER RING
set ring_side [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_side -max 2000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 2000 $ring_outputs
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

# CLOCK CROSSINGS
# Ring to core transfers use a request and acknowledge handshake with held data
# behind two-stage synchronizers. The data must settle within one core period,
# before the synchronized request can be seen.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring data and acknowledges are held in the same way and get the same bound.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
