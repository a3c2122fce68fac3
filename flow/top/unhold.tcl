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

# The rest runs with scan_en and test_mode free, as one timing update for each change. A buffer is
# tried only while its endpoint is expected under the aim and the estimate above leaves hold at
# HOLD_KEEP. It stays out only if, measured after the change, hold through its former loads keeps
# HOLD_KEEP at both corners and setup through them to the endpoint gains at least half the
# buffer's delay: a weak driver ahead of it that takes on its loads can lose the gain.
set block [ord::get_db_block]
set removed {}
set set_aside {}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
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
puts "hold buffers taken out: [expr {[dict size $removed] - $moved}], loads moved ahead of a hold buffer: $moved, left on setup paths: [dict size $set_aside]"
global_route -end_incremental -congestion_report_file $build/reports/unhold_congestion.rpt

set_thread_count 8
detailed_route -output_drc $build/reports/unhold_drc.rpt -verbose 1
write_db $build/5_2_unhold.odb
