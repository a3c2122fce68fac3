# Scan chains are stitched by location once the cells are placed. The port buffers are already in,
# so a chain starts behind the scan_in buffer and ends ahead of the scan_out one.

proc chain_head {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc chain_tail {port_name last_net} {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set port [$inst findITerm A]
    }
  }
  $port disconnect
  $port connect $last_net
}

proc pin_location {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc take_nearest {flops_name x y} {
  upvar $flops_name flops
  set nearest 0
  set distance inf
  set position 0
  foreach entry $flops {
    set d [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $position
    }
    incr position
  }
  set entry [lindex $flops $nearest]
  set flops [lreplace $flops $nearest $nearest]
  return $entry
}

# Each chain takes a vertical band of one clock's scan flops and grows nearest first from both of
# its pins at once, so that neither end runs far from its port and the load added to each QN stays
# small. Returns one record a chain: index, clock, instance names in shift order.
proc stitch {clock first count} {
  set keyed {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend keyed [list {*}[$inst getLocation] $inst]
    }
  }
  set sorted [lsort -integer -index 0 $keyed]
  set length [expr {int(ceil([llength $sorted] / double($count)))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$first + $chain}]
    set band [lrange $sorted [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    puts "chain $index: [llength $band] flops"
    lassign [pin_location "scan_in\[$index\]"] head_x head_y
    lassign [pin_location "scan_out\[$index\]"] tail_x tail_y
    set head {}
    set tail {}
    while {[llength $band] > 0} {
      lassign [take_nearest band $head_x $head_y] head_x head_y inst
      lappend head $inst
      if {[llength $band] > 0} {
        lassign [take_nearest band $tail_x $tail_y] tail_x tail_y inst
        set tail [linsert $tail 0 $inst]
      }
    }
    set previous [chain_head "scan_in\[$index\]"]
    set names {}
    foreach inst [concat $head $tail] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend names [$inst getName]
    }
    chain_tail "scan_out\[$index\]" $previous
    lappend chains [list $index $clock $names]
  }
  return $chains
}

# tie cells that only held the scan outputs
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        break
      }
    }
  }
  return $removed
}

# Each output port that a tie cell holds gets a tie cell of its own. With one tie net behind several
# ports, the ports are one net inside the block and separate nets at the level above, which
# layout-versus-schematic reports as shorts. The port that names the net keeps the first cell.
proc split_port_ties {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set output [[$iterm getMTerm] getName]
      set bterms [$net getBTerms]
      set keep ""
      foreach bterm $bterms {
        if {[$bterm getName] eq [$net getName]} {
          set keep $bterm
        }
      }
      if {$keep eq "" && [llength [$net getITerms]] == 1} {
        set keep [lindex $bterms 0]
      }
      foreach bterm $bterms {
        if {$bterm eq $keep} {
          continue
        }
        set name [string map {[ _ ] _} [$bterm getName]]tie
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        $bterm disconnect
        $bterm connect $tie_net
        [$tie findITerm $output] connect $tie_net
        incr added
      }
    }
  }
  return $added
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# chain records for the scan shift simulation
proc write_chains {file_name design chains} {
  set records {}
  foreach chain $chains {
    lassign $chain index clock names
    set flops [join [lmap name $names {json_string $name}] ",\n      "]
    lappend records [format "    {\"index\": %d, \"clock\": %s, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d,\n     \"flops\": \[\n      %s\]}" \
      $index [json_string $clock] [json_string "scan_in\[$index\]"] [json_string "scan_out\[$index\]"] [llength $names] $flops]
  }
  set channel [open $file_name w]
  puts $channel "{\"design\": [json_string $design], \"chains\": \[\n[join $records ",\n"]\n\]}"
  close $channel
}

# The scan ports had no loads or a tie when the port buffers went in, so each gets its buffer here,
# at its pin. Legalization moves them into rows.
proc buffer_scan_ports {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]buffer
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    lassign [pin_location [$bterm getName]] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}
