# Arborvitae-KF top grid

# Rails, straps up to M9, and the M9 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
# M8 and M9 carry no signals, so they take a pitch that keeps the drop into the engines down
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 vias apart, because the default arrays break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engines, fed from M7 onto their M6 supply pins
# Each engine draws about 90 mW through these straps, at twice the density of the core's.
define_pdn_grid -macro -cells {kf_engine} -name engines -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.16
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}

# SRAMs, whose supply pins run on M4
define_pdn_grid -macro -cells {fakeram7_.*} -name srams -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
