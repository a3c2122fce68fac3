set ::top_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set reports $build/reports
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layer M5

global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# buffers in series ahead of a clock buffer's input, at its place
proc buffers_ahead {root prefix count} {
  set block [ord::get_db_block]
  lassign [$root getLocation] x y
  set load [$root findITerm A]
  for {set index 0} {$index < $count} {incr index} {
    set source [$load getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    $load disconnect
    $load connect $net
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# The tree is balanced again on global-route parasitics, which the arms read 48 ps apart in run
# top-13. The arms also grow by more than the slices' trunk, and the slices' request inputs lost
# 130 ps to that in trial top-16. From one reading, the slices' flops are brought to their lag
# after the core's new mean, the latest arm's, by buffers ahead of the trunk, and the other arms and the
# register clock to the latest by buffers ahead of their roots. The design is then routed again.
# The estimate from global routes leaves the new buffers' nets marked stale, and the repairs below
# then stop with EST-0104, so a placement estimate clears them first.
set view [open $::env(SLICE_VIEWS)/slc_slice_slow.lib]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> insertion($kind)]} {
    utl::error FLW 911 "no ${kind}_clock_tree_path on the slice's clock pin"
  }
}
set slices [expr {($insertion(min) + $insertion(max)) / 2}]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slices [expr {$slices + [get_property [get_pins $slice/clk] arrival_max_rise] / 4}]
}
set core 0.0
foreach arm {west south east} {
  set root [$block findInst clk_${arm}_arm]
  if {$root ne "NULL"} {
    set core [expr {max($core, [mean_arrival [registers_behind [$root findITerm A]]])}]
  }
}
# Extraction after routing read the arms' registers 29 ps earlier at SS than this estimate, and slice
# 3's clock pin 9 ps later (run top-17), so the slices' flops stood about 38 ps later than set here,
# and the request inputs into the slices missed hold. The 40 ps that the slices should keep after
# routing are therefore set as 2 ps here.
set slice_lag_estimate 2.0
set count [expr {int(round(($core + 6.0 + $slice_lag_estimate - $slices) / 24.0))}]
puts [format "slice flops %.1f ps, core clock registers %.1f ps: %d buffers ahead of the trunk" $slices $core $count]
set register_root [$block findInst reg_clk_west_arm]
set register_mean [mean_arrival [registers_behind [$register_root findITerm A]]]
set register_count [expr {int(round(($core + 6.0 - $register_mean) / 24.0))}]
puts [format "register clock %.1f ps: %d buffers ahead of its root" $register_mean $register_count]
balance_arms
buffers_ahead [$block findInst slice_clock_trunk] slice_clock_routed_delay $count
buffers_ahead $register_root reg_clk_routed_delay $register_count

# The core reset gates the reqN_ready outputs and the slices' req_valid inputs at the north edge,
# 210 um from its synchronizer in the south fence. In run top-25 it reached them through the
# reset's own buffer tree, 567 ps from the synchronizer's clock pin to req0_ready at global route,
# and setup repair left -116 ps against the 450 ps output budget; in run top-26, with a branch to
# the ready gates alone, it left -76 ps into u_slice2/req_valid. The eight gates get a branch of
# their own from the synchronizer's output, which the electrical repair below buffers along its
# length.
proc driver_through_buffers {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}
set reset_driver [$block findInst u_core_reset/_4_]
set reset_net [[$reset_driver findITerm Y] getNet]
set reset_gates {}
set gated_nets {}
foreach slice {0 1 2 3} {
  lappend gated_nets [[$block findBTerm req${slice}_ready] getNet]
  lappend gated_nets [[[$block findInst u_slice$slice] findITerm req_valid] getNet]
}
foreach net $gated_nets {
  set gate [driver_through_buffers $net]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driver_through_buffers [$iterm getNet]] eq $reset_driver} {
      lappend reset_gates $iterm
    }
  }
}
if {[llength $reset_gates] != 8} {
  utl::error FLW 912 "found [llength $reset_gates] gates on the core reset, 8 expected"
}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] ready_reset_branch]
set branch_net [odb::dbNet_create $block ready_reset_branch_net]
[$branch findITerm A] connect $reset_net
[$branch findITerm Y] connect $branch_net
set left_nets {}
foreach iterm $reset_gates {
  puts "reset gate [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [[$iterm getNet] getName]"
  lappend left_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $branch_net
}

# Buffers of the old tree that drove only those gates now drive nothing, and the router stops on
# an output pin that no guide visits (DRT-0222 in run top-27), so they go, back to the tree.
set removed 0
while {[llength $left_nets]} {
  set net [$block findNet [lindex $left_nets 0]]
  set left_nets [lrange $left_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[[$driver findITerm A] getNet] getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend left_nets $input_net
  incr removed
}
puts "buffers left without loads and removed: $removed"
lassign [$reset_driver getLocation] x y
$branch setLocation $x $y
$branch setPlacementStatus PLACED

detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion_balanced.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical and timing repair with global-route parasitics, then an incremental route. In the trial
# of run top-13, the tree stage's hold repair, on placement parasitics, left the counter SRAMs'
# inputs 30 ps short at FF once the SRAM clock wires were routed, and the routed ECO only swaps
# threshold voltages. Setup repair holds scan_en and test_mode at their functional values and keeps
# the buffers already in place, and hold repair leaves them free so that shift paths are repaired
# too.
global_route -start_incremental
repair_electrical
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 12
puts "cells moved out of the channels: [move_out_of_channels]"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
check_antennas -report_file $reports/groute_antenna.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $build/5_1_groute.guide
write_db $build/5_1_groute.odb
