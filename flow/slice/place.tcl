source [file join [file dirname [info script]] settings.tcl]
source $project/flow/common/open.tcl
source $project/flow/common/mirror.tcl

open_timing $build/2_6_power.odb
set reports $build/reports
file mkdir $reports

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# synthesis buffers out, port buffers in
remove_buffers
buffer_ports
source $project/flow/common/scan_stitch.tcl
puts "port tie cells added: [split_port_ties]"

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
write_chains $build/scan_chains.json slc_slice [stitch clk 0 $scan_chains]
puts "tie cells removed: [remove_idle_ties]"
puts "scan port buffers: [buffer_scan_ports BUFx4_ASAP7_75t_R]"
estimate_parasitics -placement

# electrical and setup repair
# A placement buffer that drove 52 loads across the block met the slew limit on estimated wires and
# broke it by 23 ps once routed, so fanout is limited here and slew gets a margin for routed RC.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_last_gasp
estimate_parasitics -placement

# legalization
detailed_placement
# optimize_mirroring gave different layouts from the same input; see flow/common/mirror.tcl.
mirror::cells
check_placement -verbose
global_connect
estimate_parasitics -placement

# placed timing, slow corner
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_usage -verbose -file $reports/place_cells.rpt

# The database is written only once every endpoint is constrained, so that make never takes a
# failed stage for a finished one.
require_constrained
write_db $build/3_place.odb
write_verilog $build/3_place.v
