set ::top_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

# Hold buffers taken out of long paths, on extracted parasitics, after the clock tree is balanced
# again.
#
# The tree and global route stages repair hold on the clock arrivals of their own estimates. After
# the rebalance stage of run top-29 the register clock stood 12.8 ps after the latest core arm
# (it had stood before it when those repairs ran), and the buffers that they had put on the
# throttle rates' paths into the bucket counters (five, 168 ps at SS) and on mem_ready into the
# memory port's payload registers (four, 197 ps) left setup at -131.7 and -112.5 ps at SS, more
# than the ECO's swaps can recover (about 44 ps short after them).
#
# This stage lists the endpoints under SETUP_AIM ps of setup at SS in the functional mode, worst
# first, with the hold buffers (the hold repair's hold<N> cells) on each worst path. A buffer goes
# when the endpoint still needs the time and, at each corner, the worst hold slack through the
# buffer less the buffer's own delay on that path stays at HOLD_KEEP ps or more, with scan_en and
# test_mode free so that shift paths count too. Its loads move to the net ahead of it, and the
# nets so joined are routed again incrementally. The hold repair's estimate of the joined net is
# left to the ECO's hold swaps: HOLD_KEEP is well above their 5 ps aim.

set setup_aim 10.0
set hold_keep 15.0

read_db $build/5_2_rebalance.odb
read_spef -corner slow $build/5_2_rebalance.spef
read_spef -corner fast $build/5_2_rebalance.spef
set ::clock_tree_built 1
read_constraints
# as in the ECO: the request inputs' hold budget as in sign-off
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {req*_valid req*_payload[*]}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc functional {on} {
  if {$on} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

proc is_hold_buffer {name} {
  return [regexp {(^|/)hold[0-9]+$} $name]
}

# arrival at the output of a cell less the arrival at its input, on a path
proc delay_on_path {path inst} {
  set input ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_full_name [get_cells -of_objects $pin]] ne $inst} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input [get_property $point arrival]
    } elseif {$input ne ""} {
      return [expr {[get_property $point arrival] - $input}]
    }
  }
  utl::error FLW 920 "$inst is not on the path given"
}

# hold slack through the buffer less its delay, at the worse corner
proc hold_without {inst} {
  set worst 1e9
  set output [get_pins $inst/Y]
  foreach corner {slow fast} {
    # one path for each path group that the buffer reaches (the clock and register clock
    # groups, and shift paths into the register clock's scan inputs): each is judged
    foreach path [find_timing_paths -path_delay min -corner $corner -through $output -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack] - [delay_on_path $path $inst])}]
    }
  }
  return $worst
}

# the hold buffers of a path, each with its delay on it and the load pin that the path takes next
# (a pin object: names with escaped brackets do not come back through get_pins)
proc path_buffers {path} {
  set buffers {}
  set pending ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$pending ne "" && [get_property $pin direction] eq "input"} {
      lappend buffers [lindex $pending 0] [lindex $pending 1] $pin
      set pending ""
    }
    if {[get_property $pin direction] eq "output" && [is_hold_buffer $name]} {
      set pending [list $name [delay_on_path $path $name]]
    }
  }
  return $buffers
}

# worst hold slack through a list of pins, at either corner
proc hold_through_pins {pins} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# A buffer out: its loads move to the net ahead of it, whose wire goes. Returns what puts it back.
proc take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set record [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
                [$input getName] [$output getName] [lmap iterm $loads {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  return $record
}

proc put_back {record} {
  set block [ord::get_db_block]
  lassign $record name master location orient input_name output_name loads
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect [$block findNet $input_name]
  foreach load $loads {
    lassign $load load_inst load_pin
    set iterm [[$block findInst $load_inst] findITerm $load_pin]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm Y] connect $output
}

# One load of a buffer moves to the net ahead of it; the wires of both nets go.
proc move_load {inst pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set input [[$inst findITerm A] getNet]
  set output [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  foreach net [list $input $output] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $iterm [$output getName]]
}

proc move_back {record} {
  lassign $record iterm output_name
  $iterm disconnect
  $iterm connect [[ord::get_db_block] findNet $output_name]
}

# worst setup slack at SS of the paths through a list of pins to an endpoint
proc setup_through_pins {pins endpoint} {
  set paths [find_timing_paths -path_delay max -corner slow -through $pins -to $endpoint \
               -group_path_count 1]
  if {[llength $paths] == 0} {
    return -1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc output_loads {inst} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"]
}

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# The endpoints under the aim, worst first, with the hold buffers of each worst path, in the
# functional mode. Path objects do not outlive the next path search, so the list keeps pins,
# names and numbers only. A change can hand an endpoint to another path through other buffers, so
# the list is taken again after each pass that changed something, up to six passes.
proc setup_list {setup_aim} {
  functional 1
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $setup_aim -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack] [path_buffers $path]]
  }
  functional 0
  return $ends
}

