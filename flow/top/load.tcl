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
  source $::platform/setRC.tcl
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
