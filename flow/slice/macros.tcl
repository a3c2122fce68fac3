source [file join [file dirname [info script]] settings.tcl]

read_db $build/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set tags [instances_of $block $tag_master]
set shadow [instances_of $block $shadow_master]
set plru [instances_of $block $plru_master]
if {[llength $tags] != 4 || [llength $shadow] != 1 || [llength $plru] != 1} {
  error "expected four $tag_master, one $shadow_master and one $plru_master: found $tags, $shadow, $plru"
}
lassign [size_of $tag_master] tag_width tag_height
lassign [size_of $shadow_master] shadow_width shadow_height

# Tag SRAMs 0 and 1 (ways 0 to 7) stand on the west edge, mirrored so that their pins face the
# central column; 2 and 3 (ways 8 to 15) on the east edge. Both stacks are flush with the north
# edge, which leaves a strip under them for the south port logic.
set west $core_left
set east [expr {$core_right - $tag_width}]
set upper [expr {$core_top - $tag_height}]
# M4 track pitch for macros away from the core edge
set track 0.048
# The lower SRAMs stand at least one M4 track below the upper ones: abutted, the router left two
# M4 spacing markers between the pins of the two stacks.
set lower [expr {$upper - ceil(($tag_height + $track) / $track) * $track}]
place_macro -macro_name [lindex $tags 0] -location [list $west $upper] -orientation MY
place_macro -macro_name [lindex $tags 1] -location [list $west $lower] -orientation MY
place_macro -macro_name [lindex $tags 2] -location [list $east $upper] -orientation R0
place_macro -macro_name [lindex $tags 3] -location [list $east $lower] -orientation R0

# The shadow SRAM and the PLRU register file share one pin edge facing west, into the south part
# of the central column, with rows kept under them for the port logic.
set shadow_x [expr {$east - $shadow_channel - $shadow_width}]
set shadow_y [expr {$core_bottom + ceil($edge_keepout / $track) * $track}]
set plru_y [expr {$shadow_y + ceil(($shadow_height + $macro_gap) / $track) * $track}]
place_macro -macro_name $shadow -location [list $shadow_x $shadow_y] -orientation R0
place_macro -macro_name $plru -location [list $shadow_x $plru_y] -orientation R0

foreach name [concat $tags $shadow $plru] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-3s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# The narrow channel behind the shadow SRAM is kept for the tag compare logic of the lower east
# SRAM. Cells can go there, but the placer does not fill it first.
set channel [odb::dbBlockage_create $block \
  [expr {round(($shadow_x + $shadow_width) * $dbu)}] [expr {round($shadow_y * $dbu)}] \
  [expr {round($east * $dbu)}] [expr {round(($shadow_y + $shadow_height) * $dbu)}]]
$channel setSoft

write_db $build/2_3_macros.odb