# A hold buffer on a path under the aim that drives four loads or more takes larger sizes, one
# step at a time while hold through it keeps HOLD_KEEP and the endpoint gains 5 ps. In top-29 the
# last of mem_ready's hold buffers, a BUFx2 before 22 loads of the payload multiplexers' select
# tree, took 83.5 ps at SS against 25.1 ps at FF, where the shallowest leaf of that tree needed
# 36 ps of hold delay (as BUFx3 in a trial on top-29: 27.9 ps more setup, hold 21.6 ps). Sizes are
# chosen first, while every net keeps its extracted parasitics. Once buffers are out, the joined
# nets have no wire until the route, and there the same trial read hold 3.7 ps and setup -44.5 ps
# before the change, against 21.6 ps and -83.6 ps extracted.
set sizes {BUFx2 BUFx3 BUFx4f BUFx6f}
set resized {}
foreach end [setup_list $setup_aim] {
  lassign $end endpoint slack buffers
  foreach {name delay next} $buffers {
    set inst [$block findInst $name]
    if {[dict exists $resized $name] || [llength [output_loads $inst]] < 4
        || ![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set index [lsearch -exact $sizes $size]
    while {$index >= 0 && $index < [llength $sizes] - 1} {
      set master [lindex $sizes $index]_$flavour
      set bigger [lindex $sizes [expr {$index + 1}]]_$flavour
      set before [setup_through_pins [get_pins $name/Y] $endpoint]
      replace_cell [get_cells $name] $bigger
      set hold [hold_through_pins [get_pins $name/Y]]
      set after [setup_through_pins [get_pins $name/Y] $endpoint]
      if {$hold < $hold_keep || $after - $before < 5.0} {
        replace_cell [get_cells $name] $master
        break
      }
      dict set resized $name $bigger
      puts [format "%s: %s %s to %s, hold %.1f ps through it, setup %+.1f ps" [get_full_name $endpoint] $name \
              $master $bigger $hold [expr {$after - $before}]]
      incr index
    }
  }
}
puts "hold buffers sized up: [dict size $resized]"

# Port registers of the core clock that stand late. Sign-off holds the registers on port paths
# within 50 ps of their mean at each corner. In run top-28 the core reset synchronizer's output
# flop stood 92.4 ps after the mean at SS, on a leaf at the end of the south arm's 160 um run of
# repeaters. In top-29, after the rebalance stage, that leaf's registers read 712 to 720 ps at SS
# against a mean of 659.4 ps for the 137 port registers, and the flop, which also launches
# mem_valid, left that output -16.2 ps of setup. A port register more than 30 ps after the mean
# moves its clock pin to the net ahead of its leaf buffer, when that leaves it no more than 30 ps
# before the mean and hold through the register stays at CLOCK_HOLD_KEEP or more. The port
# registers are those of sign-off's count: the endpoints of paths from the inputs (the reset
# inputs among them) and the startpoints of every path to an output, scan ports aside.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^scan_|^test_mode$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs [lmap port [all_outputs] {expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}}]
set port_pins {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $end endpoint]
}
# every register that reaches an output, not the worst few paths to each (the tree stage's four
# missed the synchronizer's output flop)
foreach end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
               -unique_paths_to_endpoint] {
  lappend port_pins [get_property $end startpoint]
}
set port_pins [lmap pin $port_pins {expr {[get_property $pin is_port] ? [continue] : $pin}}]
set port_registers {}
foreach pin $port_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $clock}]
  if {"clk" in $clocks} {
    dict set port_registers [$inst getName] $inst
  }
}
# In top-29 the synchronizer's output flop, moved, left 4.7 ps of hold on its shift path into the
# arbiter's first scan flop through two LVT buffers, which the ECO's hold swaps can slow.
set clock_hold_keep 0.0
set port_mean [mean_arrival [dict values $port_registers]]
puts [format "%d port registers of clk, mean clock arrival %.1f ps at SS" [dict size $port_registers] $port_mean]
set clock_moves 0
dict for {name inst} $port_registers {
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {$arrival - $port_mean <= 30.0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    puts [format "%s: %+.1f ps from the mean, its clock driver %s is no buffer" $name [expr {$arrival - $port_mean}] [$leaf getName]]
    continue
  }
  set ahead [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
  if {$ahead - $port_mean < -30.0} {
    puts [format "%s: %+.1f ps from the mean, %+.1f ps ahead of %s" $name [expr {$arrival - $port_mean}] \
            [expr {$ahead - $port_mean}] [$leaf getName]]
    continue
  }
  set leaf_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm A] getNet]
  foreach net [list [[$leaf findITerm A] getNet] $leaf_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set hold [hold_through_pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  if {$hold < $clock_hold_keep} {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    puts [format "%s: %+.1f ps from the mean, stays on %s: hold %.1f ps ahead of it" $name \
            [expr {$arrival - $port_mean}] [$leaf getName] $hold]
    continue
  }
  incr clock_moves
  puts [format "%s: clock pin moved ahead of %s, %.1f to %.1f ps at SS (mean %.1f ps), hold %.1f ps" $name \
          [$leaf getName] $arrival [get_property [get_pins $name/CLK] arrival_max_rise] $port_mean $hold]
}
puts "port register clock pins moved: $clock_moves"

# The rest runs with scan_en and test_mode free, as one timing update for each change. A buffer is
# tried only while its endpoint is expected under the aim and the estimate above leaves hold at
# HOLD_KEEP. It stays out only if, measured after the change, hold through its former loads keeps
# HOLD_KEEP at both corners and setup through them to the endpoint gains at least half the
# buffer's delay: a weak driver ahead of it that takes on its loads can lose the gain.
set removed {}
set set_aside {}
set moved 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set ends [setup_list $setup_aim]
  set changes [dict size $removed]
  puts "pass $pass: setup endpoints under $setup_aim ps at SS: [llength $ends]"
  foreach end $ends {
    lassign $end endpoint slack buffers
    foreach {name delay next} $buffers {
      foreach key [list $name "$name>[get_full_name $next]"] {
        if {[dict exists $removed $key]} {
          set slack [expr {$slack + [dict get $removed $key]}]
        }
      }
    }
    foreach {name delay next} $buffers {
      if {$slack >= $setup_aim} {
        break
      }
      if {[dict exists $removed $name] || [dict exists $removed "$name>[get_full_name $next]"]} {
        continue
      }
      set gain ""
      if {![dict exists $set_aside $name]} {
        set inst [$block findInst $name]
        set estimate [hold_without $name]
        if {[llength [[[$inst findITerm Y] getNet] getBTerms]]} {
          dict set set_aside $name "drives a port"
        } elseif {$estimate < $hold_keep} {
          dict set set_aside $name [format "hold %.1f ps without it (estimate)" $estimate]
        } else {
          set loads [output_loads $inst]
          set before [setup_through_pins [get_pins $name/Y] $endpoint]
          set record [take_out $inst]
          set hold [hold_through_pins $loads]
          set after [setup_through_pins $loads $endpoint]
          if {$hold < $hold_keep || $after - $before < 0.5 * $delay} {
            put_back $record
            dict set set_aside $name [format "hold %.1f ps and setup %+.1f ps without it" $hold [expr {$after - $before}]]
          } else {
            set gain [expr {$after - $before}]
            dict set removed $name $gain
            puts [format "%s: %s out (%.1f ps at SS), hold %.1f ps through its loads, setup %+.1f ps" \
                    [get_full_name $endpoint] $name $delay $hold $gain]
          }
        }
      }
      # Where the buffer cannot go, the path's own load alone may leave it for the net ahead, when
      # the short paths that needed the buffer run through its other loads.
      set inst [$block findInst $name]
      if {$gain eq "" && ![dict exists $set_aside "$name>[get_full_name $next]"] && [llength [output_loads $inst]] > 1} {
        set before [setup_through_pins $next $endpoint]
        set record [move_load $inst $next]
        set hold [hold_through_pins $next]
        set after [setup_through_pins $next $endpoint]
        if {$hold < $hold_keep || $after - $before < 0.5 * $delay} {
          move_back $record
          dict set set_aside "$name>[get_full_name $next]" [format "hold %.1f ps and setup %+.1f ps with the load ahead of it" \
                                            $hold [expr {$after - $before}]]
        } else {
          set gain [expr {$after - $before}]
          dict set removed "$name>[get_full_name $next]" $gain
          incr moved
          puts [format "%s: %s moved ahead of %s (%.1f ps at SS), hold %.1f ps through it, setup %+.1f ps" \
                  [get_full_name $endpoint] [get_full_name $next] $name $delay $hold $gain]
        }
      }
      if {$gain ne ""} {
        set slack [expr {$slack + $gain}]
      }
    }
  }
  if {[dict size $removed] == $changes} {
    break
  }
}
dict for {name reason} $set_aside {
  puts "$name stays: $reason"
}

# The larger cells are legalized, and every cell that moved, the resized ones among them, loses the
# wires of its nets. With every other cell locked, check_placement found three overlaps in run
# top-30, so the legalizer is free to move neighbours.
set origins {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
detailed_placement
check_placement -verbose
set legalized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $resized $name] && [dict exists $origins $name] && [dict get $origins $name] eq $now} {
    continue
  }
  if {[dict exists $origins $name]} {
    lassign [dict get $origins $name] x0 y0
    lassign $now x1 y1
    puts [format "%s legalized %.3f um away" $name [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]]
  }
  incr legalized
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "cells legalized or resized: $legalized"
puts "hold buffers taken out: [expr {[dict size $removed] - $moved}], loads moved ahead of a hold buffer: $moved, left on setup paths: [dict size $set_aside]"
global_route -end_incremental -congestion_report_file $build/reports/unhold_congestion.rpt

set_thread_count 8
detailed_route -output_drc $build/reports/unhold_drc.rpt -verbose 1
write_db $build/5_2_unhold.odb
