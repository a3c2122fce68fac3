source [file join [file dirname [info script]] .. flow slice settings.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The check stops with a failure on any file or object it cannot read.
if {[catch {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $build/2_2_floorplan.odb
  read_db $build/3_place.odb
} message]} {
  puts "FAIL cannot read the slice databases under $build: $message"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set flush_tolerance 0.05

# utilization at floorplan: synthesized cells with their scan flops, and macros, over the core
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
if {abs($utilization - 0.56) > 1e-9} {
  fail "flow setting utilization is $utilization, not 0.56"
}
if {abs($floorplan_utilization - 56.0) <= 2.0} {
  pass [format "utilization at floorplan %.1f%%" $floorplan_utilization]
} else {
  fail [format "utilization at floorplan %.1f%%, outside 56 +- 2%%" $floorplan_utilization]
}

# macros by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc of_master {macros name} {
  return [lmap inst $macros {expr {[[$inst getMaster] getName] eq $name ? $inst : [continue]}}]
}
set tags [of_master $macros $tag_master]
set shadows [of_master $macros $shadow_master]
set plrus [of_master $macros $plru_master]
if {[llength $tags] != 4 || [llength $shadows] != 1 || [llength $plrus] != 1 || [llength $macros] != 6} {
  fail "expected 4 $tag_master, 1 $shadow_master and 1 $plru_master, found [llength $macros] macros"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$left < $core_left - 1e-6 || $right > $core_right + 1e-6 || $bottom < $core_bottom - 1e-6 || $top > $core_top + 1e-6} {
    fail "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is [$inst getOrient]: the pins of these macros are on one vertical edge, so only R0 or MY keep it so"
  }

  # flush with a core edge or at least the keep-out from it
  foreach {edge gap} [list west [expr {$left - $core_left}] east [expr {$core_right - $right}] \
                          south [expr {$bottom - $core_bottom}] north [expr {$core_top - $top}]] {
    if {$gap > $flush_tolerance && $gap < $edge_keepout} {
      fail [format "%s is %.3f um from the %s core edge: flush or at least %.1f um" $name $gap $edge $edge_keepout]
    }
  }

  foreach other $macros {
    if {$other ne $inst && [$other getId] > [$inst getId]} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "$name overlaps [$other getName]"
      }
    }
  }
}

# tag SRAMs: two stacked flush on the west edge in MY, two on the east edge in R0
set west_tags 0
set east_tags 0
foreach inst $tags {
  set box [$inst getBBox]
  if {abs([microns [$box xMin]] - $core_left) <= $flush_tolerance && [$inst getOrient] eq "MY"} {
    incr west_tags
  } elseif {abs($core_right - [microns [$box xMax]]) <= $flush_tolerance && [$inst getOrient] eq "R0"} {
    incr east_tags
  } else {
    fail "[$inst getName] is not flush on the west edge in MY nor on the east edge in R0"
  }
}
if {$west_tags == 2 && $east_tags == 2} {
  pass "tag SRAMs: two west in MY, two east in R0, pins toward the central column"
} else {
  fail "tag SRAMs: $west_tags west in MY and $east_tags east in R0"
}

# shadow SRAM and PLRU register file in the south part of the central column
set column_left [tcl::mathfunc::min {*}[lmap inst $tags {microns [[$inst getBBox] xMax]}]]
set column_right [tcl::mathfunc::max {*}[lmap inst $tags {microns [[$inst getBBox] xMin]}]]
set middle [expr {($core_bottom + $core_top) / 2}]
foreach inst [concat $shadows $plrus] {
  set box [$inst getBBox]
  set centre [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  if {[microns [$box xMin]] < $column_left || [microns [$box xMax]] > $column_right || $centre > $middle} {
    fail "[$inst getName] is not in the south half of the central column"
  } else {
    pass "[$inst getName] [$inst getOrient] in the south half of the central column"
  }
}

# pins: requests north, the rest south, signal pins on M4 or M5, supply pins on M6
set die_top [$die yMax]
set die_bottom [$die yMin]
set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          lappend wrong_layer "$name on $layer"
        }
        continue
      }
      if {$layer ni {M4 M5}} {
        lappend wrong_layer "$name on $layer"
      }
      set side [expr {[$box yMax] == $die_top ? "north" : ([$box yMin] == $die_bottom ? "south" : "other")}]
      set wanted [expr {[string match req_* $name] ? "north" : "south"}]
      if {$side ne $wanted} {
        lappend wrong_side "$name on the $side edge"
      }
    }
  }
}
foreach {list label} [list $unplaced "unplaced pins" $wrong_side "pins on the wrong edge" $wrong_layer "pins on the wrong layer"] {
  if {[llength $list]} {
    fail "$label: [lrange $list 0 9][expr {[llength $list] > 10 ? " and [expr {[llength $list] - 10}] more" : ""}]"
  }
}
if {![llength $unplaced] && ![llength $wrong_side] && ![llength $wrong_layer]} {
  pass "pins: req_ north, the rest south, signals on M4 or M5, supplies on M6"
}

