add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pitches are fitted to the core, each the largest up to its setting that puts the last pair of straps at the
# far edge: with fixed pitches the north strip of the core lay 18 um from the nearest M8 strap
proc mesh_fit {span pitch} {
  set pair [expr {3 * $::mesh_width}]
  set reach [expr {$span - 2 * $::mesh_offset - $pair}]
  set gaps [expr {int(ceil($reach / $pitch - 1e-6))}]
  return [expr {floor($reach / $gaps / $::mesh_grid + 1e-6) * $::mesh_grid}]
}
set core_box [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_width [expr {[$core_box dx] / double($dbu)}]
set core_height [expr {[$core_box dy] / double($dbu)}]
set m7_pitch [mesh_fit $core_width $bridge_pitch]
set m8_pitch [mesh_fit $core_height $bridge_pitch]
set m9_pitch [mesh_fit $core_width $mesh_pitch]
puts [format "power: M7 pitch %.2f um, M8 %.2f um, M9 %.2f um" $m7_pitch $m8_pitch $m9_pitch]

# core grid: rails, M5 and M6 straps at the platform pitch, M7 and M8 at half the pitch of the M9 straps, which
# are the block's supply pins. Each phase-0 table draws about 2.5 mW on a 14.6 x 6 um footprint: with the whole
# mesh at the M9 pitch the stack dropped 3.4% of the supply, and with M7 and M8 at half of it still 2.2%, 1.7%
# of that between the M6 straps and the tables' M4 stripes, so the M5 straps are wider than the platform's.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $m7_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_width -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_width -pitch $m9_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays here break the V6 and V8 spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply stripes meet the M5 straps that cross them
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
