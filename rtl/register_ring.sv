module register_ring #(
  parameter logic [5:0] RING_NODE = 6'h15,
  parameter logic [7:0] REVISION = 8'h00
) (
  input  logic       ring_clk,
  input  logic       ring_reset_n,
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       scan_en,
  input  logic       ring_in_valid,
  input  logic       ring_in_start,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic       ring_out_start,
  output logic [7:0] ring_out_data,
  input  logic [5:0] status_events,
  output logic [5:0] pending_penalty_left,
  output logic [5:0] pending_penalty_right,
  output logic [5:0] pending_offset,
  output logic [9:0] pending_line_length
);

  localparam logic [5:0] DEFAULT_PENALTY = 6'd10;
  localparam logic [5:0] DEFAULT_OFFSET = 6'd0;
  localparam logic [9:0] DEFAULT_LINE_LENGTH = 10'd960;
  localparam logic [9:0] MAX_LINE_LENGTH = 10'd960;
  localparam logic [3:0] QUIET_CYCLES = 4'd12;

  localparam logic [7:0] ADDRESS_PENALTY_LEFT = 8'h00;
  localparam logic [7:0] ADDRESS_PENALTY_RIGHT = 8'h01;
  localparam logic [7:0] ADDRESS_DISPARITY_OFFSET = 8'h02;
  localparam logic [7:0] ADDRESS_LINE_LENGTH = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_REVISION = 8'h05;

  // byte pipeline
  logic       first_valid;
  logic       first_start;
  logic [7:0] first_data;
  logic       second_valid;
  logic       second_start;
  logic [7:0] second_data;
  logic       third_valid;
  logic       third_start;
  logic [7:0] third_data;

  // request decode
  logic       node_request;
  logic       write_request;
  logic [7:0] address;
  logic [9:0] write_value;
  logic       length_allowed;
  logic       push_write;
  logic [15:0] response;
  logic [7:0] revision;
  logic       unknown_request;

  // ring registers
  logic       register_enable;
  logic       register_clock;
  logic [5:0] penalty_left;
  logic [5:0] penalty_right;
  logic [5:0] disparity_offset;
  logic [9:0] line_length;
  logic       length_refused;
  logic [5:0] penalty_left_next;
  logic [5:0] penalty_right_next;
  logic [5:0] disparity_offset_next;
  logic [9:0] line_length_next;
  logic       length_refused_next;
  logic       unknown_address;
  logic       unknown_address_next;
  logic [5:0] clear_mask;
  logic [5:0] clear_mask_next;
  logic [5:0] status_ring;

  // ring side of the settings handshake
  logic       settings_request;
  logic       launch;
  logic       push_pending;
  logic       start_push;
  logic [2:0] arm_count;
  logic       armed;
  logic       acknowledge_ring;
  logic       ready_ring;
  logic [5:0] transfer_penalty_left;
  logic [5:0] transfer_penalty_right;
  logic [5:0] transfer_offset;
  logic [9:0] transfer_line_length;
  logic [5:0] transfer_clear_mask;

  // core side
  logic       request_core;
  logic       capture;
  logic       acknowledge;
  logic       ready;
  logic [3:0] quiet_count;
  logic [5:0] status;

  // a request to this node is complete when its last byte is at the input
  assign node_request = third_valid
                && third_start
                && !third_data[6]
                && third_data[5:0] == RING_NODE
                && second_valid
                && !second_start
                && first_valid
                && !first_start
                && ring_in_valid
                && !ring_in_start;
  assign write_request = node_request && third_data[7];
  assign address = second_data;
  assign write_value = {first_data[1:0], ring_in_data};
  assign length_allowed = write_value != 10'd0 && write_value <= MAX_LINE_LENGTH;
  assign unknown_request = node_request && address > ADDRESS_REVISION;

  always_comb begin
    penalty_left_next = penalty_left;
    penalty_right_next = penalty_right;
    disparity_offset_next = disparity_offset;
    line_length_next = line_length;
    length_refused_next = length_refused;
    unknown_address_next = unknown_address || unknown_request;
    clear_mask_next = clear_mask;
    push_write = 1'b0;
    if (write_request) begin
      case (address)
        ADDRESS_PENALTY_LEFT: begin
          penalty_left_next = write_value[5:0];
          push_write = 1'b1;
        end
        ADDRESS_PENALTY_RIGHT: begin
          penalty_right_next = write_value[5:0];
          push_write = 1'b1;
        end
        ADDRESS_DISPARITY_OFFSET: begin
          disparity_offset_next = write_value[5:0];
          push_write = 1'b1;
        end
        ADDRESS_LINE_LENGTH: begin
          if (length_allowed) begin
            line_length_next = write_value;
            push_write = 1'b1;
          end else begin
            length_refused_next = 1'b1;
          end
        end
        ADDRESS_STATUS: begin
          length_refused_next = length_refused && !ring_in_data[7];
          unknown_address_next = unknown_address && !ring_in_data[6];
          clear_mask_next = clear_mask | ring_in_data[5:0];
          push_write = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // revision, one tie cell a bit so that metal alone can change it
  revision_tie #(
    .VALUE(REVISION)
  ) u_revision_tie (
    .value(revision)
  );

  // answer with the value after the request
  always_comb begin
    case (address)
      ADDRESS_PENALTY_LEFT: response = {10'd0, penalty_left_next};
      ADDRESS_PENALTY_RIGHT: response = {10'd0, penalty_right_next};
      ADDRESS_DISPARITY_OFFSET: response = {10'd0, disparity_offset_next};
      ADDRESS_LINE_LENGTH: response = {6'd0, line_length_next};
      ADDRESS_STATUS: response = {8'd0, length_refused_next, unknown_address_next, status_ring};
      ADDRESS_REVISION: response = {8'd0, revision};
      default: response = 16'd0;
    endcase
  end

  // pipeline control
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      first_valid <= ring_in_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
      ring_out_valid <= third_valid;
      ring_out_start <= third_valid && third_start;
      ring_out_data <= third_valid ? {third_data[7], third_data[6] || node_request, third_data[5:0]} : 8'd0;
    end
  end

  // pipeline data, the two data bytes of a request are replaced by the answer
  always_ff @(posedge ring_clk) begin
    first_start <= ring_in_start;
    first_data <= node_request ? response[7:0] : ring_in_data;
    second_start <= first_start;
    second_data <= node_request ? response[15:8] : first_data;
    third_start <= second_start;
    third_data <= second_data;
  end

  // registers, whose gate also opens in reset because a simulation that starts in reset gives them no reset edge
  assign register_enable = write_request || !ring_reset_n;

  clock_gate u_register_gate (
    .clock(ring_clk),
    .enable(register_enable),
    .scan_enable(scan_en),
    .gated_clock(register_clock)
  );

  always_ff @(posedge register_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      penalty_left <= DEFAULT_PENALTY;
      penalty_right <= DEFAULT_PENALTY;
      disparity_offset <= DEFAULT_OFFSET;
      line_length <= DEFAULT_LINE_LENGTH;
      length_refused <= 1'b0;
    end else begin
      penalty_left <= penalty_left_next;
      penalty_right <= penalty_right_next;
      disparity_offset <= disparity_offset_next;
      line_length <= line_length_next;
      length_refused <= length_refused_next;
    end
  end

  // unknown-address status, on the ungated ring clock because a read sets it too and the register gate opens only on
  // writes; it holds its value when nothing sets or clears it
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      unknown_address <= 1'b0;
    end else begin
      unknown_address <= unknown_address_next;
    end
  end

  // core status bits
  for (genvar index = 0; index < 6; index++) begin : g_status_sync
    synchronizer u_sync (
      .clock(ring_clk),
      .reset_n(ring_reset_n),
      .data_in(status[index]),
      .data_out(status_ring[index])
    );
  end

  // settings push, ring side
  synchronizer u_acknowledge_sync (
    .clock(ring_clk),
    .reset_n(ring_reset_n),
    .data_in(acknowledge),
    .data_out(acknowledge_ring)
  );

  synchronizer u_ready_sync (
    .clock(ring_clk),
    .reset_n(ring_reset_n),
    .data_in(ready),
    .data_out(ready_ring)
  );

  // load the transfer register one cycle before the request rises
  assign armed = arm_count[2];
  assign start_push = (push_pending || push_write)
                   && armed
                   && ready_ring
                   && !acknowledge_ring
                   && !settings_request
                   && !launch;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      arm_count <= 3'd0;
      push_pending <= 1'b1;
      launch <= 1'b0;
      settings_request <= 1'b0;
      clear_mask <= 6'd0;
    end else begin
      if (!armed) begin
        arm_count <= acknowledge_ring ? 3'd0 : arm_count + 3'd1;
      end
      push_pending <= !ready_ring || (!start_push && (push_pending || push_write));
      launch <= start_push;
      settings_request <= ready_ring && (launch || (settings_request && !acknowledge_ring));
      clear_mask <= start_push ? 6'd0 : clear_mask_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start_push) begin
      transfer_penalty_left <= penalty_left_next;
      transfer_penalty_right <= penalty_right_next;
      transfer_offset <= disparity_offset_next;
      transfer_line_length <= line_length_next;
      transfer_clear_mask <= clear_mask_next;
    end
  end

  // settings push, core side
  synchronizer u_request_sync (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .data_in(settings_request),
    .data_out(request_core)
  );

  assign capture = ready && request_core && !acknowledge;

  // ready waits for the request to stay low longer than three ring periods
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      quiet_count <= 4'd0;
      ready <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (request_core) begin
        quiet_count <= 4'd0;
      end else if (!ready) begin
        quiet_count <= quiet_count + 4'd1;
      end
      ready <= ready || (!request_core && quiet_count == QUIET_CYCLES - 4'd1);
      acknowledge <= request_core && (acknowledge || ready);
    end
  end

  // pending copy and sticky status
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending_penalty_left <= DEFAULT_PENALTY;
      pending_penalty_right <= DEFAULT_PENALTY;
      pending_offset <= DEFAULT_OFFSET;
      pending_line_length <= DEFAULT_LINE_LENGTH;
      status <= 6'd0;
    end else begin
      if (capture) begin
        pending_penalty_left <= transfer_penalty_left;
        pending_penalty_right <= transfer_penalty_right;
        pending_offset <= transfer_offset;
        pending_line_length <= transfer_line_length;
      end
      status <= (status & ~(capture ? transfer_clear_mask : 6'd0)) | status_events;
    end
  end

endmodule
