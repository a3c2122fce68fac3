source [file join [file dirname [info script]] settings.tcl]
source $project/flow/common/open.tcl
source $project/flow/common/hold_swap.tcl
source $project/flow/common/setup_swap.tcl
source $project/flow/common/slew_swap.tcl

# Hold and setup ECO by threshold-voltage swaps, which need no routing. An incremental detailed
# route of inserted hold buffers did not converge on this block (about 250 M1 and M2 spacing
# markers over three iterations).
open_corners $build/5_2_droute.odb
set block [ord::get_db_block]

# RCX rewrites the wires that it extracts, so the extraction runs in a session of its own.
proc extract {database spef} {
  set script [file rootname $spef]_extract.tcl
  set out [open $script w]
  puts $out "read_db $database"
  puts $out "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $out "write_spef $spef"
  close $out
  exec openroad -no_init -threads 1 -exit $script >@ stdout 2>@ stderr
}
extract $build/5_2_droute.odb $build/5_2_droute.spef
read_spef -corner slow $build/5_2_droute.spef
read_spef -corner fast $build/5_2_droute.spef
read_built_constraints

# Hold is judged with scan_en and test_mode free, so that capture and shift paths both count.
# Each endpoint is brought to 8 ps where the swaps allow: flat timing across the quad reads hold
# inside a block a few picoseconds worse than the block alone. A swapped cell keeps the flow's
# setup margin on every path through it at the slow corner.
set hold_target 8.0
set setup_keep $setup_margin

report_worst_slack -min -digits 1
swap_for_hold $hold_target $setup_keep

# Setup by swaps to the next faster flavour, after the hold swaps, which it may not undo. The
# fanout buffers of the electrical repair left the slowest path 7 ps short once routed (run
# slice-13), where the flow's margin had held at global route.
set setup_target 10.0
swap_for_setup $setup_target $hold_target

# Slew on routed parasitics. In run slice-16 a BUFx3 driving 23 loads read 334.4 ps at SS, on the
# extraction of this stage and of sign-off alike, against 320 ps; repair before routing aims under
# 320 less the slew margin on estimated wires.
swap_for_slew 300 $hold_target

set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build/reports/eco_setup.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
require_constrained
write_db $build/5_3_eco.odb
