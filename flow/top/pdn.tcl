source [file dirname [info script]]/load.tcl
read_db $build/2_4_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# rails and the top's own M5 and M6 straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the slices and the strips, in VDD/VSS pairs astride each slice's centre line. The IR
# analysis draws a slice's current at the middle of each of its M6 pin rows, so a pair there
# shortens the path along those rows. The slices stand 26 pitches apart, so one offset serves all
# four.
set slice [lindex [macros_of slc_slice] 0]
set slice_centre [ord::dbu_to_microns [expr {([[$slice getBBox] xMin] + [[$slice getBBox] xMax]) / 2}]]
set m7_width 0.544
set m7_spacing 0.156
set m7_pitch 4.32
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {fmod($slice_centre - ($m7_width + $m7_spacing) / 2 - $core_x, $m7_pitch)}] -starts_with POWER

# M8 at its own pitch, since the phase of the bump rows differs between copies of the quad. M8
# carries each bump's current across to the next column of its rail, so it is drawn at the
# densest pitch that keeps the 1.0 um spacing the deck wants between wide M8 shapes.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# M9 pairs, VDD west and VSS east, under each bump column. The pairs stand 2.5 um west of the
# column centres, because the last column is 1.3 um from the east edge and its VSS strap would
# otherwise leave the core. Both straps stay inside every bump's 16 um footprint.
set bump_pitch 50.0
set first_bump 25.0
set m9_width 1.6
set m9_spacing 1.6
set pair_shift 2.5
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
  -offset [expr {$first_bump - $pair_shift - ($m9_width + $m9_spacing) / 2 - $core_x}] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps down to their M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells slc_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# counter SRAMs: the top's M5 straps down to their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every supply pin must reach the M9 straps
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}
write_db $build/2_5_pdn.odb
