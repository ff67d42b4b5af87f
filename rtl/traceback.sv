module traceback
  import kidwelly_sde_pkg::*;
#(
  parameter int LEVELS = DISPARITY_LEVELS,
  localparam int LEVEL_BITS = $clog2(LEVELS)
) (
  input  logic                  core_clk,
  input  logic                  core_reset_n,
  input  logic                  scan_en,

  input  logic                  handover_valid,
  input  logic                  handover_frame,
  input  logic [10:0]           line_row,
  input  logic [5:0]            line_offset,
  input  logic [9:0]            line_last_column,

  input  logic                  last_valid,
  input  logic                  best_valid,
  input  logic [LEVEL_BITS-1:0] best_level,
  input  logic [1:0]            best_pointer,

  output logic                  read_start,
  output logic [9:0]            read_last_column,
  input  logic [2*LEVELS-1:0]   read_word,

  output logic                  disp_valid,
  output logic                  disp_frame_start,
  output logic                  disp_line_start,
  output logic [6:0]            disp_value,
  output logic                  disp_occluded,
  output logic [9:0]            disp_column,
  output logic [10:0]           disp_row
);

  localparam logic [6:0] HALF_LEVELS = 7'(LEVELS / 2);

  localparam logic [1:0] POINTER_LOWER = 2'd1;
  localparam logic [1:0] POINTER_UPPER = 2'd2;

  // hand-over, timed by the kept line's last column and then by its argmin result
  logic        line_pending;
  logic        read_due;
  logic        best_due;
  logic        start;
  logic        pending_frame;
  logic [10:0] pending_row;
  logic [5:0]  pending_offset;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      line_pending <= 1'b0;
      read_due <= 1'b0;
      read_start <= 1'b0;
      best_due <= 1'b0;
      start <= 1'b0;
    end else begin
      if (handover_valid) begin
        line_pending <= 1'b1;
      end else if (last_valid) begin
        line_pending <= 1'b0;
      end
      read_due <= line_pending && last_valid;
      read_start <= read_due;
      if (read_start) begin
        best_due <= 1'b1;
      end else if (best_valid) begin
        best_due <= 1'b0;
      end
      start <= best_due && best_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (handover_valid) begin
      pending_frame <= handover_frame;
      pending_row <= line_row;
      pending_offset <= line_offset;
      read_last_column <= line_last_column;
    end
  end

  // transport from the argmin
  logic                  loop_clock;
  logic                  loop_enable;
  logic [LEVEL_BITS-1:0] start_level;
  logic [1:0]            start_pointer;

  always_ff @(posedge core_clk) begin
    start_level <= best_level;
    start_pointer <= best_pointer;
  end

  // loop, one column per cycle
  logic                  active;
  logic                  line_first;
  logic                  frame;
  logic [10:0]           row;
  logic [5:0]            offset;
  logic [9:0]            column;
  logic [LEVEL_BITS-1:0] level;
  logic [1:0]            pointer;
  logic [LEVEL_BITS-1:0] next_level;
  logic [LEVEL_BITS-1:0] step_level;

  always_comb begin
    case (pointer)
      POINTER_LOWER: step_level = level - 1'b1;
      POINTER_UPPER: step_level = level + 1'b1;
      default: step_level = level;
    endcase
  end

  // where the level field can name more lanes than the row has (48 levels in 6 bits), the traceback reads
  // a defined word for every value of the field and keeps the level where a pointer steers past an edge
  // lane: the row never writes such a pointer (the edge lanes have no outward predecessor), but a word
  // read from the pointer store is not trusted to index the word it came with; a level outside the row
  // reads the pointer 0 (match); at 64 levels every value of the field is a lane and both stand as they are
  localparam int FIELD_LANES = 1 << LEVEL_BITS;

  logic [2*FIELD_LANES-1:0] field_word;

  if (LEVELS < FIELD_LANES) begin : g_level_bound
    assign next_level = (step_level < LEVEL_BITS'(LEVELS)) ? step_level : level;
    assign field_word = {{(2*(FIELD_LANES-LEVELS)){1'b0}}, read_word};
  end else begin : g_level_full
    assign next_level = step_level;
    assign field_word = read_word;
  end

  assign loop_enable = start || active || disp_valid;

  clock_gate u_clock_gate (
    .clock(core_clk),
    .enable(loop_enable),
    .scan_enable(scan_en),
    .gated_clock(loop_clock)
  );

  always_ff @(posedge loop_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active <= 1'b0;
    end else begin
      active <= start || (active && column != 10'd0);
    end
  end

  always_ff @(posedge loop_clock) begin
    line_first <= start;
    if (start) begin
      frame <= pending_frame;
      row <= pending_row;
      offset <= pending_offset;
      column <= read_last_column;
      level <= start_level;
      pointer <= start_pointer;
    end else begin
      column <= column - 10'd1;
      level <= next_level;
      pointer <= field_word[2*next_level +: 2];
    end
  end

  // output registers
  always_ff @(posedge loop_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      disp_valid <= 1'b0;
      disp_frame_start <= 1'b0;
      disp_line_start <= 1'b0;
      disp_value <= 7'd0;
      disp_occluded <= 1'b0;
      disp_column <= 10'd0;
      disp_row <= 11'd0;
    end else if (active) begin
      disp_valid <= 1'b1;
      disp_frame_start <= line_first && frame;
      disp_line_start <= line_first;
      disp_value <= 7'(level) - HALF_LEVELS + {offset[5], offset};
      disp_occluded <= pointer != 2'd0;
      disp_column <= column;
      disp_row <= row;
    end else begin
      disp_valid <= 1'b0;
      disp_frame_start <= 1'b0;
      disp_line_start <= 1'b0;
      disp_value <= 7'd0;
      disp_occluded <= 1'b0;
      disp_column <= 10'd0;
      disp_row <= 11'd0;
    end
  end

  // the level names a lane of the row in every column of the traceback
  level_in_row : assert property (
    @(posedge core_clk) disable iff (!core_reset_n) active |-> int'(level) < LEVELS
  );

  // the prefetch is timed for an argmin result exactly three cycles after the last column
  best_on_schedule : assert property (
    @(posedge core_clk) disable iff (!core_reset_n) best_due |-> best_valid
  );

  // the row finishes a kept line before the next one is handed over
  single_pending : assert property (
    @(posedge core_clk) disable iff (!core_reset_n) handover_valid |-> !line_pending && !read_due && !read_start && !best_due
  );

endmodule
