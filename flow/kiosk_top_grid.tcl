add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the strips, spines and channels, m7 straps over everything, and the m8 and m9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M7 M8 M9} {
  lassign [set PDN_STRAP_$layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
# the default cut arrays of the stack put its m6 to m7 cuts 34 nm apart, and the deck wants 45
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# the default cut arrays break the via spacing rules between m8 and m9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their m6 straps meet the m7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells kiosk_tile -halo {1.08 1.08 1.08 1.08}
# the default cut arrays break the via spacing rules between m6 and m7
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
