module census #(
  parameter bit CARRY_LINE = 1'b0
) (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       scan_en,

  input  logic       column_valid,
  input  logic       column_first,
  input  logic       column_last,
  input  logic [9:0] column_index,
  input  logic [7:0] column_pixel,
  input  logic       line_top,
  input  logic       line_parity,
  input  logic [5:0] line_penalty_left,
  input  logic [5:0] line_penalty_right,

  output logic       census_valid,
  output logic       census_first,
  output logic       census_last,
  output logic       census_parity,
  output logic [5:0] census_penalty_left,
  output logic [5:0] census_penalty_right,
  output logic [7:0] census_value
);

  // a buffer word holds the older row in bits 15:0 and the newer row in bits 31:16, even column low
  typedef struct packed {
    logic [7:0] newer_odd;
    logic [7:0] newer_even;
    logic [7:0] older_odd;
    logic [7:0] older_even;
  } buffer_word_t;

  typedef struct packed {
    logic [7:0] top;
    logic [7:0] middle;
    logic [7:0] bottom;
  } slice_t;

  logic         stream_clock;
  logic         stream_enable;

  logic         last_seen;
  logic         window_full;
  logic         read_pending;

  buffer_word_t first_word;
  buffer_word_t next_word;
  logic [7:0]   held_older_odd;
  logic [7:0]   held_newer_odd;
  logic [7:0]   held_newer_even;

  slice_t       left_slice;
  slice_t       centre_slice;
  slice_t       right_slice;
  slice_t       new_slice;

  logic [8:0]   word_index;
  logic         odd_column;
  logic         word_zero;
  buffer_word_t stored_word;
  logic [7:0]   stored_older;
  logic [7:0]   stored_newer;

  logic         write_enable;
  buffer_word_t write_word;
  logic         read_enable;
  logic [31:0]  read_data;
  logic         shift;

  assign word_index = column_index[9:1];
  assign odd_column = column_index[0];
  assign word_zero = word_index == 9'd0;

  // word 0 is also kept in registers, because a line can start in the cycle after a short line
  // rewrote it, too early for a read of the macro
  assign stored_word = word_zero ? first_word : next_word;
  assign stored_older = odd_column ? held_older_odd : stored_word.older_even;
  assign stored_newer = odd_column ? held_newer_odd : stored_word.newer_even;

  // row 0 of a frame repeats the current line upward
  assign new_slice.top = line_top ? column_pixel : stored_older;
  assign new_slice.middle = line_top ? column_pixel : stored_newer;
  assign new_slice.bottom = column_pixel;

  // line buffer
  assign write_enable = column_valid && (odd_column || column_last);
  assign read_enable = column_valid && !odd_column && !column_last;

  always_comb begin
    if (odd_column) begin
      write_word.newer_odd = column_pixel;
      write_word.newer_even = right_slice.bottom;
      write_word.older_odd = line_top ? column_pixel : held_newer_odd;
      write_word.older_even = line_top ? right_slice.bottom : held_newer_even;
    end else begin
      // a last column at an even index also fills the odd half, as the repeated edge column
      write_word.newer_odd = column_pixel;
      write_word.newer_even = column_pixel;
      write_word.older_odd = line_top ? column_pixel : stored_word.newer_odd;
      write_word.older_even = line_top ? column_pixel : stored_word.newer_even;
    end
  end

  sram_512x32 u_line_buffer (
    .clock(core_clk),
    .write_enable(write_enable),
    .write_address(word_index),
    .write_data(write_word),
    .read_enable(read_enable),
    .read_address(word_index + 9'd1),
    .read_data(read_data)
  );

  // window control
  assign shift = column_valid || last_seen;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      last_seen <= 1'b0;
      window_full <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      last_seen <= column_valid && column_last;
      window_full <= (column_valid && !column_first) || last_seen;
      read_pending <= read_enable;
    end
  end

  assign stream_enable = column_valid || last_seen || window_full || read_pending;

  clock_gate u_clock_gate (
    .clock(core_clk),
    .enable(stream_enable),
    .scan_enable(scan_en),
    .gated_clock(stream_clock)
  );

  // buffer words
  always_ff @(posedge stream_clock) begin
    if (read_pending) begin
      next_word <= read_data;
    end
    if (write_enable && word_zero) begin
      first_word <= write_word;
    end
    if (column_valid && !odd_column) begin
      held_older_odd <= stored_word.older_odd;
      held_newer_odd <= stored_word.newer_odd;
      held_newer_even <= stored_word.newer_even;
    end
  end

  // window, with the edge column repeated at both ends
  always_ff @(posedge stream_clock) begin
    if (shift) begin
      left_slice <= centre_slice;
      if (column_valid && column_first) begin
        centre_slice <= new_slice;
      end else begin
        centre_slice <= right_slice;
      end
      if (column_valid) begin
        right_slice <= new_slice;
      end
    end
  end

  // transform
  always_ff @(posedge stream_clock) begin
    census_value[0] <= left_slice.top < centre_slice.middle;
    census_value[1] <= centre_slice.top < centre_slice.middle;
    census_value[2] <= right_slice.top < centre_slice.middle;
    census_value[3] <= left_slice.middle < centre_slice.middle;
    census_value[4] <= right_slice.middle < centre_slice.middle;
    census_value[5] <= left_slice.bottom < centre_slice.middle;
    census_value[6] <= centre_slice.bottom < centre_slice.middle;
    census_value[7] <= right_slice.bottom < centre_slice.middle;
  end

  // column flags and line settings toward census_align
  if (CARRY_LINE) begin : g_line
    logic       right_first;
    logic       window_first;
    logic       window_last;
    logic       window_parity;
    logic [5:0] window_penalty_left;
    logic [5:0] window_penalty_right;

    // the centre holds column 0 once the slice of column 0 has moved out of the right
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        right_first <= 1'b0;
        window_first <= 1'b0;
        window_last <= 1'b0;
        census_valid <= 1'b0;
        census_first <= 1'b0;
        census_last <= 1'b0;
      end else begin
        if (shift) begin
          right_first <= column_valid && column_first;
        end
        window_first <= right_first;
        window_last <= last_seen;
        census_valid <= window_full;
        census_first <= window_first;
        census_last <= window_last;
      end
    end

    always_ff @(posedge stream_clock) begin
      if (column_valid) begin
        window_parity <= line_parity;
        window_penalty_left <= line_penalty_left;
        window_penalty_right <= line_penalty_right;
      end
      census_parity <= window_parity;
      census_penalty_left <= window_penalty_left;
      census_penalty_right <= window_penalty_right;
    end
  end else begin : g_no_line
    assign census_valid = 1'b0;
    assign census_first = 1'b0;
    assign census_last = 1'b0;
    assign census_parity = 1'b0;
    assign census_penalty_left = 6'd0;
    assign census_penalty_right = 6'd0;
  end

endmodule
