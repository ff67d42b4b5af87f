# spares for STATUS bit 6, by role and kind
set unknown_address_spares {
    register flop_reset
    decode_upper nor2
    decode_pair nand2
    request aoi21
    clear nand2
    hold and2
    next or2
    select and2
    answer mux2
}

# revision of release 1.3
set revision_value 0x13
set revision_bits_changed {0}

# random request patterns that the plan simulates to find the decode nets of release 1.2 by their function
set plan_patterns 2048
set plan_seed 13
