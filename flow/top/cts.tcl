set ::top_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/mirror.tcl
read_db $build/3_place.odb
read_constraints
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate (51 ohm/um, read with the constraints) is well above any
# clock layer's, so clock wires are estimated as M5 after every reading.
set_wire_rc -clock -layer M5

# The tree builder would put the counter SRAMs and the slices on one macro tree with the clock
# gates, and balance the register tree against it, which left the top's registers 400 ps later
# than without the slices. The SRAM and slice clock pins are taken off before the tree is built.
set sram_clock_iterms {}
foreach inst [macros_of fakeram7_256x32] {
  set iterm [$inst findITerm clk]
  lappend sram_clock_iterms [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
set slice_clock_iterms {}
foreach inst [macros_of slc_slice] {
  set iterm [$inst findITerm clk]
  lappend slice_clock_iterms $iterm
  $iterm disconnect
}

# The top's registers stand in an L: the west block and the south strip. The slices leave only M7
# above them, which runs north and south, so a net from the west block to a point beside a slice
# routes down to the south strip and back. A tree over the whole L put its upper branch points in
# the channels between slices (the centre of its sinks fell on slice 0): in run top-11 their nets
# took three times their estimated length, and the core's registers were clocked about 190 ps
# later than balanced. Each clock port's loads are therefore split between the two arms, each arm
# gets a root buffer at the centre of its loads, and the tree builder works inside each arm's
# rectangle. The arms are balanced after the tree.
#
# The memory port stage in the south-east corner forms a third arm. On the south arm its control
# registers were clocked 120 ps after the port registers' mean (trial top-15, global route), since
# that arm's root stands near the centre of its loads, about 370 um away. The east arm's root is
# fed from the port through the repeaters of the clock net repair, and is delayed to the core's
# mean after the slices' trunk is set.
set slice_box [[lindex [macros_of slc_slice] 0] getBBox]
set west_edge [$slice_box xMin]
set south_edge [$slice_box yMin]
set east_edge [expr {[[[lindex [macros_of slc_slice] end] getBBox] xMax] - [ord::microns_to_dbu 24.0]}]
set core_box [$block getCoreArea]
set arm_registers [dict create]

proc split_arms {port} {
  global block west_edge south_edge east_edge core_box arm_registers
  set net [[$block findBTerm $port] getNet]
  set arms [dict create west {} south {} east {}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $west_edge} {
      set arm west
    } elseif {$x >= $east_edge && $y < $south_edge} {
      set arm east
    } elseif {$y < $south_edge + [ord::microns_to_dbu 20.0]} {
      set arm south
    } else {
      set arm [expr {$x - $west_edge < $y - $south_edge ? "west" : "south"}]
      puts [format "%s: [%s] at %.1f %.1f um joins the %s arm" $port [[$iterm getInst] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $arm]
    }
    dict lappend arms $arm $iterm
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach arm {west south east} {
    set loads [dict get $arms $arm]
    if {![llength $loads]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set registers {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend registers {*}[registers_behind $iterm]
    }
    set x [expr {int($sum_x / [llength $loads])}]
    set y [expr {int($sum_y / [llength $loads])}]
    if {$arm eq "west"} {
      set x [expr {min($x, $west_edge - 2 * [$master getWidth])}]
    } else {
      set y [expr {min($y, $south_edge - 2 * [$master getHeight])}]
    }
    set buffer [odb::dbInst_create $block $master ${port}_${arm}_arm]
    set arm_net [odb::dbNet_create $block ${port}_${arm}_arm_net]
    $arm_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $arm_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $arm_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set arm_registers $port $arm $registers
    puts [format "%s %s arm: %d loads, %d registers, root at %.1f %.1f um" $port $arm [llength $loads] \
      [llength $registers] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
# Clock gates far from their registers. In run top-24 the placer left the epoch timer's gate
# 160 um south of its 32 registers: its gated net averaged 168 um a sink, the tree builder balanced
# every arm against that subtree with 125 delay buffers, and the core clock's arms reached 900 ps
# at global route (about 660 ps in top-23). A gate more than 20 um from the centre of its registers
# is moved to that centre before the arms are formed, and the legalization below places it.
set gate_limit [ord::microns_to_dbu 20.0]
set moved_gates 0
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
    continue
  }
  set registers [registers_behind $gclk]
  if {![llength $registers]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    set box [$register getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {int($sum_x / [llength $registers])}]
  set y [expr {int($sum_y / [llength $registers])}]
  set box [$inst getBBox]
  set distance [expr {abs(($x - ([$box xMin] + [$box xMax]) / 2) + 0.0) + abs(($y - ([$box yMin] + [$box yMax]) / 2) + 0.0)}]
  if {$distance > $gate_limit} {
    puts [format "clock gate %s: %.1f um from the centre of its %d registers, moved to %.1f %.1f um" \
      [$inst getName] [ord::dbu_to_microns [expr {int($distance)}]] [llength $registers] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved_gates
  }
}
puts "clock gates moved: $moved_gates"

split_arms clk
split_arms reg_clk
# The TAP's registers stand in the west block and, beside the BIST, in the south strip under
# slice 0. In run top-17 one tree over both hung eight of them on a leaf net of 133 um from a
# buffer in the west block, at 154 ps of clock slew at TT; the test clock gets arms as well.
split_arms jtag_tck
detailed_placement

# Levels are balanced across the clock gates, which otherwise drive their registers two or three
# levels above the ungated ones.
# Leaf clusters are kept small enough that routed clock slew stays near 50 ps at TT, against the
# 60 ps limit; the stock clusters of 20 sinks over 50 um reached 67 ps on 17 pins.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 35 -balance_levels

# Wide leaves. In run top-22 the tree builder hung 16 registers of the south strip, spread over
# 100 um, on one leaf (clkbuf_leaf_23 of the south arm), despite its 35 um cluster diameter, and
# the far pins read 71.3 ps of clock slew at TT against 60 ps after the ECO had swapped the leaf's
# driver to its fastest flavour. A leaf whose register and clock gate pins span more than 60 um
# (width plus height) is split at the widest gap along its longer side: the group whose centre
# lies farther from the leaf buffer moves to a copy of that buffer, driven from the buffer's input
# net and placed at the group's centre. Legalization later moves the copy into a row, and the arms
# are balanced after.
set leaf_span_limit [ord::microns_to_dbu 60.0]
set split_leaves 0
foreach net [$block getNets] {
  if {![string match clknet_*leaf_* [$net getName]]} {
    continue
  }
  set driver_iterm [$net getFirstOutput]
  if {$driver_iterm eq "NULL"} {
    continue
  }
  set driver [$driver_iterm getInst]
  if {[$driver findITerm A] eq "NULL"} {
    continue
  }
  # only a last level: register and clock gate clock pins, besides the tree builder's dummy loads.
  # This runs before the repeaters below: in run top-29 a repeater on the south arm's leaf 29 hid
  # its 137 um span (the core reset synchronizer and arbiter flops at x = 230 um, eight generation
  # registers at 359 um), and its buffer stayed 40 um from the synchronizer.
  set sinks {}
  set last_level 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      set last_level 0
    }
  }
  if {!$last_level || [llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span_x + $span_y <= $leaf_span_limit} {
    continue
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set gap -1
  set cut 0
  for {set i 0} {$i < [llength $sinks] - 1} {incr i} {
    set d [expr {[lindex $sinks [expr {$i + 1}] $axis] - [lindex $sinks $i $axis]}]
    if {$d > $gap} {
      set gap $d
      set cut $i
    }
  }
  set groups [list [lrange $sinks 0 $cut] [lrange $sinks [expr {$cut + 1}] end]]
  lassign [$driver getLocation] driver_x driver_y
  set far ""
  set far_distance -1
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    set d [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
    if {$d > $far_distance} {
      set far_distance $d
      set far [list $group $cx $cy]
    }
  }
  lassign $far group cx cy
  set sibling [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set sibling_net [odb::dbNet_create $block [$net getName]_split]
  $sibling_net setSigType CLOCK
  [$sibling findITerm A] connect [[$driver findITerm A] getNet]
  [$sibling findITerm Y] connect $sibling_net
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $sibling_net
  }
  $sibling setLocation $cx $cy
  $sibling setPlacementStatus PLACED
  # The buffer moves to the centre of the sinks that it keeps. In run top-28 the buffer of the
  # south arm's leaf 28 stood between its two groups and stayed 56 um from the 9 sinks that it
  # kept, among them the core reset synchronizer, whose output drives the reqN_ready gates: their
  # clock slew read 71.5 ps at TT and the synchronizer 92.4 ps after the port registers' mean.
  foreach kept $groups {
    if {$kept ne $group} {
      set sum_x 0
      set sum_y 0
      foreach sink $kept {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      $driver setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
    }
  }
  incr split_leaves
  puts [format "wide leaf %s: %d sinks over %.1f x %.1f um, %d moved to %s" [$net getName] [llength $sinks] \
    [ord::dbu_to_microns $span_x] [ord::dbu_to_microns $span_y] [llength $group] [$sibling getName]]
}
puts "wide leaves split: $split_leaves"

# The strips make the tree long and thin. Its wires of 200 um and more were 117 to 138 ps of the
# routed insertion delay at every corner, while the register clock's buffers scaled with the
# corner, so the two trees met at SS and missed hold by 93 ps at FF. Repeaters every 80 um keep
# the tree's delay in its cells.
repair_clock_nets -max_wire_length 80

# Each SRAM clock pin joins the nearest leaf net of the register tree that the tree builder made
# from its own clock net, never a net behind a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {![regexp {^clknet_(?:[0-9]+_[0-9]+__leaf_|leaf_[0-9]+_|[0-9]+_)(.+)_regs$} [$output getName] -> tree]} {
    continue
  }
  # an arm's tree belongs to its port's clock
  regsub {_(west|south)_arm_net$} $tree {} tree
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
      lappend leaves [list {*}[$inst getLocation] $output $tree]
      break
    }
  }
}
foreach entry $sram_clock_iterms {
  lassign $entry iterm original
  set box [$iterm getBBox]
  set nearest ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf x y net tree
    set d [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$tree eq $original && $d < $distance} {
      set distance $d
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 910 "no register-tree leaf of $original for [[$iterm getInst] getName]"
  }
  # In run top-16 counter SRAM 1's clock pin hung on its leaf net 57 um from the leaf buffer, and
  # the 30 register clock pins of that leaf read 141 ps of slew at TT against 60 ps. Each SRAM clock
  # pin gets a buffer of its own beside the pin, a copy of the leaf buffer driven from the leaf
  # buffer's input net, so that the long wire hangs on the level above, whose buffer drives fewer
  # and stronger loads.
  foreach leaf_iterm [$nearest getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set driver [$leaf_iterm getInst]
    }
  }
  regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _ sram_name
  set sibling [odb::dbInst_create $block [$driver getMaster] ${sram_name}_clock_buffer]
  set sibling_net [odb::dbNet_create $block ${sram_name}_clock]
  $sibling_net setSigType CLOCK
  [$sibling findITerm A] connect [[$driver findITerm A] getNet]
  [$sibling findITerm Y] connect $sibling_net
  $iterm connect $sibling_net
  # beside the pin, outside the SRAM's edge that carries it; legalization moves it into a row
  set sram_box [[$iterm getInst] getBBox]
  if {[$box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$box xMax]} {
    set pin_x [expr {max([$core_box xMin], [$sram_box xMin] - [ord::microns_to_dbu 1.0] - [[$driver getMaster] getWidth])}]
  } else {
    set pin_x [expr {min([$core_box xMax] - [[$driver getMaster] getWidth], [$sram_box xMax] + [ord::microns_to_dbu 1.0])}]
  }
  $sibling setLocation $pin_x [$box yMin]
  $sibling setPlacementStatus PLACED
  puts [format "%s/clk (%s) on %s, a copy of %s, whose net is %.1f um away" [[$iterm getInst] getName] $original \
    [$sibling getName] [$driver getName] [ord::dbu_to_microns $distance]]
}


proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The slices are fed by a trunk of their own: a BUFx12f at the clock port, then one at each
# slice clock pin along the south strip, each driving the next segment east and a BUFx4 for its
# slice. The BUFx4 keeps the slice pin's load off the trunk, so the later delay buffers ahead of
# a slice leave the other slices' arrivals as they were.
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set clock_port_net [[$block findBTerm clk] getNet]
set east_root [$block findInst clk_east_arm]
set tree_loads [lmap iterm [input_loads $clock_port_net] {expr {[$iterm getInst] eq $east_root ? [continue] : $iterm}}]
lassign [port_location clk] port_x port_y
set trunk [place_buffer slice_clock_trunk BUFx12f_ASAP7_75t_L [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]]
[$trunk findITerm A] connect $clock_port_net
set net [clock_net slice_clock_trunk_net]
[$trunk findITerm Y] connect $net
set trunk_y 20.0
set index 0
foreach iterm $slice_clock_iterms {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set tap [place_buffer slice_clock_tap_$index BUFx12f_ASAP7_75t_L $x $trunk_y]
  [$tap findITerm A] connect $net
  set net [clock_net slice_clock_tap_${index}_net]
  [$tap findITerm Y] connect $net
  set pin_buffer [place_buffer slice_clock_pin_$index BUFx4_ASAP7_75t_L $x $trunk_y]
  [$pin_buffer findITerm A] connect $net
  set pin_net [clock_net slice_clock_pin_${index}_net]
  [$pin_buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  incr index
}
detailed_placement

# Every slice pin is brought to the latest one's arrival by buffers between its tap and the pin.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc slice_pin_arrival {inst} {
  return [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
}
set latest 0.0
foreach inst [macros_of slc_slice] {
  puts [format "%s/clk: %.1f ps from the trunk" [$inst getName] [slice_pin_arrival $inst]]
  set latest [expr {max($latest, [slice_pin_arrival $inst])}]
}
foreach inst [macros_of slc_slice] {
  set iterm [$inst findITerm clk]
  lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] x y
  delay_loads [list $iterm] [$inst getName]_clock_delay $x $y "slice_pin_arrival $inst" [expr {$latest + 6}]
}

# The slice's timing view holds scalar clock insertions and port checks, taken with a sharp edge at
# its clock pin, so they are right only where the pin is driven hard. In run top-16 a BUFx4 drove
# each pin (17 fF) with 64 ps of slew at SS, the slice's first clock buffer was 16 ps slower than
# its view allows, and flat timing read hold on the request inputs about 15 ps worse than sign-off
# did. Each slice pin is driven by a BUFx12f of its own, beside the last delay buffer.
foreach inst [macros_of slc_slice] {
  set iterm [$inst findITerm clk]
  set source [$iterm getNet]
  lassign [[[$source getFirstOutput] getInst] getLocation] x y
  set drive [place_buffer [$inst getName]_clock_drive BUFx12f_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set net [clock_net [$inst getName]_clock_drive_net]
  $iterm disconnect
  $iterm connect $net
  [$drive findITerm A] connect $source
  [$drive findITerm Y] connect $net
}

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/cts_latency_unbalanced.rpt

# The arms are balanced here on placement parasitics, and again at global route.
balance_arms {estimate_parasitics -placement}
estimate_parasitics -placement

# A slice's flops take the mean of the insertion delays that its slow view gives, and either the
# trunk or the top's own tree is delayed until they land on the mean arrival of the top's registers.
set view [open $::env(SLICE_VIEWS)/slc_slice_slow.lib]
set text [read $view]
close $view
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> insertion($kind)]} {
    utl::error FLW 911 "no ${kind}_clock_tree_path on the slice's clock pin"
  }
}
set slice_insertion [expr {($insertion(min) + $insertion(max)) / 2}]
proc slice_flop_arrival {} {
  set total 0.0
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set total [expr {$total + [get_property [get_pins $slice/clk] arrival_max_rise]}]
  }
  return [expr {$total / 4 + $::slice_insertion}]
}
# The slices' flops land 40 ps after the core's mean. Request inputs into the slices are timed from
# the core's mean register, with no common clock path to credit, and lost 57 ps at the tree stage
# of run top-10, where the slices' outputs into core registers kept 28 ps and the core's inputs
# into the slices 56 ps of hold.
set slice_lag 40.0
set core [mean_clock_arrival clk slow]
set slices [slice_flop_arrival]
puts [format "slice insertion %.1f ps, slice flops %.1f ps, core clock registers %.1f ps" $slice_insertion $slices $core]
if {$slices < $core + $slice_lag} {
  delay_loads [list [$trunk findITerm A]] slice_clock_delay $port_x $port_y slice_flop_arrival [expr {$core + $slice_lag}]
} else {
  delay_loads $tree_loads core_clock_delay $port_x $port_y {mean_clock_arrival clk slow} [expr {$slices - $slice_lag}]
}
set core [mean_clock_arrival clk slow]

