source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, the fast model would take the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)
read_corner_liberty $corner
read_db $::env(HANDOFF_DB)

# The model is written in the functional mode. write_timing_model counts the driving cell of the
# clock port into every arc, so the constraints are read without set_driving_cell.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set model_sdc [open $::env(HANDOFF_WORK)/${design}_model_$corner.sdc w]
foreach file [mode_files func] {
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $model_sdc $line
    }
  }
  close $source
}
close $model_sdc
read_sdc $::env(HANDOFF_WORK)/${design}_model_$corner.sdc
read_spef $out/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
