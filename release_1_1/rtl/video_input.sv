module video_input
  import kidwelly_sde_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,

  input  logic        vid_valid,
  input  logic        vid_frame_start,
  input  logic        vid_line_start,
  input  logic [7:0]  vid_left,
  input  logic [7:0]  vid_right,

  input  logic [5:0]  pending_penalty_left,
  input  logic [5:0]  pending_penalty_right,
  input  logic [5:0]  pending_offset,
  input  logic [9:0]  pending_line_length,

  output logic        column_valid,
  output logic        column_first,
  output logic        column_last,
  output logic [9:0]  column_index,
  output logic [7:0]  column_left,
  output logic [7:0]  column_right,

  output logic        line_top,
  output logic        line_parity,
  output logic [5:0]  active_penalty_left,
  output logic [5:0]  active_penalty_right,
  output logic [5:0]  active_offset,
  output logic [9:0]  active_last_column,
  output logic [10:0] row_count,

  output logic        handover_valid,
  output logic        handover_frame,

  output logic [5:0]  status_events
);

  localparam logic [9:0] DEFAULT_LAST_COLUMN = 10'(MAX_COLUMNS - 1);
  localparam logic [5:0] DEFAULT_PENALTY = 6'd10;
  localparam logic [5:0] FLUSH_START = 6'(FLUSH_CYCLES - 1);
  localparam logic [10:0] LAST_ROW = 11'h7ff;

  // input registers at the notch corner
  logic       input_valid;
  logic       input_frame_start;
  logic       input_line_start;
  logic [7:0] input_left;
  logic [7:0] input_right;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_valid <= 1'b0;
      input_frame_start <= 1'b0;
      input_line_start <= 1'b0;
    end else begin
      input_valid <= vid_valid;
      input_frame_start <= vid_frame_start;
      input_line_start <= vid_line_start;
    end
  end

  always_ff @(posedge core_clk) begin
    input_left <= vid_left;
    input_right <= vid_right;
  end

  // line state
  logic        framed;
  logic        line_running;
  logic        line_complete;
  logic        frame_pending;
  logic [5:0]  flush_count;
  logic [9:0]  traceback_count;

  // pair decode
  logic       frame_start;
  logic       line_start;
  logic       flag_error;
  logic       pair_taken;
  logic       unframed;
  logic       short_line;
  logic       long_line;
  logic       early_line;
  logic       line_enters;
  logic       column_accepted;
  logic [9:0] next_column;
  logic [9:0] last_column;
  logic       line_ends;
  logic       overrun;
  logic       line_kept;
  logic       frame_mark;
  logic [9:0] start_last_column;

  assign frame_start = input_valid && input_frame_start;
  assign line_start = input_valid && (input_line_start || input_frame_start);
  assign flag_error = (input_frame_start && !input_line_start) || (!input_valid && input_line_start);

  assign pair_taken = framed || frame_start;
  assign unframed = line_start && !pair_taken;
  assign short_line = line_start && line_running;
  assign long_line = input_valid && !line_start && line_complete;
  assign early_line = line_start && flush_count != 6'd0;
  assign line_enters = line_start && pair_taken && flush_count == 6'd0;
  assign column_accepted = line_enters || (input_valid && !line_start && line_running);

  // a frame start loads the pending settings for its own line in the same cycle
  assign start_last_column = pending_line_length - 10'd1;

  assign next_column = line_enters ? 10'd0 : column_index + 10'd1;
  assign last_column = frame_start ? start_last_column : active_last_column;
  assign line_ends = column_accepted && next_column == last_column;

  // the running traceback still needs the hand-over slot
  assign overrun = line_ends && traceback_count != 10'd0;
  assign line_kept = line_ends && traceback_count == 10'd0;
  assign frame_mark = frame_pending || frame_start;

  // settings, which change only at a frame start and so serve as the copy of the line in progress
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active_penalty_left <= DEFAULT_PENALTY;
      active_penalty_right <= DEFAULT_PENALTY;
      active_offset <= 6'd0;
      active_last_column <= DEFAULT_LAST_COLUMN;
    end else if (frame_start) begin
      active_penalty_left <= pending_penalty_left;
      active_penalty_right <= pending_penalty_right;
      active_offset <= pending_offset;
      active_last_column <= start_last_column;
    end
  end

  // frame and line tracking
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      framed <= 1'b0;
      line_running <= 1'b0;
      line_complete <= 1'b0;
      frame_pending <= 1'b0;
      row_count <= 11'd0;
      flush_count <= 6'd0;
      traceback_count <= 10'd0;
    end else begin
      if (frame_start) begin
        framed <= 1'b1;
      end

      if (line_start) begin
        line_running <= line_enters && !line_ends;
        line_complete <= line_enters && line_ends;
      end else if (line_ends) begin
        line_running <= 1'b0;
        line_complete <= 1'b1;
      end

      if (line_kept) begin
        frame_pending <= 1'b0;
      end else begin
        frame_pending <= frame_mark;
      end

      if (frame_start) begin
        row_count <= 11'd0;
      end else if (line_start && row_count != LAST_ROW) begin
        row_count <= row_count + 11'd1;
      end

      if (line_ends) begin
        flush_count <= FLUSH_START;
      end else if (flush_count != 6'd0) begin
        flush_count <= flush_count - 6'd1;
      end

      if (line_kept) begin
        traceback_count <= last_column;
      end else if (traceback_count != 10'd0) begin
        traceback_count <= traceback_count - 10'd1;
      end
    end
  end

  // transport toward the census
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
      line_parity <= 1'b0;
    end else begin
      column_valid <= column_accepted;
      column_first <= line_enters;
      column_last <= line_ends;
      if (line_enters) begin
        line_parity <= !line_parity;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    column_left <= input_left;
    column_right <= input_right;
    if (column_accepted) begin
      column_index <= next_column;
    end
  end

  always_ff @(posedge core_clk) begin
    if (line_enters) begin
      line_top <= frame_start;
    end
  end

  // hand-over to the traceback and status
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      handover_valid <= 1'b0;
      handover_frame <= 1'b0;
      status_events <= 6'd0;
    end else begin
      handover_valid <= line_kept;
      handover_frame <= frame_mark;
      status_events <= {unframed, flag_error, overrun, early_line, long_line, short_line};
    end
  end

endmodule
