module level_argmin
  import kidwelly_sde_pkg::*;
#(
  parameter int LEVELS = DISPARITY_LEVELS
) (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic last_valid,
  input  logic [14*LEVELS-1:0] costs,
  input  logic [2*LEVELS-1:0] pointers,
  output logic best_valid,
  output logic [$clog2(LEVELS)-1:0] best_level,
  output logic [1:0] best_pointer
);

  localparam int FIRST_COUNT = (LEVELS + 3) / 4;
  localparam int SECOND_COUNT = (FIRST_COUNT + 3) / 4;
  localparam int LEVEL_BITS = $clog2(LEVELS);

  // b wins over a only when its cost is strictly lower, so ties keep the lower level
  function automatic logic below(input logic [COST_BITS-1:0] b, input logic [COST_BITS-1:0] a);
    logic [COST_BITS-1:0] difference;
    difference = b - a;
    return difference[COST_BITS-1];
  endfunction

  // winner among the first count of four candidates, each lower index ahead of the higher; all six
  // compares run side by side so that only one carry chain stands before the select
  function automatic logic [1:0] best_of_four(input logic [3:0][COST_BITS-1:0] cost, input int count);
    logic below_1_0;
    logic below_2_0;
    logic below_3_0;
    logic below_2_1;
    logic below_3_1;
    logic below_3_2;
    logic win_1;
    logic win_2;
    logic win_3;
    below_1_0 = (count > 1) && below(cost[1], cost[0]);
    below_2_0 = (count > 2) && below(cost[2], cost[0]);
    below_3_0 = (count > 3) && below(cost[3], cost[0]);
    below_2_1 = (count > 2) && below(cost[2], cost[1]);
    below_3_1 = (count > 3) && below(cost[3], cost[1]);
    below_3_2 = (count > 3) && below(cost[3], cost[2]);
    win_1 = below_1_0 && !below_2_1 && !below_3_1;
    win_2 = below_2_0 && below_2_1 && !below_3_2;
    win_3 = below_3_0 && below_3_1 && below_3_2;
    return {win_2 || win_3, win_1 || win_3};
  endfunction

  // valid
  logic first_valid;
  logic second_valid;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      first_valid <= last_valid;
      second_valid <= first_valid;
      best_valid <= second_valid;
    end
  end

  // first stage, groups of four levels
  logic [FIRST_COUNT-1:0][COST_BITS-1:0] first_cost;
  logic [FIRST_COUNT-1:0][1:0] first_pointer;
  logic [FIRST_COUNT-1:0][1:0] first_index;

  for (genvar group = 0; group < FIRST_COUNT; group++) begin : g_first
    localparam int COUNT = (LEVELS - 4 * group < 4) ? LEVELS - 4 * group : 4;
    logic [3:0][COST_BITS-1:0] cost;
    logic [3:0][1:0] pointer;
    logic [1:0] pick;

    for (genvar member = 0; member < 4; member++) begin : g_member
      if (member < COUNT) begin : g_used
        assign cost[member] = costs[14*(4*group+member)+:14];
        assign pointer[member] = pointers[2*(4*group+member)+:2];
      end else begin : g_unused
        assign cost[member] = '0;
        assign pointer[member] = '0;
      end
    end

    assign pick = best_of_four(cost, COUNT);

    always_ff @(posedge core_clk) begin
      first_cost[group] <= cost[pick];
      first_pointer[group] <= pointer[pick];
      first_index[group] <= pick;
    end
  end

  // second stage, groups of four first-stage winners
  logic [SECOND_COUNT-1:0][COST_BITS-1:0] second_cost;
  logic [SECOND_COUNT-1:0][1:0] second_pointer;
  logic [SECOND_COUNT-1:0][3:0] second_index;

  for (genvar group = 0; group < SECOND_COUNT; group++) begin : g_second
    localparam int COUNT = (FIRST_COUNT - 4 * group < 4) ? FIRST_COUNT - 4 * group : 4;
    logic [3:0][COST_BITS-1:0] cost;
    logic [3:0][1:0] pointer;
    logic [3:0][1:0] index;
    logic [1:0] pick;

    for (genvar member = 0; member < 4; member++) begin : g_member
      if (member < COUNT) begin : g_used
        assign cost[member] = first_cost[4*group+member];
        assign pointer[member] = first_pointer[4*group+member];
        assign index[member] = first_index[4*group+member];
      end else begin : g_unused
        assign cost[member] = '0;
        assign pointer[member] = '0;
        assign index[member] = '0;
      end
    end

    assign pick = best_of_four(cost, COUNT);

    always_ff @(posedge core_clk) begin
      second_cost[group] <= cost[pick];
      second_pointer[group] <= pointer[pick];
      second_index[group] <= {pick, index[pick]};
    end
  end

  // last stage
  logic [3:0][COST_BITS-1:0] last_cost;
  logic [3:0][1:0] last_pointer;
  logic [3:0][3:0] last_index;
  logic [1:0] last_pick;

  for (genvar member = 0; member < 4; member++) begin : g_last
    if (member < SECOND_COUNT) begin : g_used
      assign last_cost[member] = second_cost[member];
      assign last_pointer[member] = second_pointer[member];
      assign last_index[member] = second_index[member];
    end else begin : g_unused
      assign last_cost[member] = '0;
      assign last_pointer[member] = '0;
      assign last_index[member] = '0;
    end
  end

  assign last_pick = best_of_four(last_cost, SECOND_COUNT);

  always_ff @(posedge core_clk) begin
    best_level <= LEVEL_BITS'({last_pick, last_index[last_pick]});
    best_pointer <= last_pointer[last_pick];
  end

endmodule
