module pointer_store
  import kidwelly_sde_pkg::*;
#(
  parameter int LEVELS = DISPARITY_LEVELS
) (
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                scan_en,

  input  logic                pointer_valid,
  input  logic                pointer_first,
  input  logic [2*LEVELS-1:0] pointers,

  input  logic                read_start,
  input  logic [9:0]          read_last_column,
  output logic [2*LEVELS-1:0] read_word
);

  localparam int MACROS = (LEVELS + 15) / 16;
  localparam int WORD_BITS = 32 * MACROS;
  localparam logic [9:0] LAST_ADDRESS = 10'(MAX_COLUMNS - 1);

  // mapping
  logic write_reversed;
  logic read_reversed;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_reversed <= 1'b0;
    end else if (read_start) begin
      write_reversed <= !write_reversed;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_start) begin
      read_reversed <= write_reversed;
    end
  end

  // write staging
  logic                 staging_clock;
  logic                 write_pending;
  logic [9:0]           write_address;
  logic [WORD_BITS-1:0] write_word;

  clock_gate u_clock_gate (
    .clock(core_clk),
    .enable(pointer_valid),
    .scan_enable(scan_en),
    .gated_clock(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    write_word <= WORD_BITS'(pointers);
    if (pointer_first) begin
      write_address <= write_reversed ? LAST_ADDRESS : 10'd0;
    end else if (write_reversed) begin
      write_address <= write_address - 10'd1;
    end else begin
      write_address <= write_address + 10'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pointer_valid;
    end
  end

  // read prefetch, one column ahead of the traceback loop
  logic [9:0]             first_read_column;
  logic [9:0]             first_read_address;
  logic                   read_active;
  logic                   read_bank_b;
  logic [9:0]             read_remaining;
  logic [9:0]             next_read_address;
  logic                   next_read_active;
  logic                   read_issued;
  logic                   read_issued_bank_b;

  // the read address is registered once per macro column
  logic [MACROS-1:0][8:0] macro_read_address;
  logic [MACROS-1:0]      macro_read_a;
  logic [MACROS-1:0]      macro_read_b;

  assign first_read_column = read_last_column - 10'd1;
  assign first_read_address = write_reversed ? LAST_ADDRESS - first_read_column : first_read_column;

  always_comb begin
    if (read_start) begin
      next_read_active = read_last_column != 10'd0;
      next_read_address = first_read_address;
    end else begin
      next_read_active = read_active && read_remaining != 10'd0;
      if (read_reversed) begin
        next_read_address = {read_bank_b, macro_read_address[0]} + 10'd1;
      end else begin
        next_read_address = {read_bank_b, macro_read_address[0]} - 10'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_active <= 1'b0;
      read_issued <= 1'b0;
      macro_read_a <= '0;
      macro_read_b <= '0;
    end else begin
      read_active <= next_read_active;
      read_issued <= read_active;
      macro_read_a <= {MACROS{next_read_active && !next_read_address[9]}};
      macro_read_b <= {MACROS{next_read_active && next_read_address[9]}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_start) begin
      read_remaining <= first_read_column;
    end else if (read_active) begin
      read_remaining <= read_remaining - 10'd1;
    end
    if (next_read_active) begin
      read_bank_b <= next_read_address[9];
      macro_read_address <= {MACROS{next_read_address[8:0]}};
    end
    read_issued_bank_b <= read_bank_b;
  end

  // macros, lanes 16j to 16j+15 in macro j of each bank
  logic                 write_a;
  logic                 write_b;
  logic [WORD_BITS-1:0] bank_a_data;
  logic [WORD_BITS-1:0] bank_b_data;
  logic [WORD_BITS-1:0] read_data;

  assign write_a = write_pending && !write_address[9];
  assign write_b = write_pending && write_address[9];
  assign read_data = read_issued_bank_b ? bank_b_data : bank_a_data;

  sram_512x32 u_bank_a_0 (
    .clock(core_clk),
    .write_enable(write_a),
    .write_address(write_address[8:0]),
    .write_data(write_word[31:0]),
    .read_enable(macro_read_a[0]),
    .read_address(macro_read_address[0]),
    .read_data(bank_a_data[31:0])
  );

  sram_512x32 u_bank_b_0 (
    .clock(core_clk),
    .write_enable(write_b),
    .write_address(write_address[8:0]),
    .write_data(write_word[31:0]),
    .read_enable(macro_read_b[0]),
    .read_address(macro_read_address[0]),
    .read_data(bank_b_data[31:0])
  );

  sram_512x32 u_bank_a_1 (
    .clock(core_clk),
    .write_enable(write_a),
    .write_address(write_address[8:0]),
    .write_data(write_word[63:32]),
    .read_enable(macro_read_a[1]),
    .read_address(macro_read_address[1]),
    .read_data(bank_a_data[63:32])
  );

  sram_512x32 u_bank_b_1 (
    .clock(core_clk),
    .write_enable(write_b),
    .write_address(write_address[8:0]),
    .write_data(write_word[63:32]),
    .read_enable(macro_read_b[1]),
    .read_address(macro_read_address[1]),
    .read_data(bank_b_data[63:32])
  );

  sram_512x32 u_bank_a_2 (
    .clock(core_clk),
    .write_enable(write_a),
    .write_address(write_address[8:0]),
    .write_data(write_word[95:64]),
    .read_enable(macro_read_a[2]),
    .read_address(macro_read_address[2]),
    .read_data(bank_a_data[95:64])
  );

  sram_512x32 u_bank_b_2 (
    .clock(core_clk),
    .write_enable(write_b),
    .write_address(write_address[8:0]),
    .write_data(write_word[95:64]),
    .read_enable(macro_read_b[2]),
    .read_address(macro_read_address[2]),
    .read_data(bank_b_data[95:64])
  );

  // 48 levels need only three macro columns
  if (MACROS > 3) begin : g_column_3
    sram_512x32 u_bank_a_3 (
      .clock(core_clk),
      .write_enable(write_a),
      .write_address(write_address[8:0]),
      .write_data(write_word[127:96]),
      .read_enable(macro_read_a[3]),
      .read_address(macro_read_address[3]),
      .read_data(bank_a_data[127:96])
    );

    sram_512x32 u_bank_b_3 (
      .clock(core_clk),
      .write_enable(write_b),
      .write_address(write_address[8:0]),
      .write_data(write_word[127:96]),
      .read_enable(macro_read_b[3]),
      .read_address(macro_read_address[3]),
      .read_data(bank_b_data[127:96])
    );
  end

  always_ff @(posedge core_clk) begin
    if (read_issued) begin
      read_word <= read_data[2*LEVELS-1:0];
    end
  end

endmodule
