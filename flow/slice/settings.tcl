set project [file normalize [file join [file dirname [info script]] .. ..]]
set build [file normalize [expr {[info exists ::env(SLICE_BUILD)] ? $::env(SLICE_BUILD) : "$project/build/slice"}]]
set platform $::env(FLOW_HOME)/platforms/asap7

# synthesis results
set synthesized $build/results/asap7/slice/base/1_synth.odb
set sdc_file $project/constraints/slc_slice.sdc

# slow corner libraries
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
set liberty_files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]]
foreach master $sram_masters {
  lappend liberty_files $platform/lib/NLDM/$master.lib
}

# typical and fast corner libraries; the SRAMs have one typical view, derated in the constraints
set typical_liberty_files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib*]]
foreach master $sram_masters {
  lappend typical_liberty_files $platform/lib/NLDM/$master.lib
}
# The kit ships a second fast SIMPLE_RVT library (250407) beside the one that its other fast
# libraries and sign-off use, so the dates are named.
set fast_liberty_files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_FF_nldm_2{11120,20122,20123}.lib*]]
foreach master $sram_masters {
  lappend fast_liberty_files $platform/lib/NLDM/$master.lib
}

# scan
set scan_enable_port scan_en
set scan_skip_pattern *sync_stage1*
set scan_chains 8

# floorplan
set site asap7sc7p5t
set utilization 0.56
set aspect_ratio 2.0
set core_margin 2.16

# macros
set tag_master fakeram_256x128
set shadow_master fakeram7_64x256
set plru_master fakeregfile_128x64
set edge_keepout 14.0
set shadow_channel 8.0
set macro_gap 4.0
set macro_halo 2.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power
set tag_strap_pitch 2.7
set memory_strap_pitch 2.7

# routing
set min_routing_layer M2
set max_routing_layer M6

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set place_density 0.60

# electrical repair
# Routed slew at the far loads of long nets came out up to 60 ps above the estimate, and the limit
# is 320 ps at every corner, so repair aims under 250 ps.
set slew_margin 22
set max_fanout 24

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Leaf clusters are kept small enough that routed clock slew stays near 50 ps at TT, against the
# 60 ps limit; the stock clusters of 20 sinks over 50 um reached 61.7 ps on one pin.
set clock_cluster_size 16
set clock_cluster_diameter 35
set sram_clock_pins {clk wclk rclk}
# Routed slack came out 27 ps short of the placement estimate on setup and 2 ps on hold, and flat
# timing reads hold inside a partition some 5 ps worse than the partition alone. A hold margin of
# 22 ps took 5,737 buffers, mostly on scan paths, and reached the repair's buffer limit.
set hold_margin 18
set setup_margin 30

# routing
set route_threads 8
