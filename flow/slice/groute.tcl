source [file join [file dirname [info script]] settings.tcl]
source $project/flow/common/open.tcl

open_corners $build/4_cts.odb
read_built_constraints
set reports $build/reports

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_wire_rc -clock -layer M5

global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair with global-route parasitics, then route the changed nets again
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin

# Setup repair holds scan_en and test_mode at their functional values, and hold repair leaves them
# free so that shift paths are repaired too.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
# Hold buffers keep the setup margin, so that a buffer on a pin's net, which every path from the
# pin passes, goes behind the fork onto the short paths where the long ones have no room for it.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
global_connect

# ASAP7 has no antenna rules, so this only confirms that
check_antennas -report_file $reports/groute_antenna.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

require_constrained
write_guides $build/5_1_groute.guide
write_db $build/5_1_groute.odb
