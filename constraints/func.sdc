# polar_dec functional mode, in ps and fF

# core_clk
# The period is the variant's, in ps. flow/settings.tcl sets core_clk_period
# for synthesis and layout, and each sign-off mode sets it in its vars.
if {![info exists ::core_clk_period] || ![string is double -strict $::core_clk_period]} {
  error "core_clk_period must hold the variant's core_clk period in ps"
}
create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their own delays get 10% either way
foreach master {fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Test mode
# scan_mode is 0 in functional operation, so the synchronized resets follow
# their synchronizers
set_case_analysis 0 [get_ports scan_mode]
# scan_en is 0 in functional operation. The layout flow sets scan_en_free
# before reading this file, so that it also repairs hold on the shift paths.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {desc_ready llr_ready}]
set_load 10 [get_ports {out_valid out_data[*] out_last sts_valid sts_data[*]}]
set_load 5 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Descriptor and LLRs, from the rate-recovery block beside the notch
set_input_delay {*}$core_outside -max 360 [get_ports {desc_valid desc_data[*] llr_valid llr_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*] llr_valid llr_data[*]}]
set_output_delay {*}$core_outside -max 360 [get_ports {desc_ready llr_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc_ready llr_ready}]

# Payload and status, to the consumer across the die
set_input_delay {*}$core_outside -max 450 [get_ports {out_ready sts_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {out_ready sts_ready}]
set_output_delay {*}$core_outside -max 450 [get_ports {out_valid out_data[*] out_last sts_valid sts_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*] out_last sts_valid sts_data[*]}]

# Ring
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets
# Both resets assert asynchronously at the pin and are released through
# rst_sync in their own domain, so they have no input delay. The bound keeps
# the path from the pin through the synchronizer's clear within one core_clk
# period, and hold does not apply to an asynchronous assertion.
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Scan ports
# The tester uses them in shift mode only (shift.sdc). Here they get the
# payload ports' budget, chain 15 the ring's, so that every port stays timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 450 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 450 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Gray pointers, the status request and its
# acknowledge pass two-stage synchronizers, and FIFO words and status copies
# are held stable until a synchronized pointer or request qualifies them.
# One core_clk period bounds the skew between the bits of each crossing.
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
