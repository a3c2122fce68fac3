set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(SLICE_VIEWS)
file mkdir $views
source $platform/liberty_suppressions.tcl

# The timing model is written with the slow corner alone loaded, since with
# several corners every view takes the slow clock-to-output.
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $file
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(SLICE_DB)

# write_timing_model counts the driving cell of the clock port into every
# arc, so the slice constraints are read without set_driving_cell.
set source [open $::env(SLICE_SDC)]
set views_sdc [open $views/slc_slice_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $views_sdc $line
  }
}
close $source
close $views_sdc
read_sdc $views/slc_slice_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Partitions own M1 to M6, so every layer that the slice uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $views/slc_slice.lef
write_timing_model -library_name slc_slice_slow -cell_name slc_slice $views/slc_slice_slow.lib
