source [file dirname [info script]]/load.tcl

# The clock tree balanced again on extracted parasitics, after detailed routing.
#
# The global route stage balances the core clock's arms, the register clock and the slices' trunk
# on global-route parasitics, by BUFx4 delay buffers ahead of each root. In run top-29 those
# parasitics read the east arm's registers at 812.8 ps against 683.2 ps (west) and 700.9 ps
# (south), so the west and south arms, the register clock and the slices' trunk took 6, 5, 7 and
# 7 buffers. Extraction after routing then read the east arm 122 ps before the west one (688.3
# against 810.7 ps at SS), and the ECO's swaps left setup at -123 ps into the memory port stage's
# payload registers and -121 ps from the register clock into the bucket counters. The placement
# estimate on the routed database read the east arm 77 ps late as well: the 400 um trunk to it
# is faster than either estimate.
#
# This stage reads the extracted arrivals and takes delay buffers out of the chains ahead of the
# roots, nearest the root first, until each arm stands no more than 12 ps before the latest arm
# that remains, the register clock 6 ps after it and the slices' flops 40 ps after it (as the
# global route stage aims them, less its estimate's allowance). Each chain stands at its root,
# so only the nets at the removed buffers are routed again.

read_db $build/5_2_droute.odb

# RCX rewrites the wires that it extracts, so the extraction runs in a session of its own.
proc extract_to {db spef} {
  set script [file rootname $spef]_extract.tcl
  set out [open $script w]
  puts $out "read_db $db"
  puts $out "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $out "write_spef $spef"
  close $out
  exec openroad -no_init -threads 1 -exit $script >@ stdout 2>@ stderr
}
extract_to $build/5_2_droute.odb $build/5_2_droute.spef
read_spef $build/5_2_droute.spef
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# the delay buffers ahead of a root, nearest the root first
proc chain_ahead {root} {
  set chain {}
  set iterm [$root findITerm A]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match *_delay_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_L"
        || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# arrival saved at the root by taking out the first k buffers of its chain
proc saving {root chain k} {
  if {$k == 0} {
    return 0.0
  }
  return [expr {[arrival [$root getName]/A] - [arrival [[lindex $chain [expr {$k - 1}]] getName]/A]}]
}

# the largest number of buffers whose removal leaves the group at or after the floor
proc buffers_to_remove {root chain mean floor} {
  set count 0
  for {set k 1} {$k <= [llength $chain]} {incr k} {
    if {$mean - [saving $root $chain $k] < $floor} {
      break
    }
    set count $k
  }
  return $count
}

set view [open $::env(SLICE_VIEWS)/slc_slice_slow.lib]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> insertion($kind)]} {
    utl::error FLW 917 "no ${kind}_clock_tree_path on the slice's clock pin"
  }
}

# groups: name, root, mean arrival at SS
set groups {}
foreach arm {west south east} {
  set root [$block findInst clk_${arm}_arm]
  if {$root eq "NULL"} {
    utl::error FLW 918 "no root of the $arm arm of clk"
  }
  dict set groups $arm root $root
  dict set groups $arm mean [mean_arrival [registers_behind [$root findITerm A]]]
}
set register_root [$block findInst reg_clk_west_arm]
set slice_root [$block findInst slice_clock_trunk]
if {$register_root eq "NULL" || $slice_root eq "NULL"} {
  utl::error FLW 919 "no root of the register clock or of the slices' trunk"
}
dict set groups register root $register_root
dict set groups register mean [mean_arrival [registers_behind [$register_root findITerm A]]]
set slices [expr {($insertion(min) + $insertion(max)) / 2}]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set slices [expr {$slices + [arrival $slice/clk] / 4}]
}
dict set groups slices root $slice_root
dict set groups slices mean $slices
dict for {name group} $groups {
  dict set groups $name chain [chain_ahead [dict get $group root]]
  puts [format "%s: %.1f ps, %d delay buffers ahead of %s" $name [dict get $group mean] \
    [llength [dict get $groups $name chain]] [[dict get $group root] getName]]
}

# The arms first: the latest that any arm can be brought to is the floor for the others.
set floor 0.0
foreach arm {west south east} {
  set root [dict get $groups $arm root]
  set chain [dict get $groups $arm chain]
  set floor [expr {max($floor, [dict get $groups $arm mean] - [saving $root $chain [llength $chain]])}]
}
set core 0.0
foreach arm {west south east} {
  set root [dict get $groups $arm root]
  set chain [dict get $groups $arm chain]
  set count [buffers_to_remove $root $chain [dict get $groups $arm mean] [expr {$floor - 12.0}]]
  dict set groups $arm count $count
  set after [expr {[dict get $groups $arm mean] - [saving $root $chain $count]}]
  set core [expr {max($core, $after)}]
}
foreach {name lag} {register 6.0 slices 40.0} {
  set root [dict get $groups $name root]
  set chain [dict get $groups $name chain]
  dict set groups $name count [buffers_to_remove $root $chain [dict get $groups $name mean] [expr {$core + $lag - 12.0}]]
}

# Each root's input moves to the net ahead of the buffers taken out, whose wires are removed and
# routed again with the root's input net.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set removed 0
dict for {name group} $groups {
  set count [dict get $group count]
  set root [dict get $group root]
  set chain [dict get $group chain]
  puts [format "%s: %.1f ps, %d of %d delay buffers taken out, %.1f ps expected" $name [dict get $group mean] \
    $count [llength $chain] [expr {[dict get $group mean] - [saving $root $chain $count]}]]
  if {$count == 0} {
    continue
  }
  set source [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
  set load [$root findITerm A]
  set dead_nets [list [$load getNet]]
  $load disconnect
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set output [[$inst findITerm Y] getNet]
    if {[lsearch -exact $dead_nets $output] < 0} {
      lappend dead_nets $output
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach net $dead_nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $load connect $source
  set wire [$source getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "delay buffers taken out: $removed"
global_route -end_incremental -congestion_report_file $build/reports/rebalance_congestion.rpt

set_thread_count 8
detailed_route -output_drc $build/reports/rebalance_drc.rpt -verbose 1
write_db $build/5_2_rebalance.odb

# the arrivals that result, on the new extraction
extract_to $build/5_2_rebalance.odb $build/5_2_rebalance.spef
read_spef $build/5_2_rebalance.spef
dict for {name group} $groups {
  if {$name eq "slices"} {
    set mean [expr {($insertion(min) + $insertion(max)) / 2}]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      set mean [expr {$mean + [arrival $slice/clk] / 4}]
    }
  } else {
    set mean [mean_arrival [registers_behind [[dict get $group root] findITerm A]]]
  }
  puts [format "%s after routing: %.1f ps" $name $mean]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
