module sram_512x32 (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clock),
    .csb0(!write_enable),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(write_address),
    .din0(write_data),
    .dout0(),
    .clk1(clock),
    .csb1(!read_enable),
    .addr1(read_address),
    .dout1(read_data)
  );

  // the macro gives no defined data when both ports meet on one word
  read_write_collision : assert property (
    @(posedge clock) !(write_enable && read_enable && write_address == read_address)
  );

endmodule
