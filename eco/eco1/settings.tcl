# spare groups
set spare_reach_um 150
# coverage radius of a group's centre, leaving room for the spread of a group and the bin size of the plan
set spare_plan_radius_um 130
set spare_plan_bin_um 10

# one cell of each kind in a group, at the commonest drive of its function in the release 1.1 netlist
set spare_kinds {
    flop_reset sky130_fd_sc_hd__sdfrtp_1
    flop sky130_fd_sc_hd__sdfxtp_1
    clock_gate sky130_fd_sc_hd__sdlclkp_4
    mux2 sky130_fd_sc_hd__mux2_1
    xor2 sky130_fd_sc_hd__xor2_1
    and2 sky130_fd_sc_hd__and2_0
    or2 sky130_fd_sc_hd__or2_0
    aoi21 sky130_fd_sc_hd__a21oi_1
    oai21 sky130_fd_sc_hd__o21ai_0
    buf sky130_fd_sc_hd__buf_2
    inv sky130_fd_sc_hd__inv_1
    nand2 sky130_fd_sc_hd__nand2_1
    nor2 sky130_fd_sc_hd__nor2_1
    tie sky130_fd_sc_hd__conb_1
}

# revision read logic in the register ring
set revision_value 0x12
set revision_cells {
    u_register_ring.u_revision_tie.g_bit[0].u_cell sky130_fd_sc_hd__conb_1
    u_register_ring.u_revision_tie.g_bit[1].u_cell sky130_fd_sc_hd__conb_1
    u_register_ring.u_revision_tie.g_bit[2].u_cell sky130_fd_sc_hd__conb_1
    u_register_ring.u_revision_tie.g_bit[3].u_cell sky130_fd_sc_hd__conb_1
    u_register_ring.u_revision_tie.g_bit[4].u_cell sky130_fd_sc_hd__conb_1
    u_register_ring.u_revision_tie.g_bit[5].u_cell sky130_fd_sc_hd__conb_1
    u_register_ring.u_revision_tie.g_bit[6].u_cell sky130_fd_sc_hd__conb_1
    u_register_ring.u_revision_tie.g_bit[7].u_cell sky130_fd_sc_hd__conb_1
    u_register_ring.eco1_request_valid sky130_fd_sc_hd__and4_1
    u_register_ring.eco1_request_node sky130_fd_sc_hd__and4_1
    u_register_ring.eco1_request_clear sky130_fd_sc_hd__and4bb_1
    u_register_ring.eco1_request_low sky130_fd_sc_hd__nor4_1
    u_register_ring.eco1_address_high sky130_fd_sc_hd__nor4_1
    u_register_ring.eco1_address_low sky130_fd_sc_hd__nor3_1
    u_register_ring.eco1_request_all sky130_fd_sc_hd__and4_1
    u_register_ring.eco1_revision_select sky130_fd_sc_hd__and3_1
    u_register_ring.eco1_revision_read[0] sky130_fd_sc_hd__a21o_1
    u_register_ring.eco1_revision_read[1] sky130_fd_sc_hd__a21o_1
    u_register_ring.eco1_revision_read[2] sky130_fd_sc_hd__a21o_1
    u_register_ring.eco1_revision_read[3] sky130_fd_sc_hd__a21o_1
    u_register_ring.eco1_revision_read[4] sky130_fd_sc_hd__a21o_1
    u_register_ring.eco1_revision_read[5] sky130_fd_sc_hd__a21o_1
    u_register_ring.eco1_revision_read[6] sky130_fd_sc_hd__a21o_1
    u_register_ring.eco1_revision_read[7] sky130_fd_sc_hd__a21o_1
}
