source [file dirname [info script]]/load.tcl
read_db $build/results/asap7/slc_quad/base/1_synth.odb

# Synthesis maps to LVT and RVT alone. The SLVT cells join here, so that timing repair can swap
# them in on the paths that need them and the share stays far below its limit.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_constraints
source [file dirname [info script]]/geometry.tcl

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# The miss arbiter is fenced at the middle of the south strip, so that no
# strip segment carries more than two slices' miss buses. The core reset
# synchronizer joins it, because its output gates mem_valid and reaches all
# four slices, and the middle is nearest to both.
set block [ord::get_db_block]
set fence_width 30.0
set fence_x [snap [expr {($die_width - $fence_width) / 2}] $x_grid]
set region [odb::dbRegion_create $block south_middle]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_x] [ord::microns_to_dbu $margin] \
  [ord::microns_to_dbu [expr {$fence_x + $fence_width}]] [ord::microns_to_dbu $slice_y]
set group [odb::dbGroup_create $region south_middle]
foreach inst [$block getInsts] {
  if {[string match u_arbiter/* [$inst getName]] || [string match u_core_reset/* [$inst getName]]} {
    $group addInst $inst
  }
}
puts "south middle fence: [llength [$group getInsts]] cells"

# The memory port stage is fenced in the south-east corner, level with the memory pins, so that
# mem_ready ends within a few tens of microns of its pin. Its queue has about as many nets to the
# arbiter as to the pins, and unfenced it would drift west. Other cells may share the corner, since
# the memory pins' own buffers stand there.
set east_x [expr {$slice_x + 3 * $slice_pitch + $slice_width}]
set corner_width 24.0
set region [odb::dbRegion_create $block south_east]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu [snap [expr {$east_x - $corner_width}] $x_grid]] \
  [ord::microns_to_dbu $margin] [ord::microns_to_dbu [expr {$die_width - $margin}]] [ord::microns_to_dbu $slice_y]
set group [odb::dbGroup_create $region south_east]
foreach inst [$block getInsts] {
  if {[string match u_memory_port/* [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  utl::error FLW 913 "no cells of u_memory_port for the south-east fence"
}
puts "south east fence: [llength [$group getInsts]] cells"

puts [format "die %.3f x %.3f um, slices %.3f x %.3f um at x %.3f pitch %.3f y %.3f" \
  $die_width $die_height $slice_width $slice_height $slice_x $slice_pitch $slice_y]
puts [format "west block %.3f um, channels %.3f um, east column %.3f um, south strip %.3f um, north strip %.3f um" \
  [expr {$slice_x - $margin}] $channel $east_column $south_strip $north_strip]
write_db $build/2_1_floorplan.odb
