set ::top_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
read_db $build/5_2_droute.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports
set_thread_count 8

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# RCX rewrites the wires that it extracts, and the router then reads them as violations, so each
# extraction runs in a session of its own on a written database.
proc extract {database spef} {
  set script [file rootname $spef]_extract.tcl
  set out [open $script w]
  puts $out "read_db $database"
  puts $out "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $out "write_spef $spef"
  close $out
  exec openroad -no_init -threads 1 -exit $script >@ stdout 2>@ stderr
}

proc load_spef {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set_wire_rc -clock -layer M5
}

proc report_slack {stage} {
  puts "$stage:"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  report_worst_slack -max -digits 1
  report_tns -digits 1
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_worst_slack -min -digits 1
}

# routed parasitics; nets that the repairs change or add take placement estimates
estimate_parasitics -placement
extract $build/5_2_droute.odb $build/5_2_droute.spef
load_spef $build/5_2_droute.spef
report_slack routed

# placement and connections before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

global_route -start_incremental

# Clock nets whose far sinks see more than 50 ps of slew at the slow corner (the typical corner's
# 60 ps limit) get a second buffer from the same input for their farther half.
set clock_slew_limit 50
set slow_nets {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$net ni $slow_nets} {
      lappend slow_nets $net
    }
  }
}
foreach name $slow_nets {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] findMTerm A] eq "NULL" || [[$driver getMaster] findMTerm Y] eq "NULL"} {
    puts "clock net $name: driver [$driver getName] is no buffer, left as it is"
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
  }
  if {[llength $loads] < 4} {
    puts "clock net $name: [llength $loads] sinks, left as it is"
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set split [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
  set split_net [odb::dbNet_create $block ${name}_far]
  $split_net setSigType CLOCK
  [$split findITerm A] connect [[$driver findITerm A] getNet]
  [$split findITerm Y] connect $split_net
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load -> iterm x y
    $iterm disconnect
    $iterm connect $split_net
    incr sum_x $x
    incr sum_y $y
  }
  $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $split setPlacementStatus PLACED
  puts "clock net $name: [llength $far] of [llength $loads] sinks moved to [$split getName]"
}
estimate_parasitics -placement
load_spef $build/5_2_droute.spef

# slew, setup and hold on the extracted parasitics; setup repair holds scan_en and test_mode at
# their functional values, and hold repair leaves them free so that shift paths are repaired too
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -setup_margin 5
report_slack repaired

# legalize new and changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets whose pins changed or moved are routed again. So are the nets on the facing pins of cells
# that a new or moved cell now abuts, since their access points can be lost (DRT-1231).
set changed {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $connections $name]
      || [dict get $connections $name] ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]])} {
    dict set changed $name 1
  }
}
set reach [ord::microns_to_dbu 0.3]
set bucket [ord::microns_to_dbu 5]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend cells [list [$box yMin] [expr {[$box xMin] / $bucket}]] $inst
  }
}
foreach inst $moved {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bucket}]
  foreach index [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    set key [list [$box yMin] $index]
    if {![dict exists $cells $key]} {
      continue
    }
    foreach neighbour [dict get $cells $key] {
      set other [$neighbour getBBox]
      if {$neighbour eq $inst || [$other xMin] > [$box xMax] + $reach || [$other xMax] < [$box xMin] - $reach} {
        continue
      }
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets to route again: $rerouted of [dict size $changed] changed, [llength $moved] cells new or moved"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router assigns tracks along the guides of every net, wired or not, and a wired net with
# guides ends up with a second route over its first. Only the nets to be routed again keep theirs.
proc clear_wired_guides {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
              && [llength [$net getGuides]] == 0} {
      utl::error FLW 920 "[$net getName] has neither wires nor guides"
    }
  }
}
clear_wired_guides

# A pin that loses its access points stops the router (DRT-1231); its net is routed again from
# scratch in a further attempt, at most three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log \
                       -save_guide_updates -verbose 1} message]
  set routed [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $routed -> pin]} {
    error "eco detailed route: $message"
  }
  set pin [string map {\\ {}} $pin]
  set split [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
  set net [$iterm getNet]
  puts "attempt $attempt: $pin has no access point, [$net getName] is routed again"
  global_route -start_incremental
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental
  clear_wired_guides
}

write_db $build/5_3_eco.odb

# timing on the new routes
extract $build/5_3_eco.odb $build/5_3_eco.spef
load_spef $build/5_3_eco.spef
report_slack rerouted
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
report_design_area
