source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/mirror.tcl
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

# The rails between the counter SRAMs, and beside them up to slice 0, lie inside the SRAM grid's
# halo and reach the M5 straps only at their west end. A clock buffer there set the swapped-phase VSS
# peak of run top-13 (each mW drawn there adds about 0.4 V at that rail's end), so no cell is placed
# in those gaps. Each blockage stops short of the fixed row end and tap cells.
proc block_placement {x1 y1 x2 y2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    if {[$box xMin] - $x1 > $x2 - [$box xMax]} {
      set x2 [$box xMin]
    } else {
      set x1 [$box xMax]
    }
  }
  if {$x2 > $x1} {
    odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
  }
}
set srams [macros_of fakeram7_256x32]
set slice_west [[[lindex [macros_of slc_slice] 0] getBBox] xMin]
set halo [ord::microns_to_dbu 2.16]
foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  block_placement [expr {[$lower_box xMin] - $halo}] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]
}
set first_box [[lindex $srams 0] getBBox]
set last_box [[lindex $srams end] getBBox]
block_placement [$first_box xMax] [$first_box yMin] $slice_west [$last_box yMax]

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
repair_electrical

# test_mode and scan_en are static, so their paths through the reset bypass
# and scan muxes are held at their functional values for setup repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_last_gasp
puts "cells moved out of the channels: [move_out_of_channels]"
detailed_placement
# optimize_mirroring gave different layouts from the same input; see flow/common/mirror.tcl.
mirror::cells
check_placement -verbose

# supply pins of the buffers added since the grid was built
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/place_$net.rpt
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
write_db $build/3_place.odb
