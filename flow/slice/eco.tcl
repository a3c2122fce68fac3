source [file join [file dirname [info script]] settings.tcl]
source $project/flow/common/open.tcl

# Hold ECO on the routed database by threshold-voltage swaps. A cell on a short path takes the
# next slower flavour of the same cell (SLVT to LVT, LVT to RVT). The flavours share footprint,
# pins and wiring and differ only in their implant layers, so no wire changes and the database
# needs no routing after the swap. An incremental detailed route of inserted hold buffers did not
# converge on this block (about 250 M1 and M2 spacing markers over three iterations).
open_corners $build/5_2_droute.odb
set block [ord::get_db_block]

# RCX rewrites the wires that it extracts, so the extraction runs in a session of its own.
proc extract {database spef} {
  set script [file rootname $spef]_extract.tcl
  set out [open $script w]
  puts $out "read_db $database"
  puts $out "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $out "write_spef $spef"
  close $out
  exec openroad -no_init -threads 1 -exit $script >@ stdout 2>@ stderr
}
extract $build/5_2_droute.odb $build/5_2_droute.spef
read_spef -corner slow $build/5_2_droute.spef
read_spef -corner fast $build/5_2_droute.spef
read_built_constraints

# Hold is judged with scan_en and test_mode free, so that capture and shift paths both count.
# Each endpoint is brought to 8 ps where the swaps allow: flat timing across the quad reads hold
# inside a block a few picoseconds worse than the block alone. A swapped cell keeps the flow's
# setup margin on every path through it at the slow corner.
set hold_target 8.0
set setup_keep $setup_margin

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

report_worst_slack -min -digits 1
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

set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/eco_setup.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
require_constrained
write_db $build/5_3_eco.odb
