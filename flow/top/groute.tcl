set ::top_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
set reports $build/reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layer M5

global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Electrical and timing repair with global-route parasitics, then an incremental route. In the trial
# of run top-13, the tree stage's hold repair, on placement parasitics, left the counter SRAMs'
# inputs 30 ps short at FF once the SRAM clock wires were routed, and the routed ECO only swaps
# threshold voltages. Setup repair holds scan_en and test_mode at their functional values and keeps
# the buffers already in place, and hold repair leaves them free so that shift paths are repaired
# too.
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 12
puts "cells moved out of the channels: [move_out_of_channels]"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_connect
check_antennas -report_file $reports/groute_antenna.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $build/5_1_groute.guide
write_db $build/5_1_groute.odb
