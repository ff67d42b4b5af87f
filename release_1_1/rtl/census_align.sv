module census_align
  import kidwelly_sde_pkg::*;
#(
  parameter int LEVELS = DISPARITY_LEVELS
) (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic scan_en,
  input  logic column_valid,
  input  logic column_first,
  input  logic column_last,
  input  logic column_parity,
  input  logic [7:0] census_left,
  input  logic [7:0] census_right,
  input  logic [5:0] penalty_left,
  input  logic [5:0] penalty_right,
  output logic step,
  output logic [7:0] right_census,
  output logic right_real,
  output logic right_parity,
  output logic [7:0] left_census,
  output logic left_real,
  output logic left_first,
  output logic left_last,
  output logic left_parity,
  output logic [5:0] left_penalty_left,
  output logic [5:0] left_penalty_right
);

  // the last of the LEVELS/2 delay steps is a copy per lane group in the row, so that the broadcast
  // along the row starts from a register of its own group
  localparam int DELAY = LEVELS / 2 - 1;
  localparam int PADS = LEVELS / 2;
  localparam int PAD_BITS = $clog2(PADS + 1);

  // pad steps after a complete line
  logic [PAD_BITS-1:0] pads_left;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pads_left <= '0;
    end else if (column_valid && column_last) begin
      pads_left <= PAD_BITS'(PADS);
    end else if (pads_left != '0) begin
      pads_left <= pads_left - 1'b1;
    end
  end

  // transport to the level-0 end
  logic [7:0] moving_census;
  logic moving_first;
  logic moving_last;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      step <= 1'b0;
      right_real <= 1'b0;
    end else begin
      step <= column_valid | (pads_left != '0);
      right_real <= column_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    right_census <= census_right;
    right_parity <= column_parity;
    moving_census <= census_left;
    moving_first <= column_valid & column_first;
    moving_last <= column_valid & column_last;
  end

  // penalties are held per line parity instead of in the delay line, because a line shares the delay line
  // with a later line of its own parity only when it is dropped as short
  logic [1:0][5:0] line_penalty_left;
  logic [1:0][5:0] line_penalty_right;

  always_ff @(posedge core_clk) begin
    if (column_valid) begin
      line_penalty_left[column_parity] <= penalty_left;
      line_penalty_right[column_parity] <= penalty_right;
    end
  end

  // left delay line, one stage per step
  logic shift_enable;
  logic shift_clock;
  logic [DELAY-1:0][7:0] delay_census;
  logic [DELAY-1:0] delay_real;
  logic [DELAY-1:0] delay_first;
  logic [DELAY-1:0] delay_last;
  logic [DELAY-1:0] delay_parity;

  // the gate also opens in reset, so that the valid flags behind it clear where a reset starts without an edge
  assign shift_enable = step | ~core_reset_n;

  clock_gate u_shift_gate (
    .clock(core_clk),
    .enable(shift_enable),
    .scan_enable(scan_en),
    .gated_clock(shift_clock)
  );

  always_ff @(posedge shift_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      delay_real <= '0;
    end else begin
      delay_real <= {delay_real[DELAY-2:0], right_real};
    end
  end

  always_ff @(posedge shift_clock) begin
    delay_census <= {delay_census[DELAY-2:0], moving_census};
    delay_first <= {delay_first[DELAY-2:0], moving_first};
    delay_last <= {delay_last[DELAY-2:0], moving_last};
    delay_parity <= {delay_parity[DELAY-2:0], right_parity};
    left_penalty_left <= line_penalty_left[delay_parity[DELAY-2]];
    left_penalty_right <= line_penalty_right[delay_parity[DELAY-2]];
  end

  assign left_census = delay_census[DELAY-1];
  assign left_real = delay_real[DELAY-1];
  assign left_first = delay_first[DELAY-1];
  assign left_last = delay_last[DELAY-1];
  assign left_parity = delay_parity[DELAY-1];

endmodule
