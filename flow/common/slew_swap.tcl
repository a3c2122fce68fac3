# Slew repair on a routed database by threshold-voltage swaps (needs setup_swap.tcl and
# hold_swap.tcl): the driver of a pin whose slew is over the aim takes the next faster flavour of
# the same cell, whose stronger drive needs no new wire, where the worst hold slack through it
# stays at or above hold_keep. The limit of sign-off is 320 ps at every corner.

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

proc swap_for_slew {aim hold_keep} {
  set slew_pins [slew_violators $aim]
  puts "pins over $aim ps of slew: [llength $slew_pins]"
  set swaps 0
  foreach name $slew_pins {
    set pin [get_pins $name]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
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
      if {$after < $before && $hold >= $hold_keep} {
        puts [format "%s: driver %s %s to %s, slew %.1f to %.1f ps, hold through it %.1f ps" $name \
          [get_full_name $inst] $master $faster $before $after $hold]
        incr swaps
      } else {
        replace_cell $inst $master
      }
    }
  }
  puts "slew swaps: $swaps, pins still over $aim ps: [llength [slew_violators $aim]], over 320 ps: [llength [slew_violators 320]]"
  return $swaps
}
