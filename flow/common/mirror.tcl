# Deterministic cell mirroring for wire length, in place of the placer's optimize_mirroring.
#
# Two builds of the slice from the same placed database came out different after the clock tree
# stage, and the only difference in their logs was the count that optimize_mirroring reported
# (12,711 against 12,710 cells mirrored). The layouts then differ at every later stage, so a clean
# build does not reproduce a recorded one. This procedure makes the same kind of move in a fixed
# order: each placed standard cell, in the database's instance order, is mirrored about its
# vertical axis (R0 and MY, MX and R180 swap, which keeps it legal in its row) where that lowers
# the half-perimeter wire length of its signal nets, and is left as it was otherwise. Nets with
# more than max_pins pins and clock nets are not counted, as they are left to the tree and the
# router.

namespace eval mirror {
  variable flip {R0 MY MY R0 MX R180 R180 MX}
}

proc mirror::net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc mirror::cells {{max_pins 50}} {
  variable flip
  set block [ord::get_db_block]
  set mirrored 0
  set before 0
  set after 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$count < 2 || $count > $max_pins || [$iterm isClocked]} {
        continue
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    if {$nets eq {}} {
      continue
    }
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} {
      continue
    }
    set location [$inst getLocation]
    set old 0
    foreach net $nets {
      incr old [net_hpwl $net]
    }
    $inst setOrient [dict get $flip $orient]
    $inst setLocation {*}$location
    set new 0
    foreach net $nets {
      incr new [net_hpwl $net]
    }
    incr before $old
    if {$new < $old} {
      incr mirrored
      incr after $new
    } else {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr after $old
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "mirror: %d cells mirrored; wire length of each cell's nets, summed: %.1f um before, %.1f um after" \
    $mirrored [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  return $mirrored
}