# routing layers M1 to M6
set tech [ord::get_db_tech]
set low [[$tech findLayer $min_routing_layer] getRoutingLevel]
set high [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$low >= 1 && $high == 6 && $low <= $high} {
  pass "routing layers $min_routing_layer to $max_routing_layer"
} else {
  fail "routing layers $min_routing_layer to $max_routing_layer are not within M1 to M6 with M6 on top"
}

# every cell placed and legal
set unplaced_cells [llength [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]]
if {$unplaced_cells} {
  fail "$unplaced_cells instances are not placed"
}
if {[catch {check_placement} message]} {
  fail "check_placement: $message"
} else {
  pass "placement legal"
}

# every supply pin on its net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  fail "[llength $open_supplies] supply pins off their net, first [lrange $open_supplies 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}
if {![llength $open_supplies]} {
  pass "supply pins connected"
}

# Scan chains, traced through the netlist from each scan_in port: every scan flop on exactly one
# chain, chains of even length, no synchronizer first stage on a chain, a buffer at each scan port.
# The next link of a chain on a net: a scan input on it, else a buffer whose output reaches a scan
# input or a port through buffers (electrical repair splits a flop's output among buffers), else
# the port on it.
proc reaches_chain {net depth} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return 1
    }
    if {$depth > 0 && [string match BUF* [[$inst getMaster] getName]] && $pin eq "A"
        && [reaches_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc follow {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop $inst]
    }
    if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    if {[reaches_chain [[$buffer findITerm Y] getNet] 8]} {
      return [list buffer $buffer]
    }
  }
  if {[llength [$net getBTerms]]} {
    return [list port [lindex [$net getBTerms] 0]]
  }
  return {}
}
set on_chain {}
set chain_lengths {}
set scan_problems {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    lappend scan_problems "no port scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ending ""
  for {set step 0} {$step < 100000} {incr step} {
    lassign [follow $net] kind object
    if {$kind eq "flop"} {
      dict incr on_chain [$object getName]
      incr length
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "buffer"} {
      set net [[$object findITerm Y] getNet]
    } elseif {$kind eq "port"} {
      set ending [$object getName]
      break
    } else {
      break
    }
  }
  if {$ending ne "scan_out\[$index\]"} {
    lappend scan_problems "chain $index ends at '$ending' after $length flops"
  }
  lappend chain_lengths $length
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set iterms [[[$block findBTerm $name] getNet] getITerms]
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend scan_problems "$name has no port buffer"
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $on_chain $name]} {
    lappend scan_problems "$name is on no chain"
  } elseif {[dict get $on_chain $name] != 1} {
    lappend scan_problems "$name is on [dict get $on_chain $name] chains"
  }
  if {[string match $scan_skip_pattern $name]} {
    lappend scan_problems "$name is a synchronizer first stage on a chain"
  }
}
if {[llength $chain_lengths] == $scan_chains && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > $scan_chains} {
  lappend scan_problems "chain lengths $chain_lengths differ by more than $scan_chains"
}
if {[llength $scan_problems]} {
  fail "scan: [llength $scan_problems] problems, first [lrange $scan_problems 0 4]"
} else {
  pass "scan: $scan_flops flops on $scan_chains chains of $chain_lengths"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all rules met"
