module acs_lane
  import kidwelly_sde_pkg::*;
#(
  parameter bit HAS_LOWER = 1'b1,
  parameter bit HAS_UPPER = 1'b1,
  parameter bit UPPER_HALF = 1'b0
) (
  input  logic shift_clock,
  input  logic cost_clock,

  input  logic [7:0] left_census,
  input  logic left_parity,
  input  logic left_first,
  input  logic [5:0] penalty_left,
  input  logic [5:0] penalty_right,
  input  logic [7:0] right_census_in,
  input  logic right_real_in,
  input  logic right_parity_in,
  input  logic right_current_in,
  output logic [7:0] right_census,
  output logic right_real,
  output logic right_parity,
  output logic right_current,

  input  logic first,
  input  logic [5:0] loop_penalty_left,
  input  logic [5:0] loop_penalty_right,
  input  logic [6:0] loop_penalty_difference,
  input  logic [COST_BITS-1:0] lower_cost,
  input  logic [COST_BITS-1:0] upper_cost,
  output logic [COST_BITS-1:0] cost,
  output logic [1:0] pointer
);

  localparam logic [1:0] MATCH = 2'd0;
  localparam logic [1:0] LOWER = 2'd1;
  localparam logic [1:0] UPPER = 2'd2;

  // right census shift, towards the upper neighbour
  logic current_next;

  // at a line's first column the upper half holds census of older lines, and parity cannot tell
  // a line two back, so a census there is marked as not current
  if (UPPER_HALF) begin : g_current
    assign current_next = right_current_in & ~left_first;
  end else begin : g_always_current
    assign current_next = 1'b1;
  end

  if (HAS_UPPER) begin : g_shift
    always_ff @(posedge shift_clock) begin
      right_census <= right_census_in;
      right_real <= right_real_in;
      right_parity <= right_parity_in;
    end

    if (UPPER_HALF) begin : g_current_register
      always_ff @(posedge shift_clock) begin
        right_current <= current_next;
      end
    end else begin : g_current_constant
      assign right_current = 1'b1;
    end
  end else begin : g_no_shift
    assign right_census = '0;
    assign right_real = 1'b0;
    assign right_parity = 1'b0;
    assign right_current = 1'b0;
  end

  // hamming cost
  logic [7:0] difference;
  logic [3:0] ones;
  logic in_line;
  logic [3:0] distance;
  logic [3:0] hamming;

  assign difference = left_census ^ right_census_in;

  always_comb begin
    ones = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ones = ones + 4'(difference[bit_index]);
    end
  end

  assign in_line = right_real_in & (right_parity_in == left_parity) & current_next;
  assign distance = in_line ? ones : 4'(OUTSIDE_COST);

  always_ff @(posedge shift_clock) begin
    hamming <= distance;
  end

  // candidate sums, with the penalties added a cycle ahead
  logic [COST_BITS-1:0] own_cost;
  logic [COST_BITS-1:0] sum_match;
  logic [COST_BITS-1:0] sum_lower;
  logic [COST_BITS-1:0] sum_upper;

  assign own_cost = first ? '0 : cost;
  assign sum_match = own_cost + COST_BITS'(hamming);

  if (HAS_LOWER) begin : g_lower_sum
    logic [6:0] hamming_left;

    always_ff @(posedge shift_clock) begin
      hamming_left <= 7'(distance) + 7'(penalty_left);
    end

    assign sum_lower = lower_cost + COST_BITS'(hamming_left);
  end else begin : g_no_lower_sum
    assign sum_lower = '0;
  end

  if (HAS_UPPER) begin : g_upper_sum
    logic [6:0] hamming_right;

    always_ff @(posedge shift_clock) begin
      hamming_right <= 7'(distance) + 7'(penalty_right);
    end

    assign sum_upper = upper_cost + COST_BITS'(hamming_right);
  end else begin : g_no_upper_sum
    assign sum_upper = '0;
  end

  // compare signs, each one subtraction beside the sums
  logic take_match;
  logic take_lower;

  if (HAS_LOWER && HAS_UPPER) begin : g_both
    logic [COST_BITS-1:0] lower_margin;
    logic [COST_BITS-1:0] upper_margin;
    logic [COST_BITS-1:0] cross_margin;

    assign lower_margin = lower_cost + COST_BITS'(loop_penalty_left) - cost;
    assign upper_margin = upper_cost + COST_BITS'(loop_penalty_right) - cost;
    assign cross_margin = upper_cost - lower_cost + COST_BITS'(signed'(loop_penalty_difference));
    assign take_match = first | ~(lower_margin[COST_BITS-1] | upper_margin[COST_BITS-1]);
    assign take_lower = ~take_match & ~cross_margin[COST_BITS-1];
  end else if (HAS_UPPER) begin : g_upper_only
    logic [COST_BITS-1:0] upper_margin;

    assign upper_margin = upper_cost + COST_BITS'(loop_penalty_right) - cost;
    assign take_match = first | ~upper_margin[COST_BITS-1];
    assign take_lower = 1'b0;
  end else begin : g_lower_only
    logic [COST_BITS-1:0] lower_margin;

    assign lower_margin = lower_cost + COST_BITS'(loop_penalty_left) - cost;
    assign take_match = first | ~lower_margin[COST_BITS-1];
    assign take_lower = ~take_match;
  end

  always_ff @(posedge cost_clock) begin
    if (take_match) begin
      cost <= sum_match;
      pointer <= MATCH;
    end else if (take_lower) begin
      cost <= sum_lower;
      pointer <= LOWER;
    end else begin
      cost <= sum_upper;
      pointer <= UPPER;
    end
  end

endmodule