# the east arm up to the core's mean
if {$east_root ne "NULL"} {
  lassign [$east_root getLocation] x y
  delay_loads [list [$east_root findITerm A]] clk_east_arm_delay $x $y \
    [list mean_arrival [dict get $arm_registers clk east]] $core
}

# The register clock's tree is far smaller than the core clock's, so buffers at its root bring its
# mean arrival at the registers to the core clock's.
lassign [port_location reg_clk] port_x port_y
delay_loads [input_loads [[$block findBTerm reg_clk] getNet]] reg_clk_delay $port_x $port_y {mean_clock_arrival reg_clk slow} $core

# The tree builder balances gated branches coarsely, and registers behind a clock gate came out
# 60 to 90 ps ahead of the free ones. Where such registers sit on a port path, which the port skew
# limit holds within 50 ps of the mean, their gate's clock pin is delayed up to that mean.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  if {[lindex $nets 0] eq "NULL"} {
    return {}
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        lappend registers $inst
      } elseif {[[$inst getMaster] findMTerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {rst_n$|^scan_|^test_mode$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs [lmap port [all_outputs] {expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}}]
set port_pins {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [$end pin]
}
foreach end [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 4] {
  lappend port_pins [lindex [[$end path] pins] 0]
}
set port_registers {}
foreach pin $port_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set port_registers [$inst getName] $inst
  }
}
set port_mean [mean_arrival [dict values $port_registers]]
puts [format "%d port registers, mean clock arrival %.1f ps" [dict size $port_registers] $port_mean]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [gated_registers $gate]
  set on_ports [lmap inst $gated {expr {[dict exists $port_registers [$inst getName]] ? $inst : [continue]}}]
  if {![llength $on_ports]} {
    continue
  }
  lassign [$gate getLocation] x y
  delay_loads [list [$gate findITerm CLK]] [string map {/ _} [$gate getName]]_clock_delay $x $y \
    [list mean_arrival $on_ports] [expr {$port_mean - 8}]
}

detailed_placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt

# Each slice_id bit gets a tie cell of its own beside the slice pin, since one tie cell for all
# four slices leaves a wire of 400 um.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 2 $tie
}
estimate_parasitics -placement
repair_electrical

# Setup repair holds scan_en and test_mode at their functional values, and hold repair leaves them
# free so that shift paths are repaired too. Setup repair keeps the buffers of the electrical
# repair, whose removal left the scan inputs of slices 2 and 3 on single 400 um wires.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 15
puts "cells moved out of the channels: [move_out_of_channels]"
detailed_placement
# optimize_mirroring gave different layouts from the same input; see flow/common/mirror.tcl.
mirror::cells
check_placement -verbose
global_connect
estimate_parasitics -placement

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build/4_cts.odb
