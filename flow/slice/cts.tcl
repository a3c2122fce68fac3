source [file join [file dirname [info script]] settings.tcl]
source $project/flow/common/open.tcl
source $project/flow/common/mirror.tcl

open_corners $build/3_place.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The clock is routed on M5 and M6, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops
# that they talk to. Their clock pins are taken off and hung on the register tree afterwards.
set sram_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
      lappend sram_clock_iterms [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clock_iterms]"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -repair_clock_nets

# Each SRAM clock pin joins the nearest leaf net of the register tree that the tree builder made
# from its own clock net, never a net behind a clock gate.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {![regexp {^clknet_(?:[0-9]+_[0-9]+__leaf_|leaf_[0-9]+_|[0-9]+_)(.+)_regs$} [$output getName] -> tree]} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
      lappend leaf_buffers [list {*}[$inst getLocation] $output $tree]
      break
    }
  }
}
set macro_leaves [dict create]
foreach entry $sram_clock_iterms {
  lassign $entry iterm original
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance inf
  foreach leaf $leaf_buffers {
    lassign $leaf leaf_x leaf_y net tree
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$tree eq $original && $d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "no register-tree leaf of $original for [[$iterm getInst] getName]"
  }
  # The SRAM pins of a leaf hang on a second buffer beside the leaf buffer, driven from the same
  # net, so that their 25 fF don't slow the leaf's register clock pins past the slew limit.
  set leaf_name [$nearest getName]
  if {![dict exists $macro_leaves $leaf_name]} {
    foreach leaf_iterm [$nearest getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set driver [$leaf_iterm getInst]
      }
    }
    set sibling [odb::dbInst_create $block [$driver getMaster] [$driver getName]_macro]
    set sibling_net [odb::dbNet_create $block ${leaf_name}_macro]
    $sibling_net setSigType CLOCK
    [$sibling findITerm A] connect [[$driver findITerm A] getNet]
    [$sibling findITerm Y] connect $sibling_net
    dict set macro_leaves $leaf_name [list $sibling $sibling_net {}]
  }
  lassign [dict get $macro_leaves $leaf_name] sibling sibling_net points
  $iterm connect $sibling_net
  dict set macro_leaves $leaf_name [list $sibling $sibling_net [lappend points $x $y]]
  puts [format "%s/%s (%s) on %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    $original [$sibling_net getName] $leaf_name [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
# each second buffer stands at the mean of its SRAM pins; legalization moves it into a row
dict for {leaf_name entry} $macro_leaves {
  lassign $entry sibling sibling_net points
  set sum_x 0
  set sum_y 0
  foreach {x y} $points {
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {[llength $points] / 2}]
  $sibling setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $sibling setPlacementStatus PLACED
}

read_built_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt

# repair against the built tree, slow corner for setup and fast for hold
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin

# Setup repair holds scan_en and test_mode at their functional values, and hold repair leaves them
# free so that shift paths are repaired too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
# Hold buffers keep the setup margin, so that a buffer on a pin's net, which every path from the
# pin passes, goes behind the fork onto the short paths where the long ones have no room for it.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30
detailed_placement
# optimize_mirroring gave different layouts from the same input; see flow/common/mirror.tcl.
mirror::cells
check_placement -verbose
global_connect
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

require_constrained
write_db $build/4_cts.odb
