module kidwelly_sde (core_clk,
    disp_valid,
    ring_clk,
    vid_valid,
    scan_out);
 input core_clk;
 output disp_valid;
 input ring_clk;
 input vid_valid;
 output [1:0] scan_out;
endmodule
