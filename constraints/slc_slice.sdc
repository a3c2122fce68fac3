set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# core clock
create_clock -name clk -period [expr {$mode eq "shift" ? 10000 : 1000}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow leaves scan_en and test_mode free, so shift paths get hold repair at the core period.
# Sign-off fixes them for each mode.
if {$mode eq "func"} {
  # functional mode holds both low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "shift"} {
  # shift mode holds both high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their own delays carry 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input hold budgets. Flat timing of the quad (runs top-21 and slice-14) reads hold at FF 44 ps
# worse at the request pins than this partition alone does, since the 5% derates act on the top's
# part of the clock tree (about 360 ps at FF) and the view's constants leave them out. The top then
# added two hold buffers (about 59 ps at SS) on every request input and sped up the slices' clock
# paths, and both cost the request paths their setup. Inputs that the top drives from its own pins
# through a buffer (requests, scan controls and scan inputs) therefore take a minimum input delay
# of -40 ps: 0 at the quad's pins, the top's input buffer (about 14 ps at FF), less the 44 ps, less
# 10 ps of margin. The partition repairs the hold behind its pins, off the long paths. Inputs that
# the top drives from its registers keep 0 ps: a register's clock-to-output alone is over 40 ps at
# FF. With -40 ps on them as well (runs slice-15 and top-22), the configuration inputs took seven
# hold buffers (230 ps at SS) in the slice, and those from the west block into slice 3 missed setup
# by 29.5 ps in flat timing.
set input_hold_budget -40

# request port, north edge
# Setup budgets, from the same flat run at SS: req_payload reached the slice's pins 485 ps after its
# mean clock arrival once the top's two hold buffers are taken off; req_valid passes the top's reset
# gate as well and reached them at 561 ps. Each budget adds at least 14 ps of margin.
set_input_delay {*}$outside -max 510 [get_ports {req_payload[*]}]
set_input_delay {*}$outside -max 575 [get_ports req_valid]
set request_inputs [get_ports {req_valid req_payload[*]}]
set_input_delay {*}$outside -min $input_hold_budget $request_inputs
set_output_delay {*}$outside -max 500 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# data-array command
set command_outputs [get_ports {cmd_valid cmd_payload[*]}]
set_output_delay {*}$outside -max 460 $command_outputs
set_output_delay {*}$outside -min 0 $command_outputs

# miss arbiter
set miss_outputs [get_ports {miss_valid miss_payload[*]}]
set_output_delay {*}$outside -max 450 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set_input_delay {*}$outside -max 450 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# configuration, events, reset and test
set top_inputs [get_ports {rst_n cfg_generation[*] cfg_mask_valid cfg_mask_class[*] cfg_mask_ways[*] cfg_occupancy_read cfg_occupancy_class[*] bist_start scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_input_delay {*}$outside -min $input_hold_budget [get_ports {scan_en test_mode scan_in[*]}]
set top_outputs [get_ports {sd_valid sd_class[*] sd_position[*] cfg_occupancy_valid cfg_occupancy_count[*] cfg_error cfg_stale cfg_parity cfg_initializing bist_busy bist_done bist_fail scan_out[*]}]
set_output_delay {*}$outside -max 500 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# slice_id is tied at the top (the quad number strap and the slice number) and is stable from time 0,
# so its paths into the slice-select check are bounded to one core cycle in place of a port budget.
set_input_delay {*}$outside 0 [get_ports slice_id[*]]
set_max_delay 1000 -ignore_clock_latency -from [get_ports slice_id[*]]
