set ::top_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/hold_swap.tcl
source [file dirname [info script]]/../common/setup_swap.tcl

# Hold and setup ECO by threshold-voltage swaps, which need no routing. The earlier ECO with
# buffers and an incremental detailed route stopped with DRT-1231 on this block.
read_db $build/5_2_droute.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# RCX rewrites the wires that it extracts, so the extraction runs in a session of its own.
set script $build/5_2_droute_extract.tcl
set out [open $script w]
puts $out "read_db $build/5_2_droute.odb"
puts $out "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $out "write_spef $build/5_2_droute.spef"
close $out
exec openroad -no_init -threads 1 -exit $script >@ stdout 2>@ stderr
read_spef -corner slow $build/5_2_droute.spef
read_spef -corner fast $build/5_2_droute.spef

# Both corners share this session, so the port budgets' reference latencies mix them, and only
# register-to-register hold is judged here. Sign-off times each corner alone.
set hold_target 5.0
set setup_keep 10.0
report_worst_slack -min -digits 1
swap_for_hold $hold_target $setup_keep

# Setup ECO by swaps to the next faster flavour, after the hold swaps, which it may not undo.
set setup_target 5.0
swap_for_setup $setup_target $hold_target

set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_tns -digits 1
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build/reports/eco_hold.rpt
write_db $build/5_3_eco.odb
