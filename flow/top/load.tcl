set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
source $platform/liberty_suppressions.tcl

# Up to placement the slow corner alone. Later stages read both corners (corners.tcl).
if {![info exists ::top_corners]} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty $::env(SLICE_VIEWS)/slc_slice_slow.lib
}

# A constraint that matches nothing only warns in OpenSTA, so any warning
# while reading the constraints stops the flow.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(TOP_SDC)
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING} $messages]} {
    utl::error FLW 901 "reading $::env(TOP_SDC) gave warnings"
  }
  if {![info exists ::plain_constraints]} {
    slice_setup_allowance
  }
  source $::platform/setRC.tcl
}

# The slice's view holds its port checks as constants, taken without the 5% derates that flat
# timing puts on the slice's own data and clock paths. In run top-28 flat timing read setup into
# slice 0's cfg_generation[4] 27.5 ps worse than the view did (-20.3 against +7.2 ps at SS): 5% of
# the 350 ps of data and of the 228 ps of clock inside the slice. The flow's setup checks into a
# slice therefore take a further 10% of the slice's largest insertion delay (slow view) as
# uncertainty at the slice's clock pin. Sign-off reads the constraints alone.
proc slice_setup_allowance {} {
  set sdc [open $::env(TOP_SDC)]
  set text [read $sdc]
  close $sdc
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> base]} {
    utl::error FLW 914 "no setup uncertainty in $::env(TOP_SDC)"
  }
  set view [open $::env(SLICE_VIEWS)/slc_slice_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    utl::error FLW 915 "no max_clock_tree_path in the slice's slow view"
  }
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name == slc_slice" *] {
    lappend pins [get_full_name $cell]/clk
  }
  if {[llength $pins] != 4} {
    utl::error FLW 916 "[llength $pins] slice clock pins in place of 4"
  }
  set ::slice_setup_uncertainty [expr {$base + 0.10 * $insertion}]
  set_clock_uncertainty -setup $::slice_setup_uncertainty [get_pins $pins]
}

# Routed slew at the far loads of long nets came out up to 60 ps above the estimate, and the limit
# is 320 ps at every corner, so electrical repair aims under 250 ps and splits wide nets.
# The strips' nets of 400 um and more (slice 3's scan outputs to the west edge) came out of repair
# with 200 um between repeaters and 138 ps in one segment at SS, so repeaters stand at most 100 um
# apart.
set slew_margin 22
set max_fanout 24
set max_wire_length 100
proc repair_electrical {} {
  set_max_fanout $::max_fanout [current_design]
  repair_design -slew_margin $::slew_margin -max_wire_length $::max_wire_length
}

proc macros_of {master_name} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend sorted [dict get $by_name $name]
  }
  return $sorted
}

# A cell in a channel between two slices, above its first 6.48 um where the buffers of the slices'
# south pins stand, reaches the west block only round a slice, through the south or north strip,
# since only M7 crosses a slice and it runs north and south.
proc channel_regions {} {
  set slice_boxes [lmap inst [macros_of slc_slice] {$inst getBBox}]
  set regions {}
  foreach left [lrange $slice_boxes 0 end-1] right [lrange $slice_boxes 1 end] {
    lappend regions [list [$left xMax] [expr {[$left yMin] + [ord::microns_to_dbu 6.48]}] [$right xMin] [$left yMax]]
  }
  return $regions
}

# Cells that the placer or a repair put in a channel move to its nearer end before each
# legalization, which searches only 27 um around a cell. Placement blockages over the channels
# failed: with them in place the global placer diverged (GPL-0305), and added after it they
# covered the fixed tap and end cells of the channels' rows (DPL-0004).
proc move_out_of_channels {} {
  set regions [channel_regions]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
      lassign $region x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        if {$y - $y1 < $y2 - $y} {
          $inst setLocation [$box xMin] [expr {$y1 - [[$inst getMaster] getHeight]}]
        } else {
          $inst setLocation [$box xMin] $y2
        }
        incr moved
      }
    }
  }
  return $moved
}

# Registers behind a clock pin, through buffers and clock gates.
proc registers_behind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    return [list $inst]
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  # a register without scan (the TAP's, a synchronizer's first stage) has a clock pin and no
  # buffer or gate output
  if {$output eq "NULL" && [$master findMTerm CLK] ne "NULL" && ![$master isBlock]} {
    return [list $inst]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set found {}
  foreach load [[$output getNet] getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lappend found {*}[registers_behind $load]
    }
  }
  return $found
}

proc mean_arrival {registers} {
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $registers]}]
}

# Buffers in series ahead of the given loads, at the branch's source pin, until the measured
# arrival reaches the target.
proc delay_loads {loads prefix x y measure target {estimate {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  for {set index 0} {$index < 40} {incr index} {
    set arrival [eval $measure]
    puts [format "%s: arrival %.1f ps, target %.1f ps" $prefix $arrival $target]
    if {$arrival > $target - 12} {
      return
    }
    set source [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    eval $estimate
  }
}

# Each clock's arms are brought to one mean arrival at their registers, by buffers ahead of the
# earlier arms' roots. With a measure, buffers are added one at a time until an arm reaches the
# latest; without one, the number is set from the first reading, for a session whose parasitics
# may not be estimated again until the buffers are routed.
proc balance_arms {{estimate {}}} {
  set block [ord::get_db_block]
  foreach port {clk reg_clk jtag_tck} {
    set means [dict create]
    set registers [dict create]
    foreach arm {west south east} {
      set root [$block findInst ${port}_${arm}_arm]
      if {$root ne "NULL"} {
        set behind [registers_behind [$root findITerm A]]
        if {![llength $behind]} {
          utl::error FLW 912 "no register behind the $arm arm of $port"
        }
        dict set registers $arm $behind
        dict set means $arm [mean_arrival [dict get $registers $arm]]
        puts [format "%s: %s arm %.1f ps" $port $arm [dict get $means $arm]]
      }
    }
    if {[dict size $registers] < 2} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {arm mean} $means {
      if {$mean > $latest - 12} {
        continue
      }
      set root [$block findInst ${port}_${arm}_arm]
      lassign [$root getLocation] x y
      set index 0
      while {[$block findInst ${port}_${arm}_arm_delay_${index}_0] ne "NULL"} {
        incr index
      }
      set prefix ${port}_${arm}_arm_delay_$index
      if {$estimate ne ""} {
        delay_loads [list [$root findITerm A]] $prefix $x $y [list mean_arrival [dict get $registers $arm]] \
          [expr {$latest + 6}] $estimate
        continue
      }
      # a BUFx4 ahead of an arm's root adds about 24 ps at SS (tree stage of run top-15)
      set count [expr {int(round(($latest + 6 - $mean) / 24.0))}]
      set loads [list [$root findITerm A]]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        set source [[lindex $loads 0] getNet]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${prefix}_$buffer]
        set net [odb::dbNet_create $block ${prefix}_${buffer}_net]
        $net setSigType CLOCK
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      puts "$port: $count buffers ahead of the $arm arm"
    }
  }
}
