set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(HANDOFF_DIR)
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

# Liberty
foreach design {slc_quad slc_slice} {
  foreach corner {slow typical fast} {
    set file $folder/$design/${design}_$corner.lib
    if {[catch {read_liberty $file} message]} {
      fail "read_liberty $file: $message"
    } elseif {[get_lib_cells -quiet ${design}_$corner/$design] eq ""} {
      fail "$file holds no cell $design"
    } else {
      puts "read $file"
    }
  }
}

# abstracts over the technology LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {design supply_layers} {slc_quad {M8 M9} slc_slice {M6}} {
  set file $folder/$design/$design.lef
  if {[catch {read_lef $file} message]} {
    fail "read_lef $file: $message"
    continue
  }
  set master ""
  foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findMaster $design]] ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "$file holds no macro $design"
    continue
  }

  # signal pins on the edges, supply pins on the top layers
  set width [$master getWidth]
  set height [$master getHeight]
  set inside {}
  set supplies {}
  foreach terminal [$master getMTerms] {
    foreach pin [$terminal getMPins] {
      foreach box [$pin getGeometry] {
        if {[$terminal getSigType] in {POWER GROUND}} {
          dict lappend supplies [$terminal getName] [[$box getTechLayer] getName]
        } elseif {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
          lappend inside [$terminal getName]
        }
      }
    }
  }
  if {[llength $inside]} {
    fail "$file: [llength $inside] pins off the edges, first [lindex $inside 0]"
  }
  foreach supply {VDD VSS} {
    foreach layer $supply_layers {
      if {![dict exists $supplies $supply] || $layer ni [dict get $supplies $supply]} {
        fail "$file: no $supply pin on $layer"
      }
    }
  }
  set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  if {![llength $obstructions]} {
    fail "$file: no obstructions"
  }
  puts "read $file: [llength [$master getMTerms]] pins, supply layers [lsort -unique [concat {*}[dict values $supplies]]], obstructions on [join $obstructions {, }]"
}
exit $failed
