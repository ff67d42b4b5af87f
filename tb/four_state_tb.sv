`timescale 1ns/1ps

module four_state_tb;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic vid_valid = 0;
  logic vid_frame_start = 0;
  logic vid_line_start = 0;
  logic [7:0] vid_left = 0;
  logic [7:0] vid_right = 0;
  logic disp_valid;
  logic disp_frame_start;
  logic disp_line_start;
  logic [6:0] disp_value;
  logic disp_occluded;
  logic [9:0] disp_column;
  logic [10:0] disp_row;
  logic ring_clk = 0;
  logic ring_rst_n = 1;
  logic ring_in_valid = 0;
  logic ring_in_start = 0;
  logic [7:0] ring_in_data = 0;
  logic ring_out_valid;
  logic ring_out_start;
  logic [7:0] ring_out_data;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;

`ifdef KIDWELLY_SDE48
  kidwelly_sde48 dut (
`else
  kidwelly_sde dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .vid_valid(vid_valid),
    .vid_frame_start(vid_frame_start),
    .vid_line_start(vid_line_start),
    .vid_left(vid_left),
    .vid_right(vid_right),
    .disp_valid(disp_valid),
    .disp_frame_start(disp_frame_start),
    .disp_line_start(disp_line_start),
    .disp_value(disp_value),
    .disp_occluded(disp_occluded),
    .disp_column(disp_column),
    .disp_row(disp_row),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real core_period_ns = 12.345;
  bit checking;
  int unknown_cycles;
  int disparities;
  int ring_bytes;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // control outputs, from the first edge under reset on
  always @(negedge core_clk)
    if (checking) begin
      if ($isunknown({disp_valid, disp_frame_start, disp_line_start})) begin
        unknown_cycles++;
        $error("unknown core control output: valid %b frame_start %b line_start %b",
               disp_valid, disp_frame_start, disp_line_start);
      end
      if (disp_valid === 1'b1)
        disparities++;
    end

  always @(negedge ring_clk)
    if (checking) begin
      if ($isunknown({ring_out_valid, ring_out_start})) begin
        unknown_cycles++;
        $error("unknown ring control output: valid %b start %b", ring_out_valid, ring_out_start);
      end
      if (ring_out_valid === 1'b1)
        ring_bytes++;
    end

  task automatic ring_byte(bit valid, bit start, logic [7:0] data);
    @(posedge ring_clk);
    #10.0;
    ring_in_valid = valid;
    ring_in_start = start;
    ring_in_data = data;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    ring_byte(1, 1, 8'h95);
    ring_byte(1, 0, address);
    ring_byte(1, 0, data[15:8]);
    ring_byte(1, 0, data[7:0]);
    ring_byte(0, 0, 8'h00);
  endtask

  task automatic video_pair(bit frame_start, bit line_start, logic [7:0] left, logic [7:0] right);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    vid_valid = 1;
    vid_frame_start = frame_start;
    vid_line_start = line_start;
    vid_left = left;
    vid_right = right;
  endtask

  task automatic video_idle(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #(core_period_ns / 4.0);
      vid_valid = 0;
      vid_frame_start = 0;
      vid_line_start = 0;
    end
  endtask

  initial begin
    #0.5;
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (2)
      @(posedge core_clk);
    checking = 1;
    video_idle(4);
    ring_rst_n = 1;
    core_rst_n = 1;
    video_idle(40);

    // a short frame through the whole path
    ring_write(8'h03, 16'd8);
    ring_write(8'h00, 16'd5);
    repeat (40)
      @(posedge ring_clk);
    for (int line = 0; line < 3; line++) begin
      for (int column = 0; column < 8; column++)
        video_pair(line == 0 && column == 0, column == 0, 8'(37 * column + 11 * line), 8'(29 * column + 5 * line + 3));
      video_idle(60);
    end
    video_idle(100);

    if (disparities != 24 || ring_bytes != 8) begin
      unknown_cycles++;
      $error("expected 24 disparities and 8 ring bytes, saw %0d and %0d", disparities, ring_bytes);
    end
    if (unknown_cycles == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
