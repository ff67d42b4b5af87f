module scan_case (core_clk, core_rst_n, ring_clk, ring_rst_n, scan_en, test_mode, data_in, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire q0_0;
 wire q0_1;
 wire q0_2;
 wire gated_clk;
 wire q1_0;
 wire q1_0_buffered;
 wire q1_1;
 wire q2_0;
 wire q2_1;
 wire q2_2;
 wire spare_000_low;

 sky130_fd_sc_hd__sdfxtp_1 f0_0 (.CLK(core_clk), .D(data_in), .Q(q0_0), .SCD(scan_in[0]), .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 f0_1 (.CLK(core_clk), .D(data_in), .Q(q0_1), .RESET_B(core_rst_n), .SCD(q0_0), .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 f0_2 (.CLK(core_clk), .D(q0_1), .Q(q0_2), .SCD(q0_1), .SCE(scan_en));
 sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(core_clk), .GATE(1'b0), .GCLK(gated_clk), .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 f1_0 (.CLK(gated_clk), .D(data_in), .Q(q1_0), .SCD(scan_in[1]), .SCE(scan_en));
 sky130_fd_sc_hd__buf_1 hold_buffer (.A(q1_0), .X(q1_0_buffered));
 sky130_fd_sc_hd__sdfxtp_1 f1_1 (.CLK(gated_clk), .D(q1_0), .Q(q1_1), .SCD(q1_0_buffered), .SCE(scan_en));
 sky130_fd_sc_hd__sdfxtp_1 f2_0 (.CLK(ring_clk), .D(data_in), .Q(q2_0), .SCD(scan_in[2]), .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 f2_1 (.CLK(ring_clk), .D(q2_0), .Q(q2_1), .RESET_B(ring_rst_n), .SCD(q2_0), .SCE(scan_en));
 sky130_fd_sc_hd__sdfrtp_1 spare_000_flop_reset (.CLK(ring_clk), .D(q2_1), .Q(q2_2), .RESET_B(ring_rst_n), .SCD(q2_1), .SCE(scan_en));
 sky130_fd_sc_hd__conb_1 spare_000_tie (.HI(), .LO(spare_000_low));
 sky130_fd_sc_hd__sdfxtp_1 spare_000_flop (.CLK(spare_000_low), .D(spare_000_low), .Q(), .SCD(spare_000_low), .SCE(spare_000_low));
 assign scan_out[0] = q0_2;
 assign scan_out[1] = q1_1;
 assign scan_out[2] = q2_2;
endmodule
