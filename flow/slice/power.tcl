source [file join [file dirname [info script]] settings.tcl]

read_db $build/2_5_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The core's M5 straps end at the macros' halos, so the rails between the tag SRAM columns are fed
# from one side only. With the pitch alone, the east rails ran 4.85 um past their last VSS strap,
# and the register clock's leaf buffer beside the east tags' clock pins, at the end of such a rail,
# was the slice's peak drop (0.610% of VSS under the virus). One more pair inside each column's
# rows, 0.6 um from the west halo and 1.3 um from the east one, feeds those rail ends; the east
# pair also runs through the channel between the shadow SRAM and the east tags.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 60.0 -offset 19.404 -number_of_straps 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each SRAM has straps of its own, offset by half a pitch so that no strap ends over the macro's
# edge, where its M4 supply pins stop short.
proc strap_offset {pitch} {
  return [expr {($pitch - 0.312) / 2}]
}

# The tag SRAMs and their compare logic are the hot spot under the power virus, and their M5 straps
# take tracks from the tag bus, so their pitch is set on its own from the IR map. Over the macros
# they take no bus track, and at half the core pitch the drop at the upper corners of the east pair
# fell from 0.55%.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells $tag_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch $tag_strap_pitch -offset [strap_offset $tag_strap_pitch]
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

# shadow SRAM and PLRU register file
# At a 5.4 um pitch the 8.36 um wide register file met two strap pairs and was the peak of the
# slice's drop (0.59%), so the memories' straps stand at half that pitch.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $shadow_master $plru_master] -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset [strap_offset $memory_strap_pitch]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_db $build/2_6_power.odb
