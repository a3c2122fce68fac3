source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)

set views $build/views
file mkdir $views
source $platform/liberty_suppressions.tcl
set files [dict get [dict create slow $liberty_files typical $typical_liberty_files fast $fast_liberty_files] $corner]
foreach file $files {
  read_liberty $file
}
read_db $build/final.odb

# write_timing_model counts the driving cell of the clock port into every arc, so the constraints
# are read without set_driving_cell.
set source [open $sdc_file]
set views_sdc [open $views/slc_slice_views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $views_sdc $line
  }
}
close $source
close $views_sdc
set ::clock_tree_built 1
read_sdc $views/slc_slice_views_$corner.sdc
source $platform/setRC.tcl
# The extracted values reach the timer only through the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/slc_slice_$corner.spef
read_spef $views/slc_slice_$corner.spef

write_timing_model -library_name slc_slice_$corner -cell_name slc_slice $views/slc_slice_$corner.lib
if {$corner eq "slow"} {
  # Partitions own M1 to M6, so every layer that the slice uses is blocked whole.
  write_abstract_lef -bloat_occupied_layers $views/slc_slice.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/slc_slice.v
}
