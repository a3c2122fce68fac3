set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set summary_path $::env(FLAT_SUMMARY)
set summary [open $summary_path w]

proc fail {message} {
  global summary
  puts "FAIL $message"
  puts $summary "error $message"
  close $summary
  exit 1
}

proc read_input {command path args} {
  if {![file readable $path]} { fail "cannot read $path" }
  if {[catch {$command {*}$args $path} message]} { fail "$command $path: $message" }
}

# liberty
set process [dict get {slow SS fast FF} $corner]
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {LVT RVT SLVT} {
  foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    read_input read_liberty $library_folder/asap7sc7p5t_${family}_${threshold}_${process}_nldm_$date$suffix
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} {
  read_input read_liberty $library_folder/$macro.lib
}

# netlists
read_input read_verilog $::env(FLAT_SLICE_NETLIST)
read_input read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design $::env(FLAT_TOP)} message]} { fail "link_design $::env(FLAT_TOP): $message" }
set copies [get_cells -quiet -filter "ref_name == $::env(FLAT_SLICE)" *]
if {![llength $copies]} { fail "$::env(FLAT_TOP) has no instance of $::env(FLAT_SLICE)" }
puts $summary "copies [llength $copies]"

# parasitics
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  read_input read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_input read_spef $::env(FLAT_SLICE_SPEF) -path [get_full_name $copy]
  }
}

# Every loaded net must carry parasitics. Drivers without a load (spare outputs, clock-tree
# dummy loads) are listed as unannotated too, so they are left out here.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[set net [get_nets -quiet $name]] eq ""} {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} { return 0 }
  return [expr {[llength [sta::net_load_pins $net]] > 0}]
}
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set missing {}
  foreach line $annotation {
    if {[regexp {^ (\S+)$} $line -> driver] && [loaded $driver]} { lappend missing $driver }
  }
  if {![llength [lsearch -all -regexp $annotation {^Found \d+ }]]} { fail "no parasitic annotation report" }
  puts $summary "unannotated [llength $missing] [lrange $missing 0 4]"
}

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
foreach sdc $::env(FLAT_SDC) {
  if {![file readable $sdc]} { fail "cannot read $sdc" }
  if {[catch {source $sdc} message]} { fail "source $sdc: $message" }
}

# The top's SDC derates only its own typical-only SRAMs. The slice's SRAMs are typical-only too,
# so they get the 10% that the slice's own SDC gives them.
set slice_typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $slice_typical_only
set_timing_derate -late -cell_delay 1.10 $slice_typical_only

# constrained endpoints
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks -no_output_delay
set problems [string trim [sta::redirect_string_end]]

# An input without an input delay passes only where a maximum delay bounds every path from it, as
# the constraints do for the asynchronous resets and the static straps.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set unclocked [string trim [sta::redirect_string_end]]
foreach line [split $unclocked \n] {
  if {![regexp {^\s*(\S+)$} $line -> name] || [get_ports -quiet $name] eq ""} {
    continue
  }
  set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  set bounded [llength $ends]
  foreach end $ends {
    if {![$end is_path_delay]} {
      set bounded 0
    }
  }
  if {!$bounded} {
    append problems "\ninput without an input delay or a maximum delay on every path: $name"
  }
}
if {$unclocked ne "" && ![regexp -line {^\s*\S+$} $unclocked]} {
  fail "unparsed check_setup -no_input_delay report: [lindex [split $unclocked \n] 0]"
}
set problems [string trim $problems]
if {$problems ne ""} {
  puts $problems
  puts $summary "check_setup [llength [split $problems \n]] [lindex [split $problems \n] 0]"
} else {
  puts $summary "check_setup 0"
}

# slack and paths
foreach {check side} {setup max hold min} {
  puts $summary "${check}_wns_ps [format %.2f [worst_slack -$side]]"
  puts $summary "${check}_tns_ps [format %.2f [total_negative_slack -$side]]"
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $::env(FLAT_PATHS)_$check.rpt
  set report [open $::env(FLAT_PATHS)_$check.rpt]
  set paths [regexp -all -line {^\s*\S+\s+slack \(} [read $report]]
  close $report
  if {!$paths} { fail "no path in the $check report" }
  puts $summary "${check}_paths $paths"
}
puts $summary "done"
close $summary
