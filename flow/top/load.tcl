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
