source [file join [file dirname [info script]] settings.tcl]

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# The quad's supply pins are only its M9 straps in the database, so its M8 straps are added as
# further pins of the same terminals for the abstract. The database is not written back.
foreach layer_name [split $::env(HANDOFF_POWER_LAYERS)] {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set bterm [$block findBTerm [$net getName]]
    set pin ""
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$pin eq ""} {
          set pin [odb::dbBPin_create $bterm]
          $pin setPlacementStatus FIRM
        }
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Each level owns every layer that it uses, so those layers are blocked whole.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
