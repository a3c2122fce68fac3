set build $::env(TOP_BUILD)
read_db $build/5_1_groute.odb
read_guides $build/5_1_groute.guide
set reports $build/reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count 8
detailed_route -output_drc $reports/droute_drc.rpt -output_maze $reports/droute_maze.log -save_guide_updates -verbose 1
write_db $build/5_2_droute.odb
