# Hold repair on a routed database by threshold-voltage swaps. A cell on a short path takes the
# next slower flavour of the same cell (SLVT to LVT, LVT to RVT). The flavours share footprint,
# pins and wiring and differ only in their implant layers, so no wire changes.

proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc endpoint_hold {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path to [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc setup_through {inst} {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -corner slow -through $outputs -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# instances on the worst hold path to an endpoint, launch register first, capture register left out
proc hold_path_cells {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  set cells {}
  foreach point [get_property [lindex $paths 0] points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $point_pin]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "no cells on the hold path to [get_full_name $pin]"
  }
  return [lrange $cells 0 end-1]
}

proc swap_for_hold {hold_target setup_keep} {
  set swapped {}
  # The path objects do not survive a change of the netlist, so the endpoints are taken first.
  set ends [lmap end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $hold_target] {get_property $end endpoint}]
  puts "hold endpoints under $hold_target ps: [llength $ends]"
  foreach pin $ends {
    set name [get_full_name $pin]
    set slack [endpoint_hold $pin]
    foreach inst [hold_path_cells $pin] {
      if {$slack >= $hold_target} {
        break
      }
      set inst_name [get_full_name $inst]
      set master [get_property $inst ref_name]
      set slower [slower_master $master]
      if {$slower eq "" || [llength [get_lib_cells -quiet */$slower]] == 0} {
        continue
      }
      replace_cell $inst $slower
      set new_slack [endpoint_hold $pin]
      set setup [setup_through $inst]
      if {$new_slack > $slack && $setup >= $setup_keep} {
        puts [format "%s: %s %s to %s, hold %.1f to %.1f ps, setup through it %.1f ps" \
                $name $inst_name $master $slower $slack $new_slack $setup]
        dict set swapped $inst_name $slower
        set slack $new_slack
      } else {
        replace_cell $inst $master
      }
    }
    if {$slack < $hold_target} {
      puts [format "%s: hold %.1f ps after the swaps, under the %.1f ps aim" $name $slack $hold_target]
    }
  }
  puts "cells swapped: [dict size $swapped]"
  return [dict size $swapped]
}
