set project [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)
source $platform/liberty_suppressions.tcl

# constraints of each mode, in the order that sign-off reads them
set mode_constraints [dict create \
  slc_quad [dict create func {slc_quad.sdc slc_quad_func.sdc} shift {slc_quad.sdc}] \
  slc_slice [dict create func {slc_slice.sdc} shift {slc_slice.sdc}]]

# SRAMs of each level, typical views only
set level_macros [dict create slc_quad {fakeram7_256x32} slc_slice {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}]

# The quad reads the slice views that it was built and signed off with.
proc read_corner_liberty {corner {scene ""}} {
  global platform design level_macros
  set process [dict get {slow SS typical TT fast FF} $corner]
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$scene_option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*]] 0]
    }
  }
  foreach macro [dict get $level_macros $design] {
    read_liberty {*}$scene_option $platform/lib/NLDM/$macro.lib
  }
  if {$design eq "slc_quad"} {
    read_liberty {*}$scene_option $::env(HANDOFF_SLICE_VIEWS)/slc_slice_$corner.lib
  }
}

proc mode_files {mode} {
  global project mode_constraints design
  return [lmap file [dict get $mode_constraints $design $mode] {file join $project constraints $file}]
}
