# pin order: each list runs from the first pin outward
set pin_pitch 5.52

# each pin's shape lies wholly inside the die, its centre half a length in from the edge; on the notch edges it
# also keeps the layer's spacing to wide metal, because the router counts the notch as a wide obstruction
set met2_pin {0.14 0.49}
set met3_pin {0.80 0.30}
set met2_inset [expr {[lindex $met2_pin 1] / 2}]
set met3_inset [expr {[lindex $met3_pin 0] / 2}]
set met2_notch_inset [expr {$met2_inset + 0.28}]
set met3_notch_inset [expr {$met3_inset + 0.40}]

# video input and core clock at the notch's inner corner
set corner_x [expr {$notch_left + $margin_x}]
set corner_y [expr {$strip_top + $margin_y}]
set notch_bottom_pins [concat core_clk core_rst_n [lmap bit {0 1 2 3 4 5 6 7} { string cat vid_right\[$bit\] }]]
set notch_side_pins [concat vid_valid vid_line_start vid_frame_start [lmap bit {0 1 2 3 4 5 6 7} { string cat vid_left\[$bit\] }]]
set x [expr {$corner_x + 4 * $pin_pitch}]
foreach pin $notch_bottom_pins {
    place_pin -pin_name $pin -layer met2 -pin_size $met2_pin -location [list $x [expr {$corner_y - $met2_notch_inset}]]
    set x [expr {$x + $pin_pitch}]
}
set y [expr {$corner_y + 4 * $pin_pitch}]
foreach pin $notch_side_pins {
    place_pin -pin_name $pin -layer met3 -pin_size $met3_pin -location [list [expr {$corner_x - $met3_notch_inset}] $y]
    set y [expr {$y + $pin_pitch}]
}

# disparity output on the bottom edge, centred on the traceback
set disparity_pins [concat disp_valid disp_line_start disp_frame_start disp_occluded \
    [lmap bit {6 5 4 3 2 1 0} { string cat disp_value\[$bit\] }] \
    [lmap bit {9 8 7 6 5 4 3 2 1 0} { string cat disp_column\[$bit\] }] \
    [lmap bit {10 9 8 7 6 5 4 3 2 1 0} { string cat disp_row\[$bit\] }]]
set x [expr {($core_left + $core_right) / 2 - ([llength $disparity_pins] - 1) * $pin_pitch / 2}]
foreach pin $disparity_pins {
    place_pin -pin_name $pin -layer met2 -pin_size $met2_pin -location [list $x $met2_inset]
    set x [expr {$x + $pin_pitch}]
}

# register ring on the left edge beside the ring logic, above the line buffers
set ring_pins [concat ring_clk ring_rst_n ring_in_valid ring_in_start [lmap bit {0 1 2 3 4 5 6 7} { string cat ring_in_data\[$bit\] }] \
    ring_out_valid ring_out_start [lmap bit {0 1 2 3 4 5 6 7} { string cat ring_out_data\[$bit\] }]]
set y [expr {$buffer_y + $turned_height + $census_channel}]
foreach pin $ring_pins {
    place_pin -pin_name $pin -layer met3 -pin_size $met3_pin -location [list $met3_inset $y]
    set y [expr {$y + $pin_pitch}]
}

# test ports on the left edge of the bottom strip beside bank A, each chain's input beside its output
set test_pins {test_mode scan_en}
foreach chain {0 1 2 3 4 5 6 7 8} { lappend test_pins scan_in\[$chain\] scan_out\[$chain\] }
set y [expr {$pointer_y + $turned_height / 2}]
foreach pin $test_pins {
    place_pin -pin_name $pin -layer met3 -pin_size $met3_pin -location [list $met3_inset $y]
    set y [expr {$y + $pin_pitch}]
}
