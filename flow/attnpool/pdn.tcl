# Top grid: M1/M2 rails, M5/M6 straps in the top's own rows, M7 straps everywhere, M8/M9 mesh under the bumps
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The deck wants 45 nm between V6 cuts, where pdngen's default array leaves 34.
set v6_cut_pitch {0.34 0.08}

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0

# Bumps stand on a 50 um pitch for each rail, from 25 um inside the die's south-west corner, VSS half a pitch
# east of VDD. Each bump column gets three M9 straps under its 16 um pad, so that the pad feeds all three.
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::bump_pitch 50.0
set ::first_bump 25.0
set ::bump_rails {VDD 0.0 VSS 25.0}
set ::strap_offsets {-6.0 0.0 6.0}
set strap_width 1.6
set core_left [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
foreach {net shift} $::bump_rails {
  foreach along $::strap_offsets {
    set offset [expr {$::first_bump + $shift + $along - $core_left}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width -pitch $bump_pitch -offset $offset
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 straps join their M6 supply pins to the mesh.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells attnpool_slice -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

# history memories: their M4 rails join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2} \
  -orient {R0 MY MX R180}
add_pdn_connect -grid memories -layers {M4 M5}
