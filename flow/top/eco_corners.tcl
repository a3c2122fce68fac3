# Setup ECO judged one corner a session, as sign-off times.
#
# Each port budget is taken from the register at the mean clock arrival (at_mean_arrival), which
# the constraints pick when they are read. eco.tcl reads them before the routed parasitics, so its
# budgets follow a register picked on arrivals without wire delay: in run top-19 that was
# u_bandwidth/g_class[14].lines[11], 14.5 ps earlier at SS than the register that sign-off picks on
# extracted parasitics, and eco.tcl read mem_ready into the memory port stage at +13.4 ps at SS
# where sign-off read -1.2 ps, so its setup swaps left it. Here the parasitics come first, and a
# session with the slow corner alone, in the functional mode, swaps the cells of each path under
# the aim to the next faster flavour; a session with the fast corner alone, in the flow mode with
# scan_en and test_mode free so that shift paths count too, takes back each swap that leaves hold
# through its cell under the hold aim, and that cell is not swapped again in the next round. The
# swaps need no routing.
set build $::env(TOP_BUILD)
set session [file join [file dirname [info script]] corner_session.tcl]
set threads [ord::thread_count]
set db $build/5_4_eco_corners.work.odb
set swaps $build/eco_corners_swaps.txt
set keep $build/eco_corners_keep.txt
file copy -force $build/5_3_eco.odb $db
file delete -force $swaps $keep
close [open $keep w]

set setup_target 5.0
set hold_target 5.0

proc run_session {corner task mode} {
  puts "session: $task at the $corner corner, $mode mode"
  exec env ECO_CORNER=$corner ECO_TASK=$task SIGNOFF_MODE=$mode ECO_DB=$::db ECO_SWAPS=$::swaps \
    ECO_KEEP=$::keep ECO_SETUP_TARGET=$::setup_target ECO_HOLD_TARGET=$::hold_target \
    openroad -no_init -threads $::threads -exit $::session >@ stdout 2>@ stderr
}

proc count_lines {file} {
  set channel [open $file]
  set count [llength [lsearch -all -inline -not -exact [split [read $channel] \n] ""]]
  close $channel
  return $count
}

for {set round 1} {$round <= 3} {incr round} {
  puts "round $round"
  run_session slow setup func
  if {[count_lines $swaps] == 0} {
    break
  }
  run_session fast hold flow
}
run_session slow report func
run_session fast report func
run_session fast report shift

file rename -force $db $build/5_4_eco_corners.odb
