module revision_tie #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_cell (
      .HI(high),
      .LO(low)
    );

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
