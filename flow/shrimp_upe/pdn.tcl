add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails of the top's own rows, M7 straps over the partitions, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M7 pitch and offset are also in scripts/floorplan.py, which sets the reorder RAM under a pair
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
# a full-width stack under the 0.544 um strap leaves an M3 pad across seven
# signal tracks, and the detailed router could not clear the spacing errors
# at those pads; two columns of cuts keep the pads narrow
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2
# via arrays above M6 at the deck's cut spacing (V6 and V7 46 nm, V8 57 nm)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 block pins meet the M7 straps
define_pdn_grid -name carriers -voltage_domains CORE -macro -cells upe_carrier \
  -orient {R0 MX} -grid_over_boundary
add_pdn_connect -grid carriers -layers {M6 M7} -cut_pitch {0.078 0.078}

# reorder buffer RAM: M5 straps over its M4 supply pins and M6 straps across
# them, up to the M7 pair that the floorplan places over the RAM
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
