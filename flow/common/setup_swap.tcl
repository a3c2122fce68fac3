# Setup repair on a routed database by threshold-voltage swaps, the counterpart of hold_swap.tcl
# (which it needs): a cell on a long path takes the next faster flavour of the same cell (RVT to
# LVT, LVT to SLVT). The flavours share footprint, pins and wiring, so no wire changes.
#
# Setup is judged with scan_en and test_mode held low, as in the functional mode. A swap stays
# only if the endpoint's setup slack rises and the worst hold slack through the cell, judged with
# both held free so that shift paths count too, stays at or above the smaller of hold_keep and
# its value before the swap.

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc functional {on} {
  if {$on} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

proc endpoint_setup {pin} {
  set paths [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no setup path to [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc hold_through {inst} {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -corner fast -through $outputs -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# instances on the worst setup path to an endpoint, launch register first; the capturing register
# or macro is left out, an output port's buffer is not
proc setup_path_cells {pin} {
  set paths [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1 -endpoint_path_count 1]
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
  if {![get_property $pin is_port]} {
    set cells [lrange $cells 0 end-1]
  }
  if {[llength $cells] == 0} {
    error "no cells on the setup path to [get_full_name $pin]"
  }
  return $cells
}

proc swap_for_setup {setup_target hold_keep} {
  set swapped {}
  functional 1
  set ends [lmap end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $setup_target] {get_property $end endpoint}]
  puts "setup endpoints under $setup_target ps: [llength $ends]"
  foreach pin $ends {
    set name [get_full_name $pin]
    set slack [endpoint_setup $pin]
    # A swap can hand the endpoint to another path, whose cells the first walk did not see (run
    # slice-16: after its launch register was swapped, u_tracker.s3_line_match_q[7] stayed at
    # -1.1 ps on a path from a neighbouring register). The worst path is taken again after each
    # walk that swapped a cell, up to four walks.
    for {set walk 0} {$walk < 4 && $slack < $setup_target} {incr walk} {
      set progress 0
      foreach inst [setup_path_cells $pin] {
        if {$slack >= $setup_target} {
          break
        }
        set inst_name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set faster [faster_master $master]
        if {$faster eq "" || [llength [get_lib_cells -quiet */$faster]] == 0} {
          continue
        }
        functional 0
        set hold_before [hold_through $inst]
        replace_cell $inst $faster
        set hold_after [hold_through $inst]
        functional 1
        set new_slack [endpoint_setup $pin]
        if {$new_slack > $slack && $hold_after >= min($hold_keep, $hold_before)} {
          puts [format "%s: %s %s to %s, setup %.1f to %.1f ps, hold through it %.1f ps" \
                  $name $inst_name $master $faster $slack $new_slack $hold_after]
          dict set swapped $inst_name $faster
          set slack $new_slack
          set progress 1
        } else {
          replace_cell $inst $master
        }
      }
      if {!$progress} {
        break
      }
    }
    if {$slack < $setup_target} {
      puts [format "%s: setup %.1f ps after the swaps, under the %.1f ps aim" $name $slack $setup_target]
    }
  }
  functional 0
  puts "cells swapped: [dict size $swapped]"
  return [dict size $swapped]
}
