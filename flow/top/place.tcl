source [file dirname [info script]]/load.tcl
read_db $build/2_6_scan.odb
read_constraints
set block [ord::get_db_block]

# the scan flops are in, so SDFH may now be resized
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# synthesis buffers out, port buffers in
remove_buffers
buffer_ports
source [file dirname [info script]]/../common/scan_stitch.tcl
puts "port tie cells added: [split_port_ties]"

# The slices leave only M7 above them, which the placer's congestion
# estimate counts as overflow although global routing finds none, so
# placement is timing driven alone.
global_placement -timing_driven -density 0.6
# Since M7 runs north and south, a cell halfway up a channel between slices reaches the west
# block only round a slice. In run top-11 the placer left single gates and buffers there, and
# their nets routed round the slices (679 ps of slew on u_bist/_45_/A). They move out
# (move_out_of_channels in load.tcl).
puts "cells moved out of the channels: [move_out_of_channels]"

# scan chains by location
set chains [concat [stitch clk 32 6] [stitch reg_clk 38 2]]
write_chains $build/scan_chains_top.json slc_quad $chains
puts "tie cells removed: [remove_idle_ties]"
puts "scan port buffers: [buffer_scan_ports BUFx4_ASAP7_75t_R]"

# A tie net that held a scan output keeps that port's name once the port has left it, and a
# netlist would then join the two, so it is renamed.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_constant"
    puts "net [$bterm getName] renamed [$net getName]"
  }
}

# electrical repair, then setup repair on the functional paths alone
estimate_parasitics -placement
repair_design

# test_mode and scan_en are static, so their paths through the reset bypass
# and scan muxes are held at their functional values for setup repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp
puts "cells moved out of the channels: [move_out_of_channels]"
detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of the buffers added since the grid was built
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/place_$net.rpt
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
write_db $build/3_place.odb
