# Both corners, for the clock tree, hold repair and routing. Sign-off times one corner at a time;
# here the slow corner sets setup and the fast one hold.
set slice_views $::env(SLICE_VIEWS)
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_2*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner $slice_views/slc_slice_$corner.lib
}
