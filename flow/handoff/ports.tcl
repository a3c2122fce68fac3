set project [file normalize [file join [file dirname [info script]] .. ..]]
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set folder $::env(HANDOFF_DIR)
set view $::env(PORTS_VIEW)
set work $::env(PORTS_WORK)

proc read_input {command path args} {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
  if {[catch {$command {*}$args $path} message]} {
    puts "FAIL $command $path: $message"
    exit 1
  }
}

# slow corner
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_input read_liberty [lindex [lsort [glob $library_folder/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*]] 0]
  }
}
read_input read_liberty $library_folder/fakeram7_256x32.lib

if {$view eq "model"} {
  # The model stands alone in a wrapper whose ports take the quad's names.
  read_input read_liberty $folder/slc_quad/slc_quad_slow.lib
  set netlist [open $folder/slc_quad/slc_quad.v]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0 && ![string match "*;*" $line]} {}
  while {[gets $netlist line] >= 0 && [regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\S+);} $line -> direction range name]} {
    lappend declarations $line
    lappend names $name
  }
  close $netlist
  set wrapper [open $work/slc_quad_model.v w]
  puts $wrapper "module slc_quad_model ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  slc_quad u_quad ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_input read_verilog $work/slc_quad_model.v
  set top slc_quad_model
} else {
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_input read_liberty $library_folder/$macro.lib
  }
  read_input read_verilog $folder/slc_slice/slc_slice.v
  read_input read_verilog $folder/slc_quad/slc_quad.v
  set top slc_quad
}
if {[catch {link_design $top} message]} {
  puts "FAIL link_design $top: $message"
  exit 1
}
if {$view eq "flat"} {
  read_input read_spef $folder/slc_quad/slc_quad.spef
  foreach copy [get_cells -filter "ref_name == slc_slice" *] {
    read_input read_spef $folder/slc_slice/slc_slice.spef -path [get_full_name $copy]
  }
}

# sign-off constraints of the functional mode
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach file {slc_quad.sdc slc_quad_func.sdc} {
  read_input source $project/constraints/$file
}
if {$view eq "flat"} {
  # the slice's typical-only SRAMs carry the 10% that the slice's own constraints give them
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
}

# worst slack of each port group and direction, in ps
set summary [open $work/$view.txt w]
foreach {group pattern} {requests req* commands cmd* memory mem_* throttles throttle_level* AXI s_axi_*} {
  foreach {direction option} {input -from output -to} {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $ports]} {
      continue
    }
    set line "$group $direction"
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        puts "FAIL no timed $side path at the $group ${direction}s"
        exit 1
      }
      append line [format " %.1f" $worst]
    }
    puts $summary $line
  }
}
if {$view eq "flat"} {
  puts $summary "latency clk [format %.1f [mean_clock_arrival clk]] reg_clk [format %.1f [mean_clock_arrival reg_clk]]"
}
close $summary
