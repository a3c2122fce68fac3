source [file dirname [info script]]/load.tcl
read_db $build/3_place.odb

# The placement target holds in the functional mode, where scan_en and
# test_mode are 0.
set ::env(SIGNOFF_MODE) func
set ::plain_constraints 1
read_constraints
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# timing at the slow corner
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

# Violating endpoints are folded by register bank, and the worst path of
# each of the ten worst banks is reported in full.
set banks {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
  set key {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    lappend key [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} [get_full_name $point] {}] {[*]}]
  }
  if {![dict exists $banks $key]} {
    dict set banks $key [list [get_property $path slack] 0 [get_property $path startpoint] [get_property $path endpoint]]
  }
  dict set banks $key [lreplace [dict get $banks $key] 1 1 [expr {[lindex [dict get $banks $key] 1] + 1}]]
}
set summary [open $reports/3_place_violations.rpt w]
puts $summary [format "%9s %6s  %s" "slack ps" "paths" "from -> to"]
dict for {key value} $banks {
  puts $summary [format "%9.1f %6d  %s -> %s" {*}[lrange $value 0 1] {*}$key]
}
close $summary
file delete -force $reports/3_place_worst_paths.rpt
foreach value [lrange [dict values $banks] 0 9] {
  report_checks -path_delay max -from [lindex $value 2] -to [lindex $value 3] \
    -fields {slew cap input_pins fanout} -digits 1 >> $reports/3_place_worst_paths.rpt
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach clock {clk reg_clk jtag_tck} {
  set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "worst setup slack to %s: %.1f ps" $clock [get_property $path slack]]
  }
}

# area and utilization
report_design_area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
array set count {cells 0 taps 0 macros 0}
array set area {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } else {
    set kind cells
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "core %.1f um2, macros %d (%.1f um2), taps %d (%.1f um2), cells %d (%.1f um2)" \
  $core_area $count(macros) $area(macros) $count(taps) $area(taps) $count(cells) $area(cells)]
puts [format "utilization %.1f%% of the core, cells and taps %.1f%% of the area beside the macros" \
  [expr {100 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}] \
  [expr {100 * ($area(cells) + $area(taps)) / ($core_area - $area(macros))}]]

# congestion estimate on the top's signal layers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt

# endpoints without constraints
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
if {[regexp {unconstrained endpoints} $setup_messages]} {
  utl::error FLW 907 "unconstrained endpoints after placement"
}
