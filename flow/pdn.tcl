# supply nets, the macros' vccd1 and vssd1 joined to them
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met4 straps at six reserved pitches for the pair; the offset places a strap's centre, so each strap is centred
# 1.5 um right of a reserved track (half a pitch less half a strap) and stays clear of it and of the next one
set strap_width 1.60
set strap_pitch [expr {6 * $reserved_pitch}]
set strap_centre [expr {$reserved_origin + $reserved_pitch / 2 - $strap_width / 2}]
set strap_offset [expr {fmod($strap_centre - $core_left + 10 * $strap_pitch, $strap_pitch)}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5 -starts_with GROUND
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $supply_strap_width -pitch $supply_strap_pitch -offset $supply_strap_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

pdngen

# the turned macros' met4 stripes run parallel to the core's met5 straps, so each gets a met5 strap of its own
lassign [macro_straps $block $macro_strap_reach] straps cuts
puts "macro straps: $straps on met5 with $cuts via4 cuts"
