set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set shift [expr {$mode eq "shift"}]

# core clock
create_clock -name clk -period [expr {$shift ? 10000 : 1000}] [get_ports clk]

# The register clock enters on its own port, divided by the chip's clock controller with its rising edges on
# every other clk edge. Both start at time 0, so the crossings are timed as synchronous paths.
create_clock -name reg_clk -period [expr {$shift ? 10000 : 2000}] [get_ports reg_clk]

# test access clock
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow leaves scan_en and test_mode free, so shift paths get hold repair at the core period.
# Sign-off fixes them for each mode.
if {$mode eq "func"} {
  # functional mode holds both low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$shift} {
  # shift mode holds both high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so their own delays carry 10% in place of 5%.
set typical_only [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# The kit's own slew limit, set here as well because the slice views carry none, so long wires into
# slice pins are buffered.
set_max_transition 320 [current_design]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set test [at_mean_arrival jtag_tck]

# request ports, north edge
set request_inputs [get_ports {req*_valid req*_payload[*]}]
set_input_delay {*}$core -max 450 $request_inputs
# The slice's timing view holds its port checks as constants, which take its clock tree's delay
# (up to 300 ps at SS) without the 5% derate that flat timing puts on it, so flat timing reads hold
# on these inputs 12 to 15 ps worse than sign-off does (run top-17). The flow mode asks these
# inputs for 20 ps more hold, so that its repair leaves room for that.
set_input_delay {*}$core -min [expr {$mode eq "flow" ? -20 : 0}] $request_inputs
set_output_delay {*}$core -max 450 [get_ports req*_ready]
set_output_delay {*}$core -min 0 [get_ports req*_ready]

# data-array commands, south edge
set command_outputs [get_ports {cmd*_valid cmd*_payload[*]}]
set_output_delay {*}$core -max 400 $command_outputs
set_output_delay {*}$core -min 0 $command_outputs

# memory port, east edge
set memory_outputs [get_ports {mem_valid mem_payload[*]}]
set_output_delay {*}$core -max 550 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs
set_input_delay {*}$core -max 550 [get_ports mem_ready]
set_input_delay {*}$core -min 0 [get_ports mem_ready]

# throttles, west edge
set_output_delay {*}$core -max 550 [get_ports throttle_level[*]]
set_output_delay {*}$core -min 0 [get_ports throttle_level[*]]

# quad_id is a strap tied on the die and never changes while the clocks run, so its paths into the
# slices' slice-select checks are only bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports quad_id[*]]
# a static strap has no hold check to meet
set_false_path -hold -from [get_ports quad_id[*]]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register -max 900 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 900 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs

# test access port
# The TAP's flops take the TAP reset on their asynchronous set or clear, from its synchronizer's
# second stage in the functional mode and from jtag_trst_n in shift mode. Recovery and removal on
# them are timed against jtag_tck like any other path, the falling-edge flops within half a period.
set_input_delay {*}$test -max 5000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$test -max 5000 [get_ports jtag_tdo]
set_output_delay {*}$test -min 0 [get_ports jtag_tdo]

# scan, chains 38 and 39 on the register clock
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 500 $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
for {set chain 0} {$chain < 40} {incr chain} {
  set chain_clock [expr {$chain < 38 ? $core : $register}]
  set_input_delay {*}$chain_clock -max 500 [get_ports scan_in[$chain]]
  set_input_delay {*}$chain_clock -min 0 [get_ports scan_in[$chain]]
  set_output_delay {*}$chain_clock -max 500 [get_ports scan_out[$chain]]
  set_output_delay {*}$chain_clock -min 0 [get_ports scan_out[$chain]]
}
if {$mode eq "flow"} {
  # Shift mode times setup from the scan inputs at the scan clock's period, and the functional mode
  # holds scan_en low, where they reach no register. The flow's setup repair at the core period
  # therefore leaves them out, and their hold stays.
  set_false_path -setup -from [get_ports scan_in[*]]
  # The functional mode times the scan outputs for hold alone (see the functional constraints), so
  # the flow's setup repair at the core period leaves them out too. Shift mode times them at the
  # scan clock's period.
  set_false_path -setup -to [get_ports scan_out[*]]
}

# resets
if {$shift} {
  set_input_delay {*}$core -max 500 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$register -max 900 [get_ports reg_rst_n]
  set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
  set_input_delay {*}$test -max 5000 [get_ports jtag_trst_n]
  set_input_delay {*}$test -min 0 [get_ports jtag_trst_n]
  # The tester holds jtag_trst_n between patterns, and the test-mode reset bypass takes it straight
  # to core clock registers, so that path is bounded by one shift cycle rather than by the BIST start
  # crossing below.
  set_max_delay 10000 -from [get_ports jtag_trst_n] -to [get_clocks clk]
} else {
  # Each reset asserts at any time and reaches its logic only through its synchronizers, so the path is
  # bounded to one core cycle. rst_n and reg_rst_n end on a first stage's data input. jtag_trst_n ends
  # on the asynchronous clears of both stages of the TAP's synchronizer and of the BIST start's, and
  # recovery there is held to the same bound.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n jtag_trst_n}]
  if {$mode eq "func"} {
    # No hold or removal check on the asynchronous resets, because their synchronizers take the
    # release. The TAP's flops keep theirs, since they start at the synchronizer's second stage.
    set_false_path -hold -from [get_ports {rst_n reg_rst_n jtag_trst_n}]
  } else {
    # The flow repairs hold for both modes in one pass, and shift mode times the resets against the
    # scan clocks with these budgets, so the flow mode keeps them.
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
    set_input_delay {*}$test -min 0 [get_ports jtag_trst_n]
  }
}

# The TAP's BIST start reaches clk through a two-flop synchronizer, and the BIST status that the TAP
# captures is held until the next start or core reset. The crossings only need a bound of one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
# jtag_tck to clk ends on a synchronizer, which has no hold check to meet
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
# BIST status is held while the TAP samples it, so one core cycle bounds clk to jtag_tck
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# held status has no hold check to meet
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
