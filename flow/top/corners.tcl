# Both corners, for the clock tree, hold repair and routing. Sign-off times one corner at a time;
# here the slow corner sets setup and the fast one hold. The tree and global routing read the
# slice's views from its global-routed database, so that the top can be routed while the slice
# is in detailed routing. The ECO stage reads the views of the routed slice.
set slice_views [expr {[info exists ::top_route_views] ? $::env(ROUTE_VIEWS) : $::env(FINAL_VIEWS)}]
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
