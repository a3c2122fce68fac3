# One session of the ECO by corner (eco_corners.tcl): one corner loaded, as sign-off times.
#
# ECO_CORNER     slow or fast
# ECO_TASK       setup: swap cells on paths under ECO_SETUP_TARGET ps to the next faster flavour
#                       and list each swap in ECO_SWAPS (slow corner, functional mode);
#                hold:  take back each listed swap that leaves hold through its cell under
#                       ECO_HOLD_TARGET ps, and list those cells in ECO_KEEP (fast corner, flow
#                       mode with the request inputs' hold budget as in sign-off);
#                report: worst slack of the mode that SIGNOFF_MODE names
# ECO_DB         the database that the session reads and, for setup and hold, writes again
set ::top_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/setup_swap.tcl

set corner $::env(ECO_CORNER)
set task $::env(ECO_TASK)
set code [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_2*]] 0]
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty -corner $corner $::env(SLICE_VIEWS)/slc_slice_$corner.lib

read_db $::env(ECO_DB)
# The parasitics come before the constraints, whose port budgets follow the register that
# at_mean_arrival picks on the arrivals at the time they are read. The swaps of this stage and of
# eco.tcl change no wire, so the parasitics that eco.tcl extracted still hold.
read_spef -corner $corner $build/5_2_unhold.spef
set ::clock_tree_built 1
read_constraints
if {$::env(SIGNOFF_MODE) eq "func"} {
  # the functional mode's own constraints, which sign-off reads after the common ones
  read_sdc [file join [file dirname $::env(TOP_SDC)] slc_quad_func.sdc]
}
if {$::env(SIGNOFF_MODE) eq "flow"} {
  # as in eco.tcl: the request inputs' extra hold of the flow mode covers the estimate before
  # routing only
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {req*_valid req*_payload[*]}]
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc slack_of {path} {
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc hold_through_cell {inst} {
  return [slack_of [worst_path -path_delay min -through [get_pins -of_objects $inst -filter "direction == output"]]]
}

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

switch $task {
  setup {
    set target $::env(ECO_SETUP_TARGET)
    set hold_target $::env(ECO_HOLD_TARGET)
    set keep [read_list $::env(ECO_KEEP)]
    set ends [lmap path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                           -slack_max $target -sort_by_slack] {get_property $path endpoint}]
    puts "setup endpoints under $target ps at $code: [llength $ends]"
    set swaps [open $::env(ECO_SWAPS) w]
    set count 0
    foreach end $ends {
      set name [get_full_name $end]
      # cells on the path, launch first; the capturing register or macro stays (setup_swap.tcl,
      # whose -corner slow is this session's corner)
      set slack [endpoint_setup $end]
      set cells [setup_path_cells $end]
      foreach inst $cells {
        if {$slack >= $target} {
          break
        }
        set inst_name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set faster [faster_master $master]
        if {$inst_name in $keep || $faster eq "" || [llength [get_lib_cells -quiet */$faster]] == 0} {
          continue
        }
        set hold_before [hold_through_cell $inst]
        replace_cell $inst $faster
        set new_slack [endpoint_setup $end]
        set hold_after [hold_through_cell $inst]
        if {$new_slack > $slack && $hold_after >= min($hold_target, $hold_before)} {
          puts [format "%s: %s %s to %s, setup %.1f to %.1f ps, hold through it %.1f ps at %s" \
                  $name $inst_name $master $faster $slack $new_slack $hold_after $code]
          puts $swaps "$inst_name $master $faster"
          incr count
          set slack $new_slack
        } else {
          replace_cell $inst $master
        }
      }
      if {$slack < $target} {
        puts [format "%s: setup %.1f ps at %s after the swaps, under the %.1f ps aim" $name $slack $code $target]
      }
    }
    close $swaps
    puts "cells swapped: $count"
    write_db $::env(ECO_DB)
  }
  hold {
    set hold_target $::env(ECO_HOLD_TARGET)
    set keep [open $::env(ECO_KEEP) a]
    set undone 0
    foreach line [read_list $::env(ECO_SWAPS)] {
      lassign $line inst_name master faster
      set inst [get_cells $inst_name]
      if {[get_property $inst ref_name] ne $faster} {
        utl::error FLW 920 "$inst_name is [get_property $inst ref_name], not $faster as the swap list says"
      }
      set hold [hold_through_cell $inst]
      if {$hold < $hold_target} {
        replace_cell $inst $master
        puts $keep $inst_name
        incr undone
        puts [format "%s: back to %s, hold through it %.1f ps at %s" $inst_name $master $hold $code]
      } else {
        puts [format "%s: %s kept, hold through it %.1f ps at %s" $inst_name $faster $hold $code]
      }
    }
    close $keep
    puts "swaps taken back: $undone"
    write_db $::env(ECO_DB)
  }
  report {
    puts "$::env(SIGNOFF_MODE) mode at $code"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
  }
  default {
    utl::error FLW 921 "unknown ECO task $task"
  }
}
