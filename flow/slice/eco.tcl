source [file join [file dirname [info script]] settings.tcl]
source $project/flow/common/open.tcl

open_corners $build/5_2_droute.odb
set block [ord::get_db_block]
set reports $build/reports
set_thread_count $route_threads

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5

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

# routed parasitics
extract $build/5_2_droute.odb $build/5_2_droute.spef
read_spef -corner slow $build/5_2_droute.spef
read_spef -corner fast $build/5_2_droute.spef
read_built_constraints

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

# Register clock pins over the limit sit on leaves that also carry the 25 fF clock pins of a
# macro. Those pins move to a second buffer on the same input net, placed beside them, so the tree
# keeps its depth. The slow-corner limit stands for 60 ps at the typical corner.
set slow_clock_slew_limit 75
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin lib_pin_name] ni $sram_clock_pins && [get_property $pin slew_max_rise] > $slow_clock_slew_limit} {
    set leaf [get_full_name [get_nets -of_objects $pin]]
    if {$leaf ni $slow_leaves} {
      lappend slow_leaves $leaf
    }
  }
}
foreach leaf $slow_leaves {
  set net [$block findNet $leaf]
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  if {$macro_pins eq ""} {
    replace_cell [$driver getName] $clock_root_buffer
    puts "$leaf: [$driver getName] resized to $clock_root_buffer"
    continue
  }
  set split [odb::dbInst_create $block [$driver getMaster] [$driver getName]_macro]
  set split_net [odb::dbNet_create $block ${leaf}_macro]
  $split_net setSigType CLOCK
  [$split findITerm A] connect [[$driver findITerm A] getNet]
  [$split findITerm Y] connect $split_net
  set x 0
  set y 0
  foreach iterm $macro_pins {
    $iterm disconnect
    $iterm connect $split_net
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $split setLocation [expr {$x / [llength $macro_pins]}] [expr {$y / [llength $macro_pins]}]
  $split setPlacementStatus PLACED
  odb::dbWire_destroy [$net getWire]
  odb::dbWire_destroy [[[$driver findITerm A] getNet] getWire]
  puts "$leaf: [llength $macro_pins] macro clock pins moved to [$split getName]"
}

# Extracted again without the split leaves' wires, so that those nets, and every net that the
# repairs change or create, take placement estimates while the rest keep their extracted values.
write_db $build/5_3_eco_split.odb
extract $build/5_3_eco_split.odb $build/5_3_eco_split.spef
estimate_parasitics -placement
read_spef -corner slow $build/5_3_eco_split.spef
read_spef -corner fast $build/5_3_eco_split.spef

# The port budgets count from a register chosen by its clock arrival, so the constraints are read
# again on the new tree.
read_built_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1

# slew, setup and hold on the extracted parasitics, which sign-off extracts alike, so the repairs
# keep 5 ps to spare where the earlier stages keep 30 ps of setup and 18 ps of hold
set eco_margin 5
repair_design -slew_margin 5

# Setup repair holds scan_en and test_mode at their functional values, and hold repair leaves them
# free so that shift paths are repaired too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_margin -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
# Hold buffers keep the setup margin, since one on an input port otherwise took a port path 1 ps
# past setup.
repair_timing -hold -hold_margin $eco_margin -setup_margin $eco_margin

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

# Nets whose pins changed or moved are routed again, and so are the nets of the router's last
# markers.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
# The nets of cells that a new or moved cell now abuts are routed again too, since their pins'
# access points can be lost (DRT-1231).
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
set markers [open $reports/droute_drc.rpt]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $markers]] {
  if {[$block findNet $name] eq "NULL"} {
    error "$reports/droute_drc.rpt names a net that is not in the database: $name"
  }
  dict set changed $name 1
}
close $markers
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets to route again: $rerouted of [dict size $changed] changed"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router assigns tracks along the guides of every net, wired or not, and a wired net with
# guides ends up with a second route over its first. Only the nets to be routed again keep theirs.
proc clear_wired_guides {changed} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[dict exists $changed [$net getName]] && [llength [$net getGuides]] == 0} {
      error "[$net getName] lost its wires but has no guides"
    }
  }
}
clear_wired_guides $changed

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
  dict set changed [$net getName] 1
  clear_wired_guides $changed
}

require_constrained
write_db $build/5_3_eco.odb

# timing on the new routes
extract $build/5_3_eco.odb $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
read_built_constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin lib_pin_name] ni $sram_clock_pins && [get_property $pin slew_max_rise] > $slow_clock_slew_limit} {
    puts "clock pin over $slow_clock_slew_limit ps at the slow corner: [get_full_name $pin] [get_property $pin slew_max_rise]"
  }
}
report_design_area
