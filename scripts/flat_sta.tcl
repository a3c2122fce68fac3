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
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_input read_liberty $library_folder/asap7sc7p5t_${family}_${threshold}_${process}_nldm_$date.lib.gz
  }
  # clock gates without the shift-mode condition, written by flat_sta.py
  read_input read_liberty $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${threshold}_${process}_nldm_220123.lib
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
# Each budget's reference register is the one that the quad's sign-off run picked for this mode and
# corner (flat_sta.py writes the constraints' copies with flat_reference in place of at_mean_arrival).
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [string map {\\ {}} [get_full_name $pin]] $pin
}
set references [dict create]
foreach {clock name} $::env(FLAT_REFERENCES) {
  set plain [string map {\\ {}} $name]
  if {![dict exists $register_clock_pins $plain]} { fail "reference register $name of $clock is not a register clock pin here" }
  dict set references $clock [dict get $register_clock_pins $plain]
  puts $summary "reference $clock $plain"
}
# As at_mean_arrival does once the tree is built, the clocks are propagated before any budget is set.
proc flat_reference {clock} {
  global references
  if {![dict exists $references $clock]} { fail "no reference register for $clock" }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  return [list -clock $clock -reference_pin [dict get $references $clock]]
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
foreach sdc $::env(FLAT_SDC) {
  if {![file readable $sdc]} { fail "cannot read $sdc" }
  if {[catch {source $sdc} message]} { fail "source $sdc: $message" }
}

if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { fail "clock [get_name $clock] is not propagated after the constraints" }
  }
}

# The top's SDC derates only its own typical-only SRAMs. The slice's SRAMs are typical-only too,
# so they get the 10% that the slice's own SDC gives them.
set slice_typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $slice_typical_only
set_timing_derate -late -cell_delay 1.10 $slice_typical_only

# constrained endpoints
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set problems [string trim [sta::redirect_string_end]]

# check_setup lists every endpoint without a clocked arrival, also where a false path or a maximum delay
# settles it. Such an endpoint is accepted in a class below only where every startpoint is one of its ports.
set accepted_classes {}
# The functional SDC cuts scan_in because scan_en is held low, so a chain's first register has no timed path into
# SI. No port of the class may have a timed path in the mode.
lappend accepted_classes scan_chain_head */SI {scan_in[*]} cut
# In the functional mode the asynchronous resets have only a maximum delay into their synchronizers' first
# stages. The endpoint's worst path must end on that maximum delay.
lappend accepted_classes reset_synchronizer */u_sync/sync_stage1*/D {rst_n reg_rst_n jtag_trst_n} bounded
# The quad_id strap has only a maximum delay into the slices' quad number registers, in both modes.
lappend accepted_classes quad_strap */D {quad_id[*]} bounded

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [split [string trim [sta::redirect_string_end]] \n]
set endpoints [lrange $unconstrained 1 end]
if {[llength $unconstrained]
    && (![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [lindex $unconstrained 0] -> listed]
        || $listed != [llength $endpoints] || [llength [lsearch -all -not -regexp $endpoints {^\s+\S+$}]])} {
  fail "unparsed check_setup -unconstrained_endpoints report: [lindex $unconstrained 0]"
}
set accepted_counts {}
set cut_ports {}
set remaining {}
foreach line $endpoints {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { fail "cannot find unconstrained endpoint $name" }
  set starts {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    lappend starts [get_full_name $start]
  }
  set match ""
  foreach {label pattern ports rule} $accepted_classes {
    if {![string match $pattern $name] || ![llength $starts]} { continue }
    set names {}
    foreach port [get_ports -quiet $ports] {
      lappend names [get_full_name $port]
    }
    set inside 1
    foreach start $starts {
      if {$start ni $names} { set inside 0 }
    }
    if {$inside && $rule eq "cut"} {
      foreach start $starts {
        if {![dict exists $cut_ports $start]} {
          dict set cut_ports $start [expr {![llength [find_timing_paths -from [get_ports $start] -path_delay min_max]]}]
        }
        if {![dict get $cut_ports $start]} { set inside 0 }
      }
    }
    if {$inside && $rule eq "bounded"} {
      set worst [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $worst] || ![[lindex $worst 0] is_path_delay]} { set inside 0 }
    }
    if {$inside} {
      set match $label
      break
    }
  }
  if {$match eq ""} {
    lappend remaining $line
  } else {
    dict incr accepted_counts $match
    puts "accepted $match $name"
  }
}
set accepted {}
foreach {label pattern ports rule} $accepted_classes {
  lappend accepted "$label=[expr {[dict exists $accepted_counts $label] ? [dict get $accepted_counts $label] : 0}]"
}
puts $summary "accepted [join $accepted]"
if {[llength $remaining]} {
  append problems "\nWarning: There are [llength $remaining] unconstrained endpoints outside the accepted classes.\n"
  append problems [join $remaining \n]
}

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
