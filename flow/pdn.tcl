# supply nets, the macros' vccd1 and vssd1 joined to them
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met4 straps stand midway between reserved tracks, at six reserved pitches for the pair
set strap_width 1.60
set strap_pitch [expr {6 * $reserved_pitch}]
set strap_left [expr {$reserved_origin + $reserved_pitch / 2 - $strap_width / 2}]
set strap_offset [expr {fmod($strap_left - $core_left + 10 * $strap_pitch, $strap_pitch)}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# macros: met5 straps onto their met4 supply stripes
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5} -min_width_layers met4

pdngen
