set ::top_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/hold_swap.tcl
source [file dirname [info script]]/../common/setup_swap.tcl

# hold_through of the swap script keeps the first path group's path only. A cell of the top can
# reach both clocks' groups (the throttle rates' paths from the register clock into the core
# clock's bucket counters, and the register clock's own shift paths), so here hold through a cell
# is the worst over the groups. The slice's flow keeps the script as it stands.
proc hold_through {inst} {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -corner fast -through $outputs -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Hold and setup ECO by threshold-voltage swaps, which need no routing. The earlier ECO with
# buffers and an incremental detailed route stopped with DRT-1231 on this block.
read_db $build/5_2_unhold.odb

# RCX rewrites the wires that it extracts, so the extraction runs in a session of its own.
set script $build/5_2_unhold_extract.tcl
set out [open $script w]
puts $out "read_db $build/5_2_unhold.odb"
puts $out "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $out "write_spef $build/5_2_unhold.spef"
close $out
exec openroad -no_init -threads 1 -exit $script >@ stdout 2>@ stderr
# at_mean_arrival picks its register on the arrivals at the time the constraints are read, so the
# parasitics come first, as in sign-off.
read_spef -corner slow $build/5_2_unhold.spef
read_spef -corner fast $build/5_2_unhold.spef

set ::clock_tree_built 1
read_constraints
# The request inputs' extra hold of the flow mode covers the estimate before routing. On extracted
# parasitics this stage judges them as sign-off does, with its own allowance for the slice's view
# below, so their hold budget returns to sign-off's.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {req*_valid req*_payload[*]}]
set_wire_rc -clock -layer M5

set hold_target 5.0
set setup_keep 10.0

# The register clock against the core clock, on extracted parasitics. The global route stage brings
# the register clock's mean arrival to 6 ps after the latest arm of the core clock, on global-route
# parasitics, by buffers ahead of its root. Those parasitics put the core clock's arms 50 to 60 ps
# later at SS than extraction does, and the register clock, whose delay lies in its buffers, within
# 5 ps. In run top-23 the register clock's registers therefore stood at 661.8 ps against 617.5 ps
# for the latest core arm, and the throttle rates, launched by the register clock into the bucket
# registers of the bandwidth classes, read -65.0 ps of setup at SS. The register clock's delay
# buffers take the next faster flavour, one at a time from its port, while its registers' mean
# stands more than 12 ps after the latest core arm and hold from its registers keeps the aim at
# both corners. The swaps need no routing.
proc latest_core_arm {} {
  set latest 0.0
  foreach arm {west south east} {
    set root [[ord::get_db_block] findInst clk_${arm}_arm]
    if {$root ne "NULL"} {
      set latest [expr {max($latest, [mean_arrival [registers_behind [$root findITerm A]]])}]
    }
  }
  return $latest
}
proc hold_from_register_clock {} {
  set short 1e9
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -from [get_clocks reg_clk] -group_path_count 1]
    if {[llength $paths]} {
      set short [expr {min($short, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $short
}
set block [ord::get_db_block]
set register_registers [registers_behind [[$block findInst reg_clk_west_arm] findITerm A]]
set register_chain {}
foreach prefix {reg_clk_delay reg_clk_routed_delay} {
  for {set index 0} {[$block findInst ${prefix}_$index] ne "NULL"} {incr index} {
    lappend register_chain [$block findInst ${prefix}_$index]
  }
}
set register_swaps 0
puts [format "register clock %.1f ps, latest core arm %.1f ps, %d delay buffers" \
  [mean_arrival $register_registers] [latest_core_arm] [llength $register_chain]]
foreach inst $register_chain {
  set mean [mean_arrival $register_registers]
  set latest [latest_core_arm]
  if {$mean <= $latest + 12.0} {
    break
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set faster [faster_master $master]
  if {$faster eq "" || [llength [get_lib_cells -quiet */$faster]] == 0} {
    continue
  }
  set hold_before [hold_from_register_clock]
  replace_cell [get_cells $name] $faster
  set hold_after [hold_from_register_clock]
  if {$hold_after >= min($hold_target, $hold_before)} {
    puts [format "register clock buffer %s %s to %s: registers %.1f to %.1f ps, hold from them %.1f ps" \
      $name $master $faster $mean [mean_arrival $register_registers] $hold_after]
    incr register_swaps
  } else {
    replace_cell [get_cells $name] $master
    puts [format "register clock buffer %s kept %s: hold from the registers %.1f ps" $name $master $hold_after]
  }
}
puts [format "register clock buffers swapped: %d; register clock %.1f ps, latest core arm %.1f ps" \
  $register_swaps [mean_arrival $register_registers] [latest_core_arm]]
if {$register_swaps} {
  # the port budgets follow the registers' new arrivals, as in sign-off
  read_constraints
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {req*_valid req*_payload[*]}]
  set_wire_rc -clock -layer M5
}

# The slices' clock, against the top's registers, on extracted parasitics. The global-route
# estimate put the top's registers 29 ps later at SS than extraction did and slice 3's clock pin
# 9 ps earlier, so in run top-17 the slices' flops stood later than the balancing at global route
# had set them, and request inputs into the slices, with only their input buffer, missed hold by
# up to 27.1 ps at SS and 8.2 ps at FF. Read with both corners and the routed parasitics, this
# session gives those slacks within 1 ps of sign-off. Buffers on each slice's own clock path are
# therefore swapped to the next faster flavour, nearest the slice first, while hold into the slice
# is under the aim, as long as setup into every slice, with scan_en and test_mode low, keeps 15 ps
# and hold out of every slice keeps the aim. The swaps need no routing.
proc slice_clock_path {slice} {
  set net [[$slice findITerm clk] getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend path $inst
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc slice_pins {slice direction} {
  return [get_pins -of_objects [get_cells [$slice getName]] -filter "direction == $direction"]
}

proc worst {paths} {
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The slice's view holds its port checks as constants, which take its clock tree's delay without
# the 5% derate that flat timing puts on it. Hold into a slice is therefore aimed at the hold aim
# plus 5% of the slice's largest insertion delay at each corner, and setup into it keeps 15 ps plus
# the same.
foreach corner {slow fast} {
  set view [open $::env(SLICE_VIEWS)/slc_slice_$corner.lib]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    utl::error FLW 913 "no max_clock_tree_path in the slice's $corner view"
  }
  set derate_allowance($corner) [expr {0.05 * $insertion}]
}
proc hold_into {slice} {
  set inputs [slice_pins $slice input]
  set short 1e9
  foreach corner {slow fast} {
    set slack [worst [find_timing_paths -path_delay min -corner $corner -to $inputs -group_path_count 1 -sort_by_slack]]
    set short [expr {min($short, $slack - $::derate_allowance($corner))}]
  }
  return $short
}

proc hold_out_of {slice} {
  set outputs [slice_pins $slice output]
  return [expr {min([worst [find_timing_paths -path_delay min -corner slow -through $outputs -group_path_count 1 -sort_by_slack]],
                    [worst [find_timing_paths -path_delay min -corner fast -through $outputs -group_path_count 1 -sort_by_slack]])}]
}

proc setup_into {slice} {
  functional 1
  set slack [worst [find_timing_paths -path_delay max -corner slow -to [slice_pins $slice input] -group_path_count 1 -sort_by_slack]]
  functional 0
  return $slack
}

set slices [macros_of slc_slice]
set clock_swaps 0
foreach slice $slices {
  puts [format "%s: hold into %.1f ps beyond the allowance, hold out of %.1f ps, setup into %.1f ps" [$slice getName] \
    [hold_into $slice] [hold_out_of $slice] [setup_into $slice]]
}
foreach slice $slices {
  foreach inst [slice_clock_path $slice] {
    # hold into the slice, less the derate allowance
    set hold [hold_into $slice]
    if {$hold >= $hold_target} {
      break
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set faster [faster_master $master]
    if {$faster eq "" || [llength [get_lib_cells -quiet */$faster]] == 0} {
      continue
    }
    replace_cell [get_cells $name] $faster
    set new_hold [hold_into $slice]
    set kept 1
    foreach other $slices {
      if {[setup_into $other] < 15.0 + $derate_allowance(slow) || [hold_out_of $other] < $hold_target} {
        set kept 0
      }
    }
    if {$kept && $new_hold > $hold} {
      puts [format "%s: clock buffer %s %s to %s, hold into it %.1f to %.1f ps" [$slice getName] $name $master $faster $hold $new_hold]
      incr clock_swaps
    } else {
      replace_cell [get_cells $name] $master
    }
  }
  puts [format "%s: hold into %.1f ps beyond the allowance, hold out of %.1f ps, setup into %.1f ps" [$slice getName] \
    [hold_into $slice] [hold_out_of $slice] [setup_into $slice]]
}
puts "slice clock buffers swapped: $clock_swaps"

# Clock slew on routed parasitics. In run top-18 three registers of one leaf of the south arm read
# 60.4 ps at TT against 60 ps, and 71.8 ps at SS. The driver of a clock net with a register clock
# pin over 65 ps at SS (about 55 ps at TT) takes the next faster flavour; the swaps below see the
# clock arrivals that follow.
set clock_slew_swaps 0
set clock_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 65.0} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] [get_property $pin slew_max]
    }
  }
}
dict for {name slew} $clock_drivers {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set faster [faster_master $master]
  if {$faster eq "" || [llength [get_lib_cells -quiet */$faster]] == 0} {
    puts "clock driver $name ($master) has no faster flavour"
    continue
  }
  replace_cell $inst $faster
  incr clock_slew_swaps
  puts [format "clock driver %s %s to %s, worst register clock pin %.1f ps at SS" $name $master $faster $slew]
}
puts "clock slew swaps: $clock_slew_swaps"

# Hold swaps on every endpoint under the aim, port paths included.
report_worst_slack -min -digits 1
swap_for_hold $hold_target $setup_keep

# Setup ECO by swaps to the next faster flavour, after the hold swaps, which it may not undo.
set setup_target 5.0
swap_for_setup $setup_target $hold_target
# Endpoints still short of setup may spend hold through a cell down to 2 ps. In run top-18
# mem_ready into the memory port stage read -1.2 ps at SS, where the swaps above had stopped on the
# 5 ps of hold kept at FF.
swap_for_setup 0.5 2.0

# Setup into the slices. The slice's view gives each input a setup constant that takes the
# slice's clock tree without the 5% derate, so flat timing of both netlists reads setup into a
# slice worse than this session does. In run top-30 this stage left generation[16] into slice 0 at
# +9.5 ps here, and flat timing at SS read -9.75 ps on that path (capture clock 222.8 ps inside the
# slice, behind a clock gate): 19.3 ps apart. In run top-31, whose pass aimed at 5 ps plus the
# derate allowance at SS (5% of the slice's largest insertion delay, 14.8 ps), generation[0] stood
# at +22.6 ps here and +0.19 ps flat: 22.4 ps apart. Both exceed one allowance and stay under two,
# so paths into the slices' inputs are aimed at the setup aim plus twice the allowance at SS, by
# the same swaps. Hold into a slice is read worse flat by up to the allowance at FF too, so hold
# through each swapped cell keeps the hold aim plus that allowance.
proc swap_into_slices {setup_target hold_keep} {
  set swapped {}
  functional 1
  set inputs {}
  foreach slice [macros_of slc_slice] {
    lappend inputs {*}[slice_pins $slice input]
  }
  set ends [lmap end [find_timing_paths -path_delay max -corner slow -to $inputs -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $setup_target] {get_property $end endpoint}]
  puts [format "slice inputs under %.1f ps of setup: %d" $setup_target [llength $ends]]
  foreach pin $ends {
    set name [get_full_name $pin]
    set slack [endpoint_setup $pin]
    set start $slack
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
    puts [format "%s: setup %.1f to %.1f ps%s" $name $start $slack \
            [expr {$slack < $setup_target ? [format ", under the %.1f ps aim" $setup_target] : ""}]]
  }
  functional 0
  puts "cells swapped into the slices: [dict size $swapped]"
  return [dict size $swapped]
}
swap_into_slices [expr {$setup_target + 2.0 * $derate_allowance(slow)}] [expr {$hold_target + $derate_allowance(fast)}]

# Slew on routed parasitics. Repair before routing aims under 250 ps, and in run top-17 an OR3x1
# of the register file still read 352.8 ps at SS on its routed load (limit 320 ps). A driver whose
# output or load is over 300 ps takes the next faster flavour, whose stronger drive needs no new
# wire, where hold through it keeps the aim.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slew_pins [slew_violators 300]
puts "pins over 300 ps of slew: [llength $slew_pins]"
set slew_swaps 0
foreach name $slew_pins {
  set pin [get_pins $name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  foreach driver $drivers {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set faster [faster_master $master]
    if {$faster eq "" || [llength [get_lib_cells -quiet */$faster]] == 0} {
      puts "$name: driver [get_full_name $inst] ($master) has no faster flavour"
      continue
    }
    set before [get_property $pin slew_max]
    replace_cell $inst $faster
    set after [get_property $pin slew_max]
    set hold [hold_through $inst]
    if {$after < $before && $hold >= $hold_target} {
      puts [format "%s: driver %s %s to %s, slew %.1f to %.1f ps, hold through it %.1f ps" $name [get_full_name $inst] \
        $master $faster $before $after $hold]
      incr slew_swaps
    } else {
      replace_cell $inst $master
    }
  }
}
puts "slew swaps: $slew_swaps, pins still over 300 ps: [llength [slew_violators 300]], over 320 ps: [llength [slew_violators 320]]"

set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/reports/eco_hold.rpt
write_db $build/5_3_eco.odb
