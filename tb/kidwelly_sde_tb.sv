`timescale 1ns/1ps

package kidwelly_sde_tb_support;

  import kidwelly_sde_pkg::DISPARITY_LEVELS;
  import kidwelly_sde_pkg::MAX_COLUMNS;

  // region disparities keep clear of the row's ends (-20 to +20 at 64 levels)
  localparam int REGION_REACH = DISPARITY_LEVELS * 5 / 16;

  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e3779b1 + 32'h6d2b79f5;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef enum int {TEXTURE, FLAT, STRIPES, NOISE, STEP, BUMPS, DETOURS} scene_kind_t;

  localparam int DETOUR_GAP = 24;
  localparam int FLAT_MARGIN = 64;

  // left and right luma of a test image, the right view a shifted and noisy copy of the left
  class scene;
    scene_kind_t kind;
    int unsigned seed;
    int region_disparity[8];
    int near_disparity = 0;
    int far_disparity = 0;
    int step_column = 0;
    int bump_base = 0;
    int bump_width = 8;
    int detour_level[];
    bit detour_flat[];

    function new(int unsigned seed, scene_kind_t kind);
      this.seed = seed;
      this.kind = kind;
      foreach (region_disparity[i])
        region_disparity[i] = int'(mix(seed, i, 77) % (2 * REGION_REACH + 1)) - REGION_REACH;
    endfunction

    static function int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
      int unsigned h = a * 32'h9e3779b1 ^ (b + 32'h7f4a7c15) * 32'h85ebca77 ^ (c + 32'h165667b1) * 32'hc2b2ae3d;
      h ^= h >> 15;
      h *= 32'h2c1b3c6d;
      h ^= h >> 12;
      h *= 32'h297a2d39;
      h ^= h >> 15;
      return h;
    endfunction

    function int texture(int image_row, int column);
      int coarse = int'(mix(seed, (image_row + 4096) / 3, (column + 4096) / 4) & 8'h7f);
      int fine = int'(mix(seed + 1, image_row + 4096, column + 4096) & 8'h3f);
      if (kind == DETOURS && column + FLAT_MARGIN >= 0 && column + FLAT_MARGIN < detour_flat.size() &&
          detour_flat[column + FLAT_MARGIN])
        fine = 0;
      return 32 + coarse + fine;
    endfunction

    function int disparity(int image_row, int column);
      if (kind == STEP)
        return (column < step_column) ? near_disparity : far_disparity;
      if (kind == BUMPS)
        return bump_base + int'(mix(seed + 7, (column + 4096) / bump_width, 0) % 4) - 1;
      if (kind == DETOURS)
        return detour_level[(column < 0) ? 0 : (column >= MAX_COLUMNS) ? MAX_COLUMNS - 1 : column] -
               DISPARITY_LEVELS / 2;
      return region_disparity[((column + 4096) / 128 + image_row / 16) % 8];
    endfunction

    // one disparity left of the step column and another from it on
    function void set_step(int near, int far, int column);
      near_disparity = near;
      far_disparity = far;
      step_column = column;
    endfunction

    // segments of width columns at base - 1 to base + 2
    function void set_bumps(int base, int width);
      bump_base = base;
      bump_width = width;
    endfunction

    // one stretch of the line per lane, at a base one level off the lane, with detours of 6 to 30 columns into
    // it; the fine texture is left out around every edge, so that the side step into the lane is taken where
    // the hamming distance is 0
    function void set_detours(int lanes[$], int direction);
      int segment = MAX_COLUMNS / lanes.size();
      detour_level = new[MAX_COLUMNS];
      detour_flat = new[MAX_COLUMNS + 2 * FLAT_MARGIN];
      foreach (detour_level[column])
        detour_level[column] = lanes[lanes.size() - 1] - direction;
      foreach (lanes[j]) begin
        int column = DETOUR_GAP / 2;
        for (int x = 0; x < segment; x++)
          detour_level[j * segment + x] = lanes[j] - direction;
        for (int i = 0; ; i++) begin
          int width = 6 + (3 * i + 5 * j) % 25;
          if (column + width + DETOUR_GAP / 2 > segment)
            break;
          for (int x = column; x < column + width; x++)
            detour_level[j * segment + x] = lanes[j];
          column += width + DETOUR_GAP;
        end
      end

      // edges in scene columns, as both views see them
      for (int column = 1; column < MAX_COLUMNS; column++)
        if (detour_level[column] != detour_level[column - 1])
          for (int side = 0; side < 2; side++) begin
            int scene_column = column - 1 + side + detour_level[column - 1 + side] - DISPARITY_LEVELS / 2;
            for (int x = scene_column - 2; x <= scene_column + 2; x++)
              detour_flat[x + FLAT_MARGIN] = 1;
          end
    endfunction

    function int left(int image_row, int column);
      case (kind)
        TEXTURE, STEP, BUMPS, DETOURS: return texture(image_row, column);
        FLAT: return 128;
        STRIPES: return ((column / 3) % 2 == 1) ? 200 : 60;
        default: return int'(mix(seed + 5, image_row, column) & 8'hff);
      endcase
    endfunction

    function int right(int image_row, int column);
      int value;
      case (kind)
        TEXTURE, STEP, BUMPS: begin
          value = texture(image_row, column + disparity(image_row, column));
          if (mix(seed + 2, image_row, column) % 8 == 0)
            value += int'(mix(seed + 3, image_row, column) % 7) - 3;
        end
        DETOURS: value = texture(image_row, column + disparity(image_row, column));
        FLAT: value = 128;
        STRIPES: value = (((column + 5) / 3) % 2 == 1) ? 200 : 60;
        default: value = int'(mix(seed + 6, image_row, column) & 8'hff);
      endcase
      if (value < 0)
        value = 0;
      if (value > 255)
        value = 255;
      return value;
    endfunction
  endclass

  typedef struct {
    bit valid;
    bit frame_start;
    bit line_start;
    int left;
    int right;
    int reset;
  } video_item_t;

  typedef struct {
    bit valid;
    bit start;
    int data;
    int reset;
  } ring_item_t;

  typedef struct {
    longint ring_edge;
    int address;
    int value;
    int header_since_release;
  } ring_answer_t;

  localparam int KEEP = 0;
  localparam int ASSERT = 1;
  localparam int RELEASE = 2;
  localparam int PULSE = 3;

endpackage

module kidwelly_sde_tb;

  import kidwelly_sde_pkg::*;
  import kidwelly_sde_model::*;
  import kidwelly_sde_tb_support::*;

  // the ring period is stretched slightly, so that its edges drift across the core period and the synchronizers
  // meet every phase, also where 40 ns is a whole number of core periods
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_DRIFT_NS = 0.037;
  localparam int MAX_LATENCY = 48;

  // census to row, the pad steps, and the argmin and traceback behind them (edge 46 at 64 levels)
  localparam int PIPELINE_LATENCY = 14 + HALF_LEVELS;
  localparam int SHORT_LENGTH = 64;
  localparam int NORMAL_GAP = 60;

  // typed here and not taken from the package, so that a wrong constant in the RTL fails the bench
`ifdef KIDWELLY_SDE48
  localparam logic [15:0] RELEASE_REVISION = 16'h0020;
`else
  localparam logic [15:0] RELEASE_REVISION = 16'h0014;
`endif

  // ports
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

  // the pad steps never reach the ports and the bench may not reach into the block, so they are counted on a
  // census_align of its own
  localparam int PAD_STEPS = DISPARITY_LEVELS / 2;

  logic align_reset_n = 0;
  logic align_valid = 0;
  logic align_first = 0;
  logic align_last = 0;
  logic align_step;

  census_align align_unit (
    .core_clk(core_clk),
    .core_reset_n(align_reset_n),
    .scan_en(1'b0),
    .column_valid(align_valid),
    .column_first(align_first),
    .column_last(align_last),
    .column_parity(1'b0),
    .census_left(8'd0),
    .census_right(8'd0),
    .penalty_left(6'd0),
    .penalty_right(6'd0),
    .step(align_step),
    .right_census(),
    .right_real(),
    .right_parity(),
    .left_census(),
    .left_real(),
    .left_first(),
    .left_last(),
    .left_parity(),
    .left_penalty_left(),
    .left_penalty_right()
  );

  // the row writes no pointer past an edge lane, so the traceback's bound on the level never shows at the ports;
  // it is driven on a traceback of its own, with pointer words made up by the bench
  logic traceback_reset_n = 0;
  logic traceback_handover = 0;
  logic traceback_frame = 0;
  logic [10:0] traceback_row = 0;
  logic [5:0] traceback_offset = 0;
  logic [9:0] traceback_last_column = 0;
  logic traceback_last = 0;
  logic traceback_best_valid = 0;
  localparam int TRACE_LEVEL_BITS = $clog2(LEVELS);
  logic [TRACE_LEVEL_BITS-1:0] traceback_best_level = 0;
  logic [1:0] traceback_best_pointer = 0;
  logic [2*LEVELS-1:0] traceback_word = 0;
  logic traceback_disp_valid;
  logic traceback_disp_frame_start;
  logic traceback_disp_line_start;
  logic [6:0] traceback_disp_value;
  logic traceback_disp_occluded;
  logic [9:0] traceback_disp_column;
  logic [10:0] traceback_disp_row;

  traceback traceback_unit (
    .core_clk(core_clk),
    .core_reset_n(traceback_reset_n),
    .scan_en(1'b0),
    .handover_valid(traceback_handover),
    .handover_frame(traceback_frame),
    .line_row(traceback_row),
    .line_offset(traceback_offset),
    .line_last_column(traceback_last_column),
    .last_valid(traceback_last),
    .best_valid(traceback_best_valid),
    .best_level(traceback_best_level),
    .best_pointer(traceback_best_pointer),
    .read_start(),
    .read_last_column(),
    .read_word(traceback_word),
    .disp_valid(traceback_disp_valid),
    .disp_frame_start(traceback_disp_frame_start),
    .disp_line_start(traceback_disp_line_start),
    .disp_value(traceback_disp_value),
    .disp_occluded(traceback_disp_occluded),
    .disp_column(traceback_disp_column),
    .disp_row(traceback_disp_row)
  );

  // run settings
  real core_period_ns = 12.345;
  real ring_period_ns = RING_PERIOD_NS + RING_DRIFT_NS;
  string test_name = "workload";
  int unsigned seed = 1;
  real watchdog_ns = 3.0e6;

  settings_link link;
  status_model status;
  video_model video;
  ring_model ring;
  random_source stimulus_random;
  random_source video_idle_random;
  random_source ring_idle_random;
  scene image;

  video_item_t video_queue[$];
  ring_item_t ring_queue[$];
  int image_row = 0;

  // results
  int errors = 0;
  int printed_errors = 0;
  longint core_edge = 0;
  longint ring_edge = 0;
  int core_since_release = 0;
  int ring_since_release = 0;
  bit core_model_in_reset = 1;
  bit ring_model_in_reset = 1;
  real core_reset_time_ns = 0.0;
  longint core_reset_ring_edge = 0;
  longint core_release_ring_edge = 0;
  bit checking = 0;
  line_record output_line = null;
  int output_index = 0;
  int max_output_latency = -1;
  real max_cycles_per_column = 0.0;
  int checked_lines = 0;
  int checked_values = 0;
  int unchecked_lines = 0;
  int checked_ring_bytes = 0;
  int ring_responses = 0;
  ring_answer_t answers[$];
  logic [7:0] previous_ring_data = 0;
  int revision_answers = 0;
  int first_cycle_revision_answers = 0;
  bit unknown_address_shown = 0;
  bit unknown_address_reset_pending = 0;
  int unknown_address_answers[2] = '{0, 0};
  int unknown_address_sets = 0;
  int unknown_address_clears = 0;
  int unknown_address_reset_clears = 0;
  int unknown_address_cases = 0;
  int path_match_ties = 0;
  int path_side_ties = 0;
  int end_ties = 0;
  int end_levels[LEVELS] = '{default: 0};
  int path_lower_steps[LEVELS] = '{default: 0};
  int path_upper_steps[LEVELS] = '{default: 0};
  int traced_columns = 0;
  int lowest_level = LEVELS;
  int highest_level = -1;
  int level_errors = 0;
  real core_rise_ns = 0.0;
  real last_ring_rise_ns = 0.0;
  int ring_phase_quarters[4] = '{default: 0};
  int pulse_quarters[4] = '{default: 0};

  // shown errors print past the limit, so that a check's own message is not hidden behind the model's
  function automatic void error(string text, bit shown = 0);
    errors++;
    if (printed_errors < 40 || shown) begin
      printed_errors++;
      $display("ERROR %s at %0.3f ns (core edge %0d, ring edge %0d): %s",
               test_name, $realtime, core_edge, ring_edge, text);
    end
  endfunction

  function automatic void intent(bit condition, string text);
    if (!condition)
      error({"test intent not met: ", text});
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ring edges by quarter of the core period after the last core edge
  always @(posedge core_clk)
    core_rise_ns = $realtime;

  always @(posedge ring_clk) begin
    int quarter;
    last_ring_rise_ns = $realtime;
    quarter = int'($floor(($realtime - core_rise_ns) / (core_period_ns / 4.0)));
    ring_phase_quarters[(quarter >= 0 && quarter < 4) ? quarter : 0]++;
  end

  // video driver, one queue item per core cycle
  initial begin
    video_item_t item;
    #0;
    forever begin
      @(posedge core_clk);
      #(core_period_ns / 4.0);
      if (video_queue.size() != 0) begin
        item = video_queue.pop_front();
      end else begin
        item.valid = 0;
        item.frame_start = 0;
        item.line_start = 0;
        item.left = int'(video_idle_random.next() & 8'hff);
        item.right = int'(video_idle_random.next() & 8'hff);
        item.reset = KEEP;
      end
      if (item.reset == ASSERT) begin
        core_rst_n = 0;
        core_reset_time_ns = $realtime;
        core_reset_ring_edge = ring_edge;
        link.core_reset_assert($realtime);
      end else if (item.reset == RELEASE) begin
        core_rst_n = 1;
        core_release_ring_edge = ring_edge;
        link.core_reset_release($realtime, $realtime + 0.75 * core_period_ns);
      end else if (item.reset == PULSE) begin
        // a reset shorter than a core cycle: asserted a quarter period after this edge, released before the next
        core_rst_n = 0;
        core_reset_time_ns = $realtime;
        core_reset_ring_edge = ring_edge;
        link.core_reset_assert($realtime);
        fork
          begin
            #(core_period_ns / 2.0);
            core_rst_n = 1;
            core_release_ring_edge = ring_edge;
            link.core_reset_release($realtime, $realtime + 0.25 * core_period_ns);
          end
        join_none
      end
      vid_valid = item.valid;
      vid_frame_start = item.frame_start;
      vid_line_start = item.line_start;
      vid_left = 8'(item.left);
      vid_right = 8'(item.right);
    end
  end

  // ring driver, one queue item per ring cycle
  initial begin
    ring_item_t item;
    #0;
    forever begin
      @(posedge ring_clk);
      #10.0;
      if (ring_queue.size() != 0) begin
        item = ring_queue.pop_front();
      end else begin
        item.valid = 0;
        item.start = 0;
        item.data = int'(ring_idle_random.next() & 8'hff);
        item.reset = KEEP;
      end
      if (item.reset == ASSERT) begin
        ring_rst_n = 0;
        link.ring_reset_assert($realtime);
      end else if (item.reset == RELEASE) begin
        ring_rst_n = 1;
        link.ring_reset_release($realtime);
      end
      ring_in_valid = item.valid;
      ring_in_start = item.start;
      ring_in_data = 8'(item.data);
    end
  end

  // core monitor: outputs registered at the last rising edge, inputs sampled at the next
  always @(negedge core_clk) begin
    core_edge++;
    if (!core_rst_n)
      core_since_release = 0;
    else if (core_since_release < 1000000)
      core_since_release++;
    if (!core_rst_n && !core_model_in_reset) begin
      video.reset(core_reset_time_ns);
      output_line = null;
      core_model_in_reset = 1;
    end
    if (core_rst_n)
      core_model_in_reset = 0;
    if (checking)
      check_disparity();
    if (core_rst_n && core_since_release >= 3)
      video.step(core_edge, $realtime + core_period_ns / 2.0, vid_valid, vid_frame_start,
                 vid_line_start, int'(vid_left), int'(vid_right));
  end

  function automatic void check_disparity();
    line_record line;
    int column;

    // the chains are stitched after placement, so a netlist drives the last flop of each chain here
    if ($isunknown(scan_out))
      error($sformatf("scan_out is %b, expected a known value", scan_out));

    if (output_line == null) begin
      if (disp_valid === 1'b1) begin
        if (video.expected.size() == 0) begin
          error($sformatf("disparity with no line expected (column %0d row %0d)", disp_column, disp_row));
          return;
        end
        output_line = video.expected.pop_front();
        output_index = 0;
        output_line.first_output_edge = core_edge;
        begin
          int latency = int'(core_edge - output_line.complete_edge);
          if (latency < 1 || latency > MAX_LATENCY)
            error($sformatf("row %0d: first disparity %0d cycles after the last pixel pair, expected 1 to %0d",
                            output_line.row, latency, MAX_LATENCY));
          if (latency != PIPELINE_LATENCY)
            error($sformatf("row %0d: latency %0d differs from the pipeline's %0d at %0d levels",
                            output_line.row, latency, PIPELINE_LATENCY, LEVELS));
          if (latency > max_output_latency)
            max_output_latency = latency;
        end
      end else begin
        if (disp_valid !== 1'b0 || disp_frame_start !== 1'b0 || disp_line_start !== 1'b0 ||
            disp_value !== 7'd0 || disp_occluded !== 1'b0 || disp_column !== 10'd0 || disp_row !== 11'd0)
          error($sformatf("disparity outputs not idle: valid %b frame %b line %b value %h occluded %b column %h row %h",
                          disp_valid, disp_frame_start, disp_line_start, disp_value, disp_occluded,
                          disp_column, disp_row));
        if (video.expected.size() != 0 && core_edge > video.expected[0].complete_edge + MAX_LATENCY) begin
          line = video.expected.pop_front();
          error($sformatf("row %0d (length %0d, complete at edge %0d): no output within %0d cycles",
                          line.row, line.settings.length, line.complete_edge, MAX_LATENCY));
        end
        return;
      end
    end

    line = output_line;
    column = line.settings.length - 1 - output_index;
    if (disp_valid !== 1'b1) begin
      error($sformatf("row %0d: output stopped at column %0d", line.row, column));
      output_line = null;
      return;
    end
    if (disp_column !== 10'(column) || disp_row !== 11'(line.row) ||
        disp_line_start !== (output_index == 0) ||
        disp_frame_start !== (output_index == 0 && line.frame_mark))
      error($sformatf("row %0d column %0d: seen column %0d row %0d line_start %b frame_start %b, expected line_start %b frame_start %b",
                      line.row, column, disp_column, disp_row, disp_line_start, disp_frame_start,
                      output_index == 0, output_index == 0 && line.frame_mark));
    check_level(line, column);
    if (line.known) begin
      if (disp_value !== 7'(line.result.value[column]) || disp_occluded !== line.result.occluded[column])
        error($sformatf("row %0d column %0d (%s): seen value %0d occluded %b, expected %0d occluded %b",
                        line.row, column, settings_text(line.settings), $signed(disp_value), disp_occluded,
                        line.result.value[column], line.result.occluded[column]));
      checked_values++;
    end
    output_index++;
    if (output_index == line.settings.length) begin
      real cycles = real'(core_edge - line.first_output_edge + 1) / real'(line.settings.length);
      if (cycles > max_cycles_per_column)
        max_cycles_per_column = cycles;
      if (line.known) begin
        checked_lines++;
        path_match_ties += line.result.match_ties;
        path_side_ties += line.result.side_ties;
        end_ties += (line.result.end_ties != 0);
        end_levels[line.result.end_level]++;
        foreach (path_lower_steps[d]) begin
          path_lower_steps[d] += line.result.lower_steps[d];
          path_upper_steps[d] += line.result.upper_steps[d];
        end
      end else
        unchecked_lines++;
      output_line = null;
    end
  endfunction

  // the output register takes the traceback's level in each of its columns, less HALF_LEVELS plus the offset,
  // so the level is read back modulo 128 from the value without reference to the model
  function automatic void check_level(line_record line, int column);
    int level;
    if ($isunknown(disp_value))
      return;
    level = (int'(disp_value) + HALF_LEVELS - line.settings.offset) & 7'h7f;
    traced_columns++;
    if (level < lowest_level)
      lowest_level = level;
    if (level > highest_level)
      highest_level = level;
    if (level >= LEVELS) begin
      level_errors++;
      error($sformatf("row %0d column %0d: traceback level %0d outside 0 to %0d (value %0d, offset %0d)",
                      line.row, column, level, LEVELS - 1, $signed(disp_value), line.settings.offset),
            level_errors <= 5);
    end
  endfunction

  // ring monitor
  always @(negedge ring_clk) begin
    bit valid;
    bit start;
    int data;
    int mask;
    int answer;
    ring_edge++;
    if (!ring_rst_n)
      ring_since_release = 0;
    else if (ring_since_release < 1000000)
      ring_since_release++;
    if (!ring_rst_n && !ring_model_in_reset) begin
      ring.reset();
      ring_model_in_reset = 1;
      unknown_address_reset_pending = 1;
    end
    if (ring_rst_n)
      ring_model_in_reset = 0;
    if (checking) begin
      ring.expected_at(ring_edge, $realtime, valid, start, data, mask, answer);
      if (ring_out_valid !== valid || ring_out_start !== start ||
          (ring_out_data & 8'(mask)) !== (8'(data) & 8'(mask)) || $isunknown(ring_out_data))
        error($sformatf("ring_out valid %b start %b data %h, expected valid %b start %b data %h (mask %h)",
                        ring_out_valid, ring_out_start, ring_out_data, valid, start, data[7:0], mask[7:0]));
      checked_ring_bytes++;
      if (valid)
        ring_responses++;
      if (answer >= 0)
        check_answer(answer, {previous_ring_data, ring_out_data});
      previous_ring_data = ring_out_data;
    end
    ring.step(ring_edge, $realtime + ring_period_ns / 2.0, ring_rst_n && ring_since_release >= 3,
              ring_in_valid, ring_in_start, int'(ring_in_data));
  end

  // answers that the interface fixes, checked apart from the model
  function automatic void check_answer(int address, logic [15:0] value);
    ring_answer_t record;
    record.ring_edge = ring_edge;
    record.address = address;
    record.value = int'(value);
    // the low byte of an answer leaves seven ring edges after its header
    record.header_since_release = ring_since_release - 7;
    answers.push_back(record);
    if (address == ADDRESS_REVISION) begin
      revision_answers++;
      if (record.header_since_release == 3)
        first_cycle_revision_answers++;
      if (value !== RELEASE_REVISION)
        error($sformatf("REVISION answered %h, expected %h", value, RELEASE_REVISION));
    end else if (address > ADDRESS_REVISION && value !== 16'h0000) begin
      error($sformatf("address %h answered %h, expected 0", 8'(address), value));
    end

    // unknown_address changes as the STATUS answers show them, a ring reset counted apart
    if (address == ADDRESS_STATUS && !$isunknown(value[UNKNOWN_ADDRESS])) begin
      bit shown = value[UNKNOWN_ADDRESS];
      unknown_address_answers[shown]++;
      if (shown && !unknown_address_shown)
        unknown_address_sets++;
      else if (!shown && unknown_address_shown && unknown_address_reset_pending)
        unknown_address_reset_clears++;
      else if (!shown && unknown_address_shown)
        unknown_address_clears++;
      unknown_address_shown = shown;
      unknown_address_reset_pending = 0;
    end
  endfunction

  // answers of the packets queued so far, once the last has left, and an empty record for the next
  task automatic collect_answers(output ring_answer_t records[$]);
    ring_idle(8);
    ring_wait();
    records = answers;
    answers.delete();
  endtask

  // unknown_address in each STATUS answer of records, oldest first
  function automatic string unknown_address_trace(ring_answer_t records[$]);
    string text = "";
    foreach (records[i])
      if (records[i].address == ADDRESS_STATUS)
        text = {text, ((records[i].value >> UNKNOWN_ADDRESS) & 1) ? "1" : "0"};
    return text;
  endfunction

  // the STATUS answers to the packets queued since the last collection must show unknown_address as expected
  task automatic check_unknown_address(string name, string expected);
    ring_answer_t records[$];
    string seen;
    collect_answers(records);
    seen = unknown_address_trace(records);
    if (seen != expected)
      error($sformatf("%s: unknown_address %s in the STATUS answers, expected %s", name, seen, expected));
    else
      unknown_address_cases++;
  endtask

  function automatic void report_unknown_address();
    $display("unknown_address: %0d cases, %0d sets, %0d clears, %0d ring reset clears, %0d STATUS answers set, %0d clear; model %0d sets, %0d clears",
             unknown_address_cases, unknown_address_sets, unknown_address_clears, unknown_address_reset_clears,
             unknown_address_answers[1], unknown_address_answers[0], ring.unknown_address_sets,
             ring.unknown_address_clears);
  endfunction

  // pad steps: the steps that census_align gives after a line's last column, up to the next line's first column
  // or the end of the run, are PAD_STEPS after a complete line and none after any other column
  bit align_done = 0;
  int align_lines = 0;
  int align_windows = 0;
  int align_complete_windows = 0;
  bit align_open = 0;
  bit align_open_last = 0;
  int align_open_columns = 0;
  int align_idle_steps = 0;
  int align_columns = 0;
  bit align_sampled_valid = 0;
  bit align_sampled_first = 0;
  bit align_sampled_last = 0;

  function automatic void close_align_window(bit line_end);
    int expected = align_open_last ? PAD_STEPS : 0;
    if (align_idle_steps != expected) begin
      if (align_open_last)
        error($sformatf("census_align gave %0d pad steps after a complete line of %0d columns, expected %0d",
                        align_idle_steps, align_open_columns, expected), 1);
      else if (line_end)
        error($sformatf("census_align gave %0d steps after a line of %0d columns without a last column, expected 0",
                        align_idle_steps, align_open_columns), 1);
      else
        error($sformatf("census_align gave %0d steps between columns %0d and %0d of a line, expected 0",
                        align_idle_steps, align_open_columns - 1, align_open_columns), 1);
    end
    if (line_end) begin
      align_windows++;
      align_complete_windows += align_open_last;
    end
    align_open = 0;
  endfunction

  // the step seen here answers the column inputs sampled at the last rising edge
  always @(negedge core_clk) begin
    if (!align_reset_n) begin
      align_open = 0;
    end else if (align_sampled_valid) begin
      if (align_step !== 1'b1)
        error("census_align gave no step for a column");
      if (align_sampled_first)
        align_columns = 0;
      align_columns++;
      if (align_open)
        close_align_window(align_sampled_first);
      align_open = 1;
      align_open_last = align_sampled_last;
      align_open_columns = align_columns;
      align_idle_steps = 0;
    end else if (align_step === 1'b1) begin
      align_idle_steps++;
    end
    align_sampled_valid = align_valid;
    align_sampled_first = align_first;
    align_sampled_last = align_last;
  end

  task automatic align_drive(bit valid, bit first, bit last);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    align_valid = valid;
    align_first = first;
    align_last = last;
  endtask

  task automatic align_idle(int cycles);
    repeat (cycles)
      align_drive(0, 0, 0);
  endtask

  task automatic align_line(int length, bit complete, int spacing = 0);
    for (int column = 0; column < length; column++) begin
      align_drive(1, column == 0, complete && column == length - 1);
      if (column != length - 1)
        align_idle(spacing);
    end
    align_lines++;
  endtask

  // the closest line spacing is a first column right behind the last pad step
  initial begin
    #1;
    repeat (3)
      @(posedge core_clk);
    #(core_period_ns / 4.0);
    align_reset_n = 1;
    align_idle(4);
    align_line(1, 1);
    align_idle(PAD_STEPS + 6);
    align_line(2, 1);
    align_idle(PAD_STEPS);
    align_line(7, 1, 2);
    align_idle(PAD_STEPS + 1);
    align_line(5, 0);
    align_idle(PAD_STEPS + 6);
    align_line(MAX_COLUMNS / 12, 1);
    align_idle(FLUSH_CYCLES);
    align_line(33, 1);
    align_idle(PAD_STEPS + 10);
    align_done = 1;
  end

  // the last line's window runs to the end of the run
  task automatic finish_pad_steps();
    while (!align_done)
      @(posedge core_clk);
    if (align_open)
      close_align_window(1);
    if (align_windows != align_lines || align_complete_windows != align_lines - 1)
      error($sformatf("census_align: %0d line ends checked (%0d complete), expected %0d (%0d complete)",
                      align_windows, align_complete_windows, align_lines, align_lines - 1));
    $display("pad steps: %0d line ends of census_align checked, %0d complete lines with %0d pad steps each",
             align_windows, align_complete_windows, PAD_STEPS);
  endtask

  // traceback unit
  localparam logic [1:0] MATCH = 2'd0;
  localparam logic [1:0] LOWER = 2'd1;
  localparam logic [1:0] UPPER = 2'd2;

  // the 6-bit level names exactly the row at 64 levels and steps modulo 64 there, while at 48 levels a step
  // past an edge lane keeps the level
  localparam bit LEVEL_WRAPS = (1 << TRACE_LEVEL_BITS) == LEVELS;

  typedef struct {
    int value;
    bit occluded;
    int column;
    int row;
    bit line_start;
    bit frame_start;
    int outward;
  } traced_column_t;

  traced_column_t traceback_expected[$];
  random_source traceback_random;
  bit traceback_done = 0;
  bit traceback_in_line = 0;
  int traceback_lines = 0;
  int traceback_columns = 0;
  int traceback_mismatches = 0;
  int traceback_upper_edge = 0;
  int traceback_lower_edge = 0;

  function automatic int traced_step(int level, logic [1:0] pointer);
    int target = level + ((pointer == UPPER) ? 1 : (pointer == LOWER) ? -1 : 0);
    if (target >= 0 && target < LEVELS)
      return target;
    return LEVEL_WRAPS ? (target + LEVELS) % LEVELS : level;
  endfunction

  function automatic logic [1:0] pointer_code(byte letter);
    case (letter)
      "U": return UPPER;
      "D": return LOWER;
      default: return MATCH;
    endcase
  endfunction

  function automatic logic [2*LEVELS-1:0] random_pointer_word();
    logic [2*LEVELS-1:0] word;
    for (int lane = 0; lane < LEVELS; lane++)
      word[2*lane +: 2] = 2'(traceback_random.range(0, 2));
    return word;
  endfunction

  function automatic string random_path(int length);
    string letters = "MDU";
    string path = "";
    for (int i = 0; i < length; i++) begin
      int pick = traceback_random.range(0, 2);
      path = {path, letters.substr(pick, pick)};
    end
    return path;
  endfunction

  // outputs registered at the last rising edge, one column per cycle from a line's first column on
  always @(negedge core_clk) begin
    if (traceback_reset_n && traceback_disp_valid !== 1'b0) begin
      if (traceback_expected.size() == 0) begin
        error($sformatf("traceback unit: column %0d with no column expected", traceback_disp_column), 1);
      end else begin
        traced_column_t expected;
        expected = traceback_expected.pop_front();
        if (traceback_disp_valid !== 1'b1 || $signed(traceback_disp_value) !== expected.value ||
            traceback_disp_occluded !== expected.occluded || traceback_disp_column !== expected.column ||
            traceback_disp_row !== expected.row || traceback_disp_line_start !== expected.line_start ||
            traceback_disp_frame_start !== expected.frame_start) begin
          string cause;
          cause = "";
          traceback_mismatches++;
          if (expected.outward > 0)
            cause = $sformatf(" after an upper step at level %0d", LEVELS - 1);
          else if (expected.outward < 0)
            cause = " after a lower step at level 0";
          error($sformatf("traceback unit: row %0d column %0d%s gave disparity %0d occluded %b column %0d line start %b frame start %b, expected disparity %0d occluded %b column %0d line start %b frame start %b",
                          expected.row, expected.column, cause, $signed(traceback_disp_value),
                          traceback_disp_occluded, traceback_disp_column, traceback_disp_line_start,
                          traceback_disp_frame_start, expected.value, expected.occluded, expected.column,
                          expected.line_start, expected.frame_start), traceback_mismatches == 1);
        end
        traceback_columns++;
        traceback_upper_edge += (expected.outward > 0);
        traceback_lower_edge += (expected.outward < 0);
      end
      traceback_in_line = traceback_expected.size() != 0 && !traceback_expected[0].line_start;
    end else if (traceback_in_line) begin
      error($sformatf("traceback unit: no output where column %0d of row %0d was due",
                      traceback_expected[0].column, traceback_expected[0].row), 1);
      traceback_in_line = 0;
    end
  end

  task automatic traceback_drive(bit handover, bit last, bit best, logic [2*LEVELS-1:0] word);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    traceback_handover = handover;
    traceback_last = last;
    traceback_best_valid = best;
    traceback_word = word;
  endtask

  task automatic traceback_idle(int cycles);
    repeat (cycles)
      traceback_drive(0, 0, 0, random_pointer_word());
  endtask

  // path holds a line's pointers from its last column down to column 0 (U upper, D lower, M match), each in the
  // lane that the line reaches there; the other lanes carry random codes and the idle cycles random words
  task automatic traceback_line(int start_level, string path, int offset, bit frame);
    int last_column = path.len() - 1;
    int row = traceback_random.range(0, 1079);
    int level = start_level;
    int outward = 0;
    logic [2*LEVELS-1:0] words[$];

    for (int column = last_column; column >= 0; column--) begin
      traced_column_t expected;
      logic [1:0] pointer;
      pointer = pointer_code(path[last_column - column]);
      if (column != last_column) begin
        logic [2*LEVELS-1:0] word;
        word = random_pointer_word();
        word[2*level +: 2] = pointer;
        words.push_back(word);
      end
      expected.value = level - HALF_LEVELS + offset;
      expected.occluded = pointer != MATCH;
      expected.column = column;
      expected.row = row;
      expected.line_start = column == last_column;
      expected.frame_start = frame && column == last_column;
      expected.outward = outward;
      traceback_expected.push_back(expected);
      outward = (pointer == UPPER && level == LEVELS - 1) ? 1 : (pointer == LOWER && level == 0) ? -1 : 0;
      level = traced_step(level, pointer);
    end

    // descriptor, last column, then the argmin result three cycles later and the words of columns last - 1
    // down to 0, the first one on the edge after the loop takes the start level
    traceback_frame = frame;
    traceback_row = 11'(row);
    traceback_offset = 6'(offset);
    traceback_last_column = 10'(last_column);
    traceback_drive(1, 0, 0, random_pointer_word());
    traceback_idle(1);
    traceback_drive(0, 1, 0, random_pointer_word());
    traceback_idle(2);
    traceback_best_level = TRACE_LEVEL_BITS'(start_level);
    traceback_best_pointer = pointer_code(path[0]);
    traceback_drive(0, 0, 1, random_pointer_word());
    traceback_idle(1);
    foreach (words[i])
      traceback_drive(0, 0, 0, words[i]);
    traceback_idle(4);
    traceback_lines++;
  endtask

  initial begin
    #1;
    traceback_random = new(seed + 3000);
    if (test_name == "levels") begin
      repeat (3)
        @(posedge core_clk);
      #(core_period_ns / 4.0);
      traceback_reset_n = 1;
      traceback_idle(4);
      traceback_line(LEVELS - 1, "UUUDUUMDDUMUUM", 0, 1);
      traceback_line(0, "DDDUDDMUUDMDDM", -5, 0);
      traceback_line(2, "DDDUDDMDUUUMUD", 31, 0);
      traceback_line(LEVELS - 2, "UUUDDUUUMUDUU", -32, 0);
      traceback_line(0, "D", 7, 1);
      traceback_line(LEVELS - 1, "U", -7, 0);
      for (int i = 0; i < 4; i++)
        traceback_line((i % 2 == 0) ? LEVELS - 1 : 0, random_path(40), traceback_random.range(-32, 31), i == 0);
    end
    traceback_done = 1;
  end

  task automatic finish_traceback_unit();
    string outcome = LEVEL_WRAPS ? "wrapped" : "kept";
    if (test_name != "levels")
      return;
    while (!traceback_done)
      @(posedge core_clk);
    if (traceback_expected.size() != 0)
      error($sformatf("traceback unit: %0d columns never came out", traceback_expected.size()));
    intent(traceback_upper_edge >= 4 && traceback_lower_edge >= 4,
           $sformatf("traceback unit: %0d upper steps at level %0d and %0d lower steps at level 0",
                     traceback_upper_edge, LEVELS - 1, traceback_lower_edge));
    $display("traceback unit: %0d lines, %0d columns checked, %0d upper steps at level %0d and %0d lower steps at level 0 %s",
             traceback_lines, traceback_columns, traceback_upper_edge, LEVELS - 1, traceback_lower_edge, outcome);
  endtask

  // watchdog
  initial begin
    #1;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload")
      watchdog_ns = 1.0e6;
    else if (test_name == "levels")
      watchdog_ns = 4.0e6;
    #(watchdog_ns);
    error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // video stimulus

  function automatic video_item_t video_idle_item();
    video_item_t item;
    item.valid = 0;
    item.frame_start = 0;
    item.line_start = 0;
    item.left = int'(stimulus_random.next() & 8'hff);
    item.right = int'(stimulus_random.next() & 8'hff);
    item.reset = KEEP;
    return item;
  endfunction

  task automatic video_idle(int cycles);
    repeat (cycles)
      video_queue.push_back(video_idle_item());
  endtask

  task automatic video_raw(bit valid, bit frame_start, bit line_start, int left, int right);
    video_item_t item = video_idle_item();
    item.valid = valid;
    item.frame_start = frame_start;
    item.line_start = line_start;
    if (valid) begin
      item.left = left;
      item.right = right;
    end
    video_queue.push_back(item);
  endtask

  task automatic video_pair(int column, bit frame_start = 0, bit line_start = 0);
    video_raw(1, frame_start, line_start, image.left(image_row, column), image.right(image_row, column));
  endtask

  // pairs for columns first to last of the current image row, with flags on the first if asked
  task automatic video_pairs(int first, int last, bit frame_start, bit line_start, int spacing = 0);
    for (int column = first; column <= last; column++) begin
      video_pair(column, column == first && frame_start, column == first && line_start);
      if (column != last)
        video_idle(spacing);
    end
  endtask

  task automatic video_line(int length, bit frame_start = 0, int gap = NORMAL_GAP);
    if (frame_start)
      image_row = 0;
    video_pairs(0, length - 1, frame_start, 1);
    video_idle(gap);
    image_row++;
  endtask

  task automatic video_frame(int lines, int length, int gap = NORMAL_GAP);
    for (int i = 0; i < lines; i++)
      video_line(length, i == 0, gap);
  endtask

  // waits for a core edge whose reset assertion, a quarter period after it, falls in the given quarter of the core
  // period after a ring edge, then pulses the reset
  task automatic video_core_reset_pulse(int quarter);
    int waited = 0;
    forever begin
      real assertion_ns;
      real ring_rise_ns;
      @(posedge core_clk);
      #(core_period_ns / 8.0);
      assertion_ns = core_rise_ns + core_period_ns / 4.0;
      ring_rise_ns = last_ring_rise_ns;
      while (ring_rise_ns + ring_period_ns <= assertion_ns)
        ring_rise_ns += ring_period_ns;
      if (int'($floor((assertion_ns - ring_rise_ns) / (core_period_ns / 4.0))) == quarter && video_queue.size() == 0)
        break;
      waited++;
      if (waited > 100000) begin
        error($sformatf("no core edge within 100000 cycles puts a reset in quarter %0d after a ring edge", quarter), 1);
        return;
      end
    end
    begin
      video_item_t item = video_idle_item();
      item.reset = PULSE;
      video_queue.push_back(item);
    end
    pulse_quarters[quarter]++;
  endtask

  task automatic video_core_reset(int cycles);
    video_item_t item = video_idle_item();
    item.reset = ASSERT;
    video_queue.push_back(item);
    video_idle(cycles - 1);
    item = video_idle_item();
    item.reset = RELEASE;
    video_queue.push_back(item);
  endtask

  task automatic video_wait();
    while (video_queue.size() != 0)
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // ring stimulus

  task automatic ring_raw(bit valid, bit start, int data);
    ring_item_t item;
    item.valid = valid;
    item.start = start;
    item.data = data;
    item.reset = KEEP;
    ring_queue.push_back(item);
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles)
      ring_raw(0, 0, int'(stimulus_random.next() & 8'hff));
  endtask

  task automatic ring_packet(int header, int address, int data, int gap = 1);
    ring_raw(1, 1, header);
    ring_raw(1, 0, address);
    ring_raw(1, 0, (data >> 8) & 8'hff);
    ring_raw(1, 0, data & 8'hff);
    ring_idle(gap);
  endtask

  task automatic ring_stray_bytes(int count, int start_percent);
    for (int i = 0; i < count; i++) begin
      bit start = stimulus_random.chance(start_percent);
      int data = int'(stimulus_random.next() & 8'hff);
      ring_raw(1, start, data);
    end
  endtask

  task automatic ring_write(int address, int data, int gap = 1);
    ring_packet(8'h80 | NODE, address, data, gap);
  endtask

  task automatic ring_read(int address, int gap = 1);
    ring_packet(NODE, address, int'(stimulus_random.next() & 16'hffff), gap);
  endtask

  task automatic ring_settings(int penalty_left, int penalty_right, int offset, int length);
    ring_write(ADDRESS_PENALTY_LEFT, penalty_left);
    ring_write(ADDRESS_PENALTY_RIGHT, penalty_right);
    ring_write(ADDRESS_OFFSET, offset & 6'h3f);
    ring_write(ADDRESS_LINE_LENGTH, length);
  endtask

  task automatic ring_reset(int cycles);
    ring_item_t item;
    item.valid = 0;
    item.start = 0;
    item.data = 0;
    item.reset = ASSERT;
    ring_queue.push_back(item);
    ring_idle(cycles - 1);
    item.reset = RELEASE;
    ring_queue.push_back(item);
  endtask

  task automatic ring_wait();
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic wait_settled();
    ring_wait();
    while (!link.settled($realtime))
      @(posedge core_clk);
  endtask

  task automatic drain();
    video_wait();
    ring_wait();
    while (video.expected.size() != 0 || output_line != null)
      @(posedge core_clk);
    repeat (MAX_LATENCY + 8)
      @(posedge core_clk);
    repeat (8)
      @(posedge ring_clk);
  endtask

  task automatic power_up();
    // a falling edge on both resets, so that the asynchronous resets act before the first clock edge
    core_rst_n = 0;
    ring_rst_n = 0;
    core_reset_time_ns = $realtime;
    link.core_reset_assert($realtime);
    link.ring_reset_assert($realtime);
    repeat (2)
      @(posedge ring_clk);
    @(posedge core_clk);
    checking = 1;
    video_idle(4);
    ring_idle(2);
    begin
      ring_item_t item;
      item.valid = 0;
      item.start = 0;
      item.data = 0;
      item.reset = RELEASE;
      ring_queue.push_back(item);
    end
    begin
      video_item_t item = video_idle_item();
      item.reset = RELEASE;
      video_queue.push_back(item);
    end
    wait_settled();
  endtask

  function automatic int dropped(int cause);
    return video.dropped[cause];
  endfunction

  task automatic finish(int minimum_values, int minimum_ring_bytes = 0);
    drain();
    finish_pad_steps();
    finish_traceback_unit();
    if (traced_columns < checked_values)
      error($sformatf("traceback level read back in %0d columns of %0d checked", traced_columns, checked_values));
    foreach (video.problems[i])
      error({"stimulus: ", video.problems[i]});
    if (checked_values < minimum_values)
      error($sformatf("only %0d disparities checked, expected at least %0d", checked_values, minimum_values));
    if (ring_responses < minimum_ring_bytes)
      error($sformatf("only %0d ring bytes seen, expected at least %0d", ring_responses, minimum_ring_bytes));
    if (unchecked_lines != 0)
      error($sformatf("%0d output lines with unknown line-buffer contents were not checked", unchecked_lines));
    intent(ring_phase_quarters[0] > 0 && ring_phase_quarters[1] > 0 && ring_phase_quarters[2] > 0
           && ring_phase_quarters[3] > 0, "ring edges in every quarter of the core period");
    $display("ring period %0.3f ns, ring edges by quarter of the core period after a core edge: %0d %0d %0d %0d",
             ring_period_ns, ring_phase_quarters[0], ring_phase_quarters[1], ring_phase_quarters[2],
             ring_phase_quarters[3]);
    $display("test %s seed %0d: %0d lines, %0d disparities, %0d ring bytes checked, %0d core cycles, %0d errors",
             test_name, seed, checked_lines, checked_values, checked_ring_bytes, core_edge, errors);
    $display("ties on traced paths: %0d match, %0d lower and upper, %0d lines with tied end levels",
             path_match_ties, path_side_ties, end_ties);
    report_unknown_address();
    if (traced_columns != 0)
      $display("traceback levels %0d to %0d in %0d columns", lowest_level, highest_level, traced_columns);
    else
      $display("traceback levels: no disparity output");
    if (errors == 0 && max_output_latency >= 0) begin
      $display("FIGURE cycles_per_column %0.3f", max_cycles_per_column);
      $display("FIGURE output_latency %0d", max_output_latency);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // tests

  task automatic test_workload();
    image = new(seed, TEXTURE);
    video_frame(12, MAX_COLUMNS, 1200 - MAX_COLUMNS);
    finish(12 * MAX_COLUMNS);
  endtask

  // whether a read one ring cycle behind a clear of FLAG_ERROR shows the bit low, the clear coming
  // right behind a read or write of address, or after idle if address is negative
  task automatic clear_seen(int address, bit write, output bit seen);
    int values[$];
    video_raw(0, 0, 1, 0, 0);
    video_wait();
    ring_idle(24);
    ring_wait();
    answers.delete();
    if (address >= 0 && write)
      ring_write(address, 16'hffff, 0);
    else if (address >= 0)
      ring_read(address, 0);
    ring_write(ADDRESS_STATUS, 1 << FLAG_ERROR, 1);
    ring_read(ADDRESS_STATUS, 8);
    ring_wait();
    foreach (answers[i])
      if (answers[i].address == ADDRESS_STATUS)
        values.push_back(answers[i].value);
    if (address == ADDRESS_STATUS && !write && values.size() == 3)
      void'(values.pop_front());
    seen = 0;
    intent(values.size() == 2, $sformatf("%0d status answers, expected 2", values.size()));
    if (values.size() == 2) begin
      intent(((values[0] >> FLAG_ERROR) & 1) == 1, "FLAG_ERROR set when its clear is answered");
      seen = ((values[1] >> FLAG_ERROR) & 1) == 0;
    end
  endtask

  task automatic test_ring();
    int headers[8] = '{8'h14, 8'h16, 8'h00, 8'h3f, 8'h55, 8'hd5, 8'h94, 8'h35};
    int quiet_writes[5] = '{ADDRESS_REVISION, 6, 7, 8'h80, 8'hff};
    int quiet_reads[10] = '{0, 1, 2, 3, 4, ADDRESS_REVISION, 6, 7, 8'h80, 8'hff};
    int unknown_addresses[4] = '{6, 7, 8'h80, 8'hff};
    bit seen;

    // defaults and unknown addresses
    for (int address = 0; address < 8; address++)
      ring_read(address);
    ring_read(8'h7f);
    ring_read(8'hff);

    // every register, unused bits set
    ring_write(ADDRESS_PENALTY_LEFT, 16'hffe5);
    ring_write(ADDRESS_PENALTY_RIGHT, 16'h0000);
    ring_write(ADDRESS_OFFSET, 16'h1f20);
    ring_write(ADDRESS_LINE_LENGTH, 16'h0040);
    for (int address = 0; address < 5; address++)
      ring_read(address);
    ring_write(ADDRESS_PENALTY_LEFT, 16'h003f);
    ring_write(ADDRESS_PENALTY_RIGHT, 16'h00c1);
    ring_write(ADDRESS_OFFSET, 16'h001f);
    ring_write(ADDRESS_LINE_LENGTH, 16'h03c0);
    for (int address = 0; address < 4; address++)
      ring_read(address);
    ring_wait();
    intent(ring.registers.penalty_left == 63 && ring.registers.penalty_right == 1 &&
           ring.registers.offset == 31 && ring.registers.length == 960, "register writes");

    // refused lengths
    ring_write(ADDRESS_LINE_LENGTH, 16'h0000);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, 16'h0080);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_LINE_LENGTH, 961);
    ring_write(ADDRESS_LINE_LENGTH, 16'h03ff);
    ring_write(ADDRESS_LINE_LENGTH, 16'h0400);
    ring_read(ADDRESS_LINE_LENGTH);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_LINE_LENGTH, 1);
    ring_read(ADDRESS_LINE_LENGTH);
    ring_write(ADDRESS_LINE_LENGTH, 16'hfc40);
    ring_read(ADDRESS_LINE_LENGTH);
    ring_write(ADDRESS_STATUS, 16'hff7f);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, 16'h0080);
    ring_read(ADDRESS_STATUS);
    ring_wait();
    intent(ring.registers.length == 64 && ring.refused == 0, "refused lengths");

    // REVISION and unknown addresses change nothing
    ring_write(ADDRESS_STATUS, 16'h0000);
    ring_write(ADDRESS_REVISION, 16'hffff);
    ring_write(ADDRESS_REVISION, 16'h1234);
    ring_write(6, 16'h00ff);
    ring_write(7, 16'h0012);
    ring_write(8'h80, 16'h0001);
    ring_write(8'hff, 16'hffff);
    for (int address = 0; address < 8; address++)
      ring_read(address);
    ring_read(8'hff);
    ring_wait();
    intent(ring.registers.penalty_left == 63 && ring.registers.penalty_right == 1 && ring.registers.offset == 31 &&
           ring.registers.length == 64 && ring.refused == 0, "writes to REVISION and above");
    intent(revision_answers == 4, $sformatf("%0d REVISION answers, expected 4", revision_answers));

    // other nodes and responses pass unchanged
    foreach (headers[i])
      ring_packet(headers[i], ADDRESS_PENALTY_LEFT, 16'h0005);
    ring_read(ADDRESS_PENALTY_LEFT);
    ring_wait();
    intent(ring.registers.penalty_left == 63 && ring.forwarded_packets >= 7, "foreign packets");

    // malformed packets: short, restarted, stray bytes, gaps, start without valid
    ring_raw(1, 1, 8'h80 | NODE);
    ring_raw(1, 0, ADDRESS_PENALTY_LEFT);
    ring_raw(1, 0, 8'h00);
    ring_idle(2);
    ring_raw(1, 1, 8'h80 | NODE);
    ring_raw(1, 0, ADDRESS_PENALTY_LEFT);
    ring_packet(8'h80 | NODE, ADDRESS_PENALTY_RIGHT, 16'h0007);
    ring_raw(1, 0, 8'h12);
    ring_raw(1, 0, 8'h34);
    ring_idle(1);
    ring_raw(1, 1, 8'h80 | NODE);
    ring_idle(1);
    ring_raw(1, 0, ADDRESS_OFFSET);
    ring_raw(1, 0, 8'h00);
    ring_raw(1, 0, 8'h09);
    ring_idle(1);
    ring_raw(0, 1, 8'h80 | NODE);
    ring_raw(1, 0, ADDRESS_OFFSET);
    ring_raw(1, 0, 8'h00);
    ring_raw(1, 0, 8'h0b);
    ring_idle(1);
    ring_raw(1, 1, 8'h80 | NODE);
    ring_raw(1, 0, ADDRESS_OFFSET);
    ring_raw(1, 1, 8'h00);
    ring_raw(1, 0, 8'h0c);
    ring_idle(2);
    for (int address = 0; address < 4; address++)
      ring_read(address);
    ring_wait();
    intent(ring.registers.penalty_left == 63 && ring.registers.penalty_right == 7 &&
           ring.registers.offset == 31, "malformed packets");

    // back to back
    ring_write(ADDRESS_PENALTY_LEFT, 16'h0011, 0);
    ring_read(ADDRESS_PENALTY_LEFT, 0);
    ring_write(ADDRESS_OFFSET, 16'h0030, 0);
    ring_read(ADDRESS_OFFSET, 0);
    ring_packet(8'h14, 0, 16'habcd, 0);
    ring_read(ADDRESS_STATUS, 0);
    ring_write(ADDRESS_LINE_LENGTH, 0, 0);
    ring_read(ADDRESS_STATUS, 0);
    ring_write(ADDRESS_STATUS, 16'h0080, 0);
    ring_read(ADDRESS_STATUS, 3);

    // core status bits: flags without valid, an unframed line
    video_idle(10);
    video_raw(0, 0, 1, 0, 0);
    video_idle(10);
    video_raw(1, 0, 1, 1, 2);
    video_idle(20);
    video_wait();
    repeat (4)
      @(posedge ring_clk);
    intent(status.current(FLAG_ERROR) == 1 && status.current(UNFRAMED) == 1, "core status events");
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, 16'h0010);
    ring_read(ADDRESS_STATUS);
    ring_idle(24);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, 16'h003f);
    ring_idle(24);
    ring_read(ADDRESS_STATUS);
    ring_wait();

    // pushes at varied clock phases keep a set bit and clear a named one
    for (int i = 0; i < 16; i++) begin
      video_idle(stimulus_random.range(0, 7));
      video_raw(0, 0, 1, 0, 0);
      video_wait();
      ring_idle(4);
      if (i % 2 == 0)
        ring_write(ADDRESS_PENALTY_LEFT, i);
      else
        ring_write(ADDRESS_STATUS, 16'h002f);
      ring_idle(22);
      ring_read(ADDRESS_STATUS);
      ring_write(ADDRESS_STATUS, 16'h0010);
      ring_idle(22);
      ring_read(ADDRESS_STATUS);
      ring_wait();
      repeat (stimulus_random.range(0, 5))
        @(posedge core_clk);
    end

    // a clear right behind a settings write waits for that write's push, so a read of any register, or a
    // request to REVISION or above, that pushed would hold back a clear as well
    for (int round = 0; round < 4; round++) begin
      clear_seen(-1, 0, seen);
      intent(seen, "clear seen after idle");
      clear_seen(ADDRESS_PENALTY_LEFT, 1, seen);
      intent(!seen, "clear held back by a push");
      foreach (quiet_writes[i]) begin
        clear_seen(quiet_writes[i], 1, seen);
        if (!seen)
          error($sformatf("a clear behind a write to %h was held back, as if the write had pushed",
                          8'(quiet_writes[i])));
      end
      foreach (quiet_reads[i]) begin
        clear_seen(quiet_reads[i], 0, seen);
        if (!seen)
          error($sformatf("a clear behind a read of %h was held back, as if the read had pushed",
                          8'(quiet_reads[i])));
      end
    end

    // unknown_address: every request above 0x05 sets it, a read as well as a write
    ring_idle(8);
    ring_wait();
    answers.delete();
    foreach (unknown_addresses[i])
      for (int write = 0; write < 2; write++) begin
        ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
        ring_read(ADDRESS_STATUS);
        if (write)
          ring_write(unknown_addresses[i], 16'hffff);
        else
          ring_read(unknown_addresses[i]);
        ring_read(ADDRESS_STATUS);
        if (write)
          check_unknown_address($sformatf("write to %h", 8'(unknown_addresses[i])), "001");
        else
          check_unknown_address($sformatf("read of %h", 8'(unknown_addresses[i])), "001");
      end

    // requests to 0x00 to 0x05 leave it, clear or set
    for (int set = 0; set < 2; set++) begin
      ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
      if (set)
        ring_read(6);
      for (int address = 0; address <= ADDRESS_REVISION; address++)
        ring_read(address);
      ring_write(ADDRESS_PENALTY_LEFT, 16'hffd5);
      ring_write(ADDRESS_PENALTY_RIGHT, 16'h0016);
      ring_write(ADDRESS_OFFSET, 16'h0017);
      ring_write(ADDRESS_LINE_LENGTH, 16'h0100);
      ring_write(ADDRESS_LINE_LENGTH, 16'h0000);
      ring_write(ADDRESS_STATUS, 16'hffbf);
      ring_write(ADDRESS_REVISION, 16'hffff);
      ring_read(ADDRESS_STATUS);
      if (set)
        check_unknown_address("requests to 00 to 05, the bit set", "0111");
      else
        check_unknown_address("requests to 00 to 05, the bit clear", "0000");
    end

    // other nodes, responses and malformed sequences with an address byte of 0x06 leave it
    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
    foreach (headers[i])
      ring_packet(headers[i], 6, 16'h0040);
    ring_raw(1, 1, NODE);
    ring_raw(1, 0, 6);
    ring_raw(1, 0, 8'h00);
    ring_idle(2);
    ring_raw(1, 1, 8'h80 | NODE);
    ring_raw(1, 0, 6);
    ring_read(ADDRESS_PENALTY_LEFT);
    ring_raw(1, 1, NODE);
    ring_idle(1);
    ring_raw(1, 0, 6);
    ring_raw(1, 0, 8'h00);
    ring_raw(1, 0, 8'h00);
    ring_idle(1);
    ring_raw(0, 1, NODE);
    ring_raw(1, 0, 6);
    ring_raw(1, 0, 8'h00);
    ring_raw(1, 0, 8'h00);
    ring_idle(1);
    ring_raw(1, 1, 8'h80 | NODE);
    ring_raw(1, 1, 6);
    ring_raw(1, 0, 8'h00);
    ring_raw(1, 0, 8'h00);
    ring_idle(2);
    ring_raw(1, 1, NODE);
    ring_raw(1, 0, 6);
    ring_raw(1, 1, 8'h00);
    ring_raw(1, 0, 8'h00);
    ring_idle(2);
    ring_read(ADDRESS_STATUS);
    check_unknown_address("other nodes, responses and malformed packets to 06", "00");

    // a STATUS write with bit 6 set clears it and answers 0, one with bit 6 clear keeps it
    ring_read(6);
    ring_write(ADDRESS_STATUS, 16'h0000);
    ring_write(ADDRESS_STATUS, 16'hffbf);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS);
    ring_write(ADDRESS_STATUS, 16'h0000);
    ring_write(8'hff, 16'h0000);
    ring_write(ADDRESS_STATUS, 16'hffff);
    ring_read(ADDRESS_STATUS);
    check_unknown_address("STATUS writes", "111000000");

    // a set and a clear in adjacent packets, and a read right behind a set
    ring_read(6, 0);
    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS, 0);
    ring_read(ADDRESS_STATUS, 0);
    ring_write(8'hff, 16'h1234, 0);
    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS, 0);
    ring_read(ADDRESS_STATUS, 0);
    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS, 0);
    ring_read(7, 0);
    ring_read(ADDRESS_STATUS, 0);
    ring_write(ADDRESS_STATUS, 1 << UNKNOWN_ADDRESS, 0);
    ring_write(8'h80, 16'h0040, 0);
    ring_read(ADDRESS_STATUS, 0);
    check_unknown_address("sets and clears back to back", "00000101");
    intent(unknown_address_cases == 13 && unknown_address_sets >= 12 && unknown_address_clears >= 11,
           $sformatf("unknown_address: %0d of 13 cases, %0d sets and %0d clears seen", unknown_address_cases,
                     unknown_address_sets, unknown_address_clears));

    // random packets
    for (int i = 0; i < 150; i++) begin
      int kind = stimulus_random.range(0, 9);
      int header = int'(stimulus_random.next() & 8'hff);
      int address = stimulus_random.range(0, 6);
      int data = int'(stimulus_random.next() & 16'hffff);
      if (kind < 4)
        header = (header & 8'h80) | NODE;
      if (stimulus_random.chance(10))
        address = int'(stimulus_random.next() & 8'hff);
      if (kind == 9) begin
        ring_stray_bytes(stimulus_random.range(1, 6), 30);
        ring_idle(stimulus_random.range(0, 2));
      end else begin
        ring_packet(header, address, data, stimulus_random.range(0, 2));
      end
    end
    ring_read(ADDRESS_STATUS);
    finish(0, 400);
  endtask

  // frames through the settings just written, checked against the model
  task automatic settings_frame(int penalty_left, int penalty_right, int offset, int length, int lines,
                                int gap = NORMAL_GAP);
    ring_read(ADDRESS_STATUS, 0);
    ring_read(ADDRESS_LINE_LENGTH, 0);
    ring_settings(penalty_left, penalty_right, offset, length);
    wait_settled();
    video_frame(lines, length, gap);
    video_wait();
  endtask

  // a scene whose first row puts tied lower and upper neighbours on the traced path
  function automatic void tie_scene(scene_kind_t kind, int penalty_left, int penalty_right, int length);
    for (int candidate = 1; candidate < 2000; candidate++) begin
      scene trial = new(candidate, kind);
      int left[];
      int right[];
      int left_census[];
      int right_census[];
      settings_t trial_settings;
      line_result result;
      left = new[length];
      right = new[length];
      foreach (left[i]) begin
        left[i] = trial.left(0, i);
        right[i] = trial.right(0, i);
      end
      census_line(left, left, left, length, 1, left_census);
      census_line(right, right, right, length, 1, right_census);
      trial_settings.penalty_left = penalty_left;
      trial_settings.penalty_right = penalty_right;
      trial_settings.offset = 0;
      trial_settings.length = length;
      result = trace_line(left_census, right_census, trial_settings);
      if (result.side_ties > 0) begin
        image = trial;
        return;
      end
    end
    error($sformatf("no scene with tied neighbours on the path (penalties %0d/%0d, length %0d)",
                    penalty_left, penalty_right, length));
  endfunction

  task automatic test_settings();
    image = new(seed, TEXTURE);
    settings_frame(0, 0, -32, SHORT_LENGTH, 3);
    settings_frame(63, 63, 31, SHORT_LENGTH, 3);
    settings_frame(0, 63, 0, SHORT_LENGTH, 2);
    settings_frame(63, 0, -1, SHORT_LENGTH, 2);
    image = new(seed, FLAT);
    settings_frame(0, 0, 0, SHORT_LENGTH, 2);
    settings_frame(7, 7, -32, SHORT_LENGTH, 2);
    image = new(seed, STRIPES);
    settings_frame(3, 9, 5, SHORT_LENGTH, 2);
    image = new(seed, NOISE);
    settings_frame(20, 1, 12, SHORT_LENGTH, 2);
    image = new(seed + 1, TEXTURE);
    settings_frame(10, 10, 0, 960, 1);
    drain();
    settings_frame(10, 10, 0, 8, 3);
    settings_frame(5, 6, -3, 960, 1);
    drain();
    settings_frame(1, 2, 3, 1, 4);
    settings_frame(4, 4, 0, 2, 3);
    settings_frame(9, 8, 0, 3, 3);
    settings_frame(12, 11, -9, 33, 3);
    settings_frame(30, 30, 30, 65, 2);
    intent(video.frame_starts == 16 && video.kept_lines == 38, "every settings frame kept");

    // settings written during a frame wait for the next frame start
    settings_frame(9, 9, 2, SHORT_LENGTH, 1);
    ring_settings(40, 50, -20, 32);
    wait_settled();
    video_line(SHORT_LENGTH, 0);
    video_line(SHORT_LENGTH, 0);
    video_wait();
    intent(video.active.penalty_right == 9 && video.active.length == SHORT_LENGTH, "frame keeps its settings");
    video_frame(2, 32);
    video_wait();
    intent(video.active.penalty_right == 50 && video.active.length == 32, "next frame takes the new settings");

    // tie order: match over lower over upper, lowest level at the end
    tie_scene(NOISE, 0, 0, SHORT_LENGTH);
    settings_frame(0, 0, 0, SHORT_LENGTH, 1);
    tie_scene(NOISE, 1, 2, SHORT_LENGTH);
    settings_frame(1, 2, 0, SHORT_LENGTH, 1);
    tie_scene(TEXTURE, 3, 0, 96);
    settings_frame(3, 0, 0, 96, 1);
    drain();
    intent(path_side_ties >= 3 && path_match_ties > 0 && end_ties > 0, "ties on traced paths");
    finish(3600);
  endtask

  // every end level, and paths that step down and up through every lane; rows from 2 on have
  // a full census window, so each frame has three rows
  task automatic test_levels();
    int line_length = 80;
    int frames = 0;
    int levels_seen = 0;
    int lower_seen = 0;
    int upper_seen = 0;

    ring_settings(63, 63, 0, line_length);
    wait_settled();
    for (int level = 0; level < LEVELS; level++) begin
      image = new(seed + level, STEP);
      image.set_step(level - HALF_LEVELS, level - HALF_LEVELS, 0);
      video_frame(3, line_length, FLUSH_CYCLES - 1);
      frames++;
    end
    video_wait();

    // a free lower step brings the path down across the step column, a free upper step up
    for (int direction = 0; direction < 2; direction++) begin
      if (direction == 0)
        ring_settings(0, 8, 0, line_length);
      else
        ring_settings(8, 0, 0, line_length);
      wait_settled();
      for (int level = 0; level < LEVELS; level += 2) begin
        int far = level - HALF_LEVELS + (level / 2) % 2;
        int near = (direction == 0) ? far - 8 : far + 8;
        if (near + HALF_LEVELS < 0 || near + HALF_LEVELS >= LEVELS)
          continue;
        image = new(seed + 100 * (direction + 1) + level, STEP);
        image.set_step(near, far, line_length / 2);
        video_frame(3, line_length, FLUSH_CYCLES - 1);
        frames++;
      end
      video_wait();
    end

    // short segments one or two levels off every level, so that side steps are decided close to their cost,
    // once at low penalties and once at penalties whose sums carry into the upper bits
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0)
        ring_settings(3, 2, 0, line_length);
      else
        ring_settings(37, 43, 0, line_length);
      wait_settled();
      for (int level = 0; level < LEVELS; level++) begin
        image = new(seed + 200 + 100 * pass + level, BUMPS);
        image.set_bumps(level - HALF_LEVELS, 4 + level % 9);
        video_frame(3, line_length, FLUSH_CYCLES - 1);
        frames++;
      end
      video_wait();
    end

    ring_settings(9, 4, -3, line_length);
    wait_settled();
    for (int i = 0; i < 6; i++) begin
      int near = stimulus_random.range(-HALF_LEVELS, HALF_LEVELS - 1);
      int far = stimulus_random.range(-HALF_LEVELS, HALF_LEVELS - 1);
      int column = stimulus_random.range(20, 60);
      image = new(seed + 300 + i, STEP);
      image.set_step(near, far, column);
      video_frame(3, line_length);
      frames++;
    end
    drain();

    foreach (end_levels[d]) begin
      levels_seen += (end_levels[d] != 0);
      lower_seen += (path_lower_steps[d] != 0);
      upper_seen += (path_upper_steps[d] != 0);
    end
    intent(levels_seen == LEVELS, $sformatf("end levels: %0d of %0d seen", levels_seen, LEVELS));
    intent(lower_seen >= LEVELS - 4 && upper_seen >= LEVELS - 8,
           $sformatf("lower steps at %0d levels, upper steps at %0d", lower_seen, upper_seen));

    // side steps at the ends of the penalty range: every lane entered from below at a left penalty of 63 and
    // from above at a right penalty of 63, the way back free, on full lines
    for (int direction = 1; direction >= -1; direction -= 2) begin
      int lanes[$];
      int groups;
      int steps_before[LEVELS];
      int entered = 0;
      for (int lane = 0; lane < LEVELS; lane++)
        if (lane - direction >= 0 && lane - direction < LEVELS)
          lanes.push_back(lane);
      groups = (lanes.size() + 2) / 3;
      steps_before = (direction == 1) ? path_lower_steps : path_upper_steps;
      if (direction == 1)
        ring_settings(63, 0, 0, MAX_COLUMNS);
      else
        ring_settings(0, 63, 0, MAX_COLUMNS);
      wait_settled();

      // three lanes spread over the row on each line, in the order that the free side reaches them
      for (int group = 0; group < groups; group++) begin
        int members[$];
        for (int index = group; index < lanes.size(); index += groups)
          members.push_back(lanes[index]);
        if (direction == 1)
          members.reverse();
        image = new(seed + 400 + 100 * (direction < 0) + group, DETOURS);
        image.set_detours(members, direction);
        video_frame(3, MAX_COLUMNS, FLUSH_CYCLES - 1);
      end
      drain();

      foreach (lanes[i])
        entered += (direction == 1) ? (path_lower_steps[lanes[i]] > steps_before[lanes[i]]) :
                                      (path_upper_steps[lanes[i]] > steps_before[lanes[i]]);
      intent(entered == lanes.size(), $sformatf("%0d of %0d lanes entered from %s at a penalty of 63", entered,
                                                lanes.size(), (direction == 1) ? "below" : "above"));
    end
    finish(3 * frames * line_length);
  endtask

  task automatic test_video();
    int kept_before;
    image = new(seed, TEXTURE);
    ring_settings(10, 10, 0, SHORT_LENGTH);
    wait_settled();

    // lines before the first frame start
    video_line(SHORT_LENGTH, 0);
    video_line(SHORT_LENGTH, 0);
    video_wait();
    intent(dropped(UNFRAMED) == 2 && video.kept_lines == 0, "unframed lines ignored");

    // short, long and early lines, flags without valid
    video_line(SHORT_LENGTH, 1);
    video_line(SHORT_LENGTH, 0);
    video_pairs(0, 39, 0, 1);
    image_row++;
    video_line(SHORT_LENGTH, 0);
    video_pairs(0, SHORT_LENGTH - 1, 0, 1);
    video_pairs(SHORT_LENGTH, SHORT_LENGTH + 9, 0, 0);
    video_idle(NORMAL_GAP);
    image_row++;
    video_line(SHORT_LENGTH, 0, NORMAL_GAP);
    video_pairs(0, 19, 0, 0);
    video_idle(10);
    video_raw(0, 1, 1, 0, 0);
    video_idle(5);
    video_raw(0, 0, 1, 0, 0);
    video_idle(NORMAL_GAP);
    video_pairs(0, 19, 0, 1);
    video_raw(0, 0, 1, 3, 3);
    video_raw(0, 1, 0, 3, 3);
    video_pairs(20, SHORT_LENGTH - 1, 0, 0);
    video_idle(NORMAL_GAP);
    image_row++;
    video_wait();
    intent(dropped(SHORT_LINE) == 1 && video.kept_lines == 6, "short and long lines");
    kept_before = video.kept_lines;

    // early line start: 20 cycles after a complete line
    video_pairs(0, SHORT_LENGTH - 1, 0, 1);
    image_row++;
    video_idle(19);
    video_pairs(0, SHORT_LENGTH - 1, 0, 1);
    image_row++;
    video_idle(NORMAL_GAP);
    // a line start 47 cycles after a complete line is early, 48 is not
    video_pairs(0, SHORT_LENGTH - 1, 0, 1);
    image_row++;
    video_idle(FLUSH_CYCLES - 2);
    video_pairs(0, SHORT_LENGTH - 1, 0, 1);
    image_row++;
    video_idle(NORMAL_GAP);
    video_pairs(0, SHORT_LENGTH - 1, 0, 1);
    image_row++;
    video_idle(FLUSH_CYCLES - 1);
    video_line(SHORT_LENGTH, 0);
    video_wait();
    intent(dropped(EARLY_LINE) == 2 && video.kept_lines == kept_before + 4, "early lines dropped");

    // a frame start without a line start, repeated flags
    video_pairs(0, SHORT_LENGTH - 1, 1, 0);
    video_idle(NORMAL_GAP);
    image_row = 1;
    for (int i = 0; i < 4; i++)
      video_pair(i, 0, 1);
    video_pairs(4, SHORT_LENGTH + 3, 0, 1);
    video_idle(NORMAL_GAP);
    image_row++;
    for (int i = 0; i < 3; i++)
      video_pair(i, 1, 1);
    image_row = 0;
    video_pairs(3, SHORT_LENGTH + 2, 1, 1);
    video_idle(NORMAL_GAP);
    image_row = 1;
    video_line(SHORT_LENGTH, 0);
    // a missing line start: the pairs count as long
    video_pairs(0, SHORT_LENGTH - 1, 0, 0);
    video_idle(NORMAL_GAP);
    image_row++;
    video_line(SHORT_LENGTH, 0);
    video_wait();

    // row count stays at 2047
    video_line(SHORT_LENGTH, 1);
    for (int i = 0; i < 2100; i++)
      video_pair(i % SHORT_LENGTH, 0, 1);
    video_idle(NORMAL_GAP);
    video_line(SHORT_LENGTH, 0);
    video_line(SHORT_LENGTH, 0);
    video_wait();
    intent(video.row == 2047, "row count saturates");

    ring_read(ADDRESS_STATUS);
    ring_wait();
    intent(status.current(SHORT_LINE) == 1 && status.current(LONG_LINE) == 1 &&
           status.current(EARLY_LINE) == 1 && status.current(FLAG_ERROR) == 1 &&
           status.current(UNFRAMED) == 1 && status.current(TRACEBACK_OVERRUN) == 0, "status bits set");
    ring_write(ADDRESS_PENALTY_LEFT, 11);
    ring_idle(24);
    ring_read(ADDRESS_STATUS);
    for (int b = 0; b < 6; b++) begin
      ring_write(ADDRESS_STATUS, 1 << b);
      ring_idle(24);
      ring_read(ADDRESS_STATUS);
    end
    ring_wait();
    intent(status.current(SHORT_LINE) == 0 && status.current(UNFRAMED) == 0, "status bits cleared one by one");

    // traceback overrun: a frame start shortens the line from 960 to 8 while the traceback runs
    ring_write(ADDRESS_LINE_LENGTH, 960);
    wait_settled();
    video_line(960, 1, 0);
    ring_write(ADDRESS_LINE_LENGTH, 8);
    video_idle(NORMAL_GAP);
    video_line(8, 1, 200);
    video_line(8, 0, 645);
    // this line completes 30 cycles before the running traceback would end
    video_line(8, 0, 100);
    video_line(8, 0, NORMAL_GAP);
    while (dropped(TRACEBACK_OVERRUN) < 2)
      @(posedge core_clk);
    ring_write(ADDRESS_STATUS, 16'h003f);
    while (dropped(TRACEBACK_OVERRUN) < 3)
      @(posedge core_clk);
    ring_idle(4);
    ring_read(ADDRESS_STATUS);
    ring_wait();
    intent(status.current(TRACEBACK_OVERRUN) == 1, "late overrun sets its status bit");
    video_wait();
    intent(dropped(TRACEBACK_OVERRUN) == 3, "traceback overrun");
    drain();
    ring_write(ADDRESS_PENALTY_RIGHT, 12);
    ring_idle(24);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, 1 << TRACEBACK_OVERRUN);
    ring_idle(24);
    ring_read(ADDRESS_STATUS);
    ring_write(ADDRESS_STATUS, 16'h003f);
    ring_idle(24);
    ring_read(ADDRESS_STATUS);
    finish(1500);
  endtask

  task automatic test_resets();
    image = new(seed, TEXTURE);
    ring_settings(20, 5, -7, SHORT_LENGTH);
    wait_settled();
    video_frame(2, SHORT_LENGTH);

    // core reset in the middle of a line, ring traffic going on
    video_line(SHORT_LENGTH, 0);
    video_pairs(0, 29, 0, 1);
    video_core_reset(5);
    video_pairs(30, SHORT_LENGTH - 1, 0, 0);
    video_idle(NORMAL_GAP);
    video_line(SHORT_LENGTH, 0);
    for (int i = 0; i < 6; i++)
      ring_read(i % 5);
    ring_write(ADDRESS_PENALTY_RIGHT, 6);
    video_wait();
    intent(dropped(UNFRAMED) == 1, "lines after a core reset ignored");

    // unknown_address is a ring bit, so a core reset amid STATUS reads leaves it set
    ring_idle(8);
    ring_wait();
    answers.delete();
    ring_read(6, 0);
    for (int i = 0; i < 12; i++)
      ring_read(ADDRESS_STATUS, 0);
    video_idle(60);
    video_core_reset(5);
    video_wait();
    begin
      ring_answer_t records[$];
      int reads_before = 0;
      int reads_after = 0;
      collect_answers(records);
      foreach (records[i])
        if (records[i].address == ADDRESS_STATUS) begin
          reads_before += (records[i].ring_edge - 7 < core_reset_ring_edge);
          reads_after += (records[i].ring_edge - 7 > core_release_ring_edge);
        end
      if (unknown_address_trace(records) != "111111111111")
        error($sformatf("unknown_address %s in the STATUS answers around a core reset, expected 111111111111",
                        unknown_address_trace(records)));
      else
        unknown_address_cases++;
      intent(reads_before >= 2 && reads_after >= 2,
             $sformatf("%0d STATUS reads before the core reset and %0d after", reads_before, reads_after));
    end
    ring_read(ADDRESS_REVISION);
    wait_settled();
    ring_read(ADDRESS_STATUS);
    video_frame(2, SHORT_LENGTH);
    video_wait();

    // core reset while a traceback runs; a frame start on the third edge after release
    video_pairs(0, SHORT_LENGTH - 1, 0, 1);
    image_row++;
    video_idle(55);
    video_core_reset(3);
    video_idle(1);
    image_row = 0;
    video_pairs(0, 959, 1, 1);
    video_idle(NORMAL_GAP);
    video_wait();
    intent(video.frame_starts == 3 && video.active.length == 960 && video.kept_lines == 7,
           "frame start accepted on the first edge after a core reset, with the default length");
    drain();

    // a frame start on the second edge after release is ignored
    video_core_reset(2);
    video_raw(1, 1, 1, 5, 5);
    video_idle(NORMAL_GAP);
    video_line(SHORT_LENGTH, 0);
    video_wait();
    intent(dropped(UNFRAMED) == 2, "frame start during reset ignored");
    wait_settled();
    video_frame(2, SHORT_LENGTH);
    video_wait();

    // ring reset in the middle of a packet, video going on
    ring_raw(1, 1, 8'h80 | NODE);
    ring_raw(1, 0, ADDRESS_PENALTY_LEFT);
    ring_reset(3);
    ring_raw(1, 0, 8'h00);
    ring_read(ADDRESS_REVISION, 0);
    ring_raw(1, 0, 8'h21);
    ring_idle(4);
    ring_read(ADDRESS_PENALTY_LEFT);
    ring_read(ADDRESS_STATUS);
    video_frame(2, SHORT_LENGTH);
    video_wait();
    ring_wait();
    intent(ring.registers.penalty_left == 10 && ring.registers.length == 960, "ring registers back to defaults");

    // a ring reset clears unknown_address, and a read of 0x06 on the first accepted edge after one sets it
    ring_idle(8);
    ring_wait();
    answers.delete();
    ring_read(6);
    ring_read(ADDRESS_STATUS, 8);
    ring_reset(2);
    ring_idle(1);
    ring_read(ADDRESS_STATUS, 0);
    ring_read(6);
    ring_read(ADDRESS_STATUS, 8);
    ring_reset(2);
    ring_idle(1);
    ring_read(6, 0);
    ring_read(ADDRESS_STATUS, 0);
    begin
      ring_answer_t records[$];
      int first_cycle_sets = 0;
      collect_answers(records);
      foreach (records[i])
        first_cycle_sets += (records[i].address == 6 && records[i].header_since_release == 3);
      if (unknown_address_trace(records) != "1011")
        error($sformatf("unknown_address %s in the STATUS answers around two ring resets, expected 1011",
                        unknown_address_trace(records)));
      else
        unknown_address_cases++;
      intent(first_cycle_sets == 1,
             $sformatf("%0d reads of 06 in the first cycle after a ring reset", first_cycle_sets));
    end
    intent(unknown_address_cases == 2 && unknown_address_reset_clears >= 2,
           $sformatf("unknown_address: %0d of 2 cases, %0d ring reset clears seen", unknown_address_cases,
                     unknown_address_reset_clears));

    // a header on the second edge after a ring reset is ignored, one on the third is answered
    ring_write(ADDRESS_LINE_LENGTH, 0);
    ring_read(ADDRESS_STATUS);
    ring_reset(2);
    ring_raw(1, 1, 8'h80 | NODE);
    ring_read(ADDRESS_REVISION, 0);
    ring_idle(4);
    ring_reset(2);
    ring_idle(1);
    ring_read(ADDRESS_REVISION, 0);
    ring_write(ADDRESS_PENALTY_RIGHT, 45, 0);
    ring_write(ADDRESS_LINE_LENGTH, SHORT_LENGTH, 0);
    ring_read(ADDRESS_PENALTY_LEFT, 0);
    ring_read(ADDRESS_STATUS);
    ring_wait();
    intent(ring.registers.penalty_left == 10 && ring.registers.penalty_right == 45, "ring access after reset");
    intent(revision_answers == 4 && first_cycle_revision_answers == 3,
           $sformatf("%0d REVISION answers, %0d in the first cycle after a ring reset", revision_answers,
                     first_cycle_revision_answers));
    wait_settled();
    video_frame(2, SHORT_LENGTH);
    finish(1600, 60);
  endtask

  task automatic test_review();
    image = new(seed, TEXTURE);

    // DR-7: rows 0 and 1 both centred on image row 0
    ring_settings(10, 10, 0, SHORT_LENGTH);
    wait_settled();
    video_frame(4, SHORT_LENGTH);
    video_frame(3, SHORT_LENGTH, FLUSH_CYCLES - 1);

    // DR-5: a ring reset held across a frame start
    ring_settings(20, 30, -5, SHORT_LENGTH);
    wait_settled();
    video_frame(2, SHORT_LENGTH);
    video_wait();
    ring_reset(80);
    repeat (3)
      @(posedge ring_clk);
    video_frame(2, SHORT_LENGTH);
    video_wait();
    intent(video.active.penalty_left == 20 && video.active.offset == -5, "frame during a ring reset keeps the pending copy");
    ring_wait();
    ring_write(ADDRESS_LINE_LENGTH, SHORT_LENGTH);
    wait_settled();
    video_frame(2, SHORT_LENGTH);
    video_wait();
    intent(video.active.penalty_left == 10 && video.active.offset == 0, "defaults after a ring reset");

    // DR-5: a core reset in mid-traffic, frame start on the first edge after release
    ring_settings(33, 17, 9, SHORT_LENGTH);
    wait_settled();
    video_frame(1, SHORT_LENGTH);
    video_pairs(0, 40, 0, 1);
    video_core_reset(4);
    video_idle(1);
    image_row = 0;
    video_pairs(0, 959, 1, 1);
    video_idle(NORMAL_GAP);
    video_wait();
    intent(same_settings(video.active, default_settings()), "frame after a core reset takes the defaults");
    wait_settled();
    video_frame(2, SHORT_LENGTH);
    video_wait();
    intent(video.active.penalty_left == 33, "ring pushes again after a core reset");

    // DR-5: line length 960 to 8 and back at frame starts
    drain();
    ring_write(ADDRESS_LINE_LENGTH, 960);
    wait_settled();
    video_frame(1, 960);
    drain();
    ring_write(ADDRESS_LINE_LENGTH, 8);
    wait_settled();
    video_frame(3, 8);
    ring_write(ADDRESS_LINE_LENGTH, 960);
    wait_settled();
    video_frame(1, 960, FLUSH_CYCLES - 1);

    // DR-6: full line, short line, full line at the closest spacing
    video_pairs(0, 959, 0, 1);
    image_row++;
    video_idle(FLUSH_CYCLES - 1);
    video_pairs(0, 99, 0, 1);
    image_row++;
    video_pairs(0, 959, 0, 1);
    image_row++;
    video_idle(NORMAL_GAP);
    video_wait();
    intent(dropped(SHORT_LINE) == 1, "short line between full lines");
    drain();

    // DR-5: a ring reset while a push is in transfer, at several delays
    for (int delay = 0; delay < 4; delay++) begin
      ring_write(ADDRESS_PENALTY_LEFT, 40 + delay, 0);
      ring_idle(delay);
      ring_reset(3);
      ring_idle(2);
      ring_write(ADDRESS_LINE_LENGTH, SHORT_LENGTH);
      wait_settled();
      video_frame(1, SHORT_LENGTH);
      video_wait();
      intent(video.active.penalty_left == 10 && video.active.length == SHORT_LENGTH,
             "defaults after a ring reset during a transfer");
    end
    finish(5900);
  endtask

  task automatic test_handshake();
    int last_default_edge;
    image = new(seed, TEXTURE);
    ring_settings(10, 10, 0, SHORT_LENGTH);
    wait_settled();

    // the ring leaves reset while the core is still in reset
    begin
      video_item_t item = video_idle_item();
      item.reset = ASSERT;
      video_queue.push_back(item);
      video_idle(2);
    end
    video_wait();
    ring_reset(4);
    ring_idle(30);
    ring_wait();
    begin
      video_item_t item = video_idle_item();
      item.reset = RELEASE;
      video_queue.push_back(item);
    end
    video_wait();
    ring_idle(60);
    ring_wait();
    ring_settings(3, 50, 31, SHORT_LENGTH);
    wait_settled();
    video_frame(2, SHORT_LENGTH);
    video_wait();
    intent(video.active.penalty_left == 3 && video.active.offset == 31, "write reaches the core after both resets");

    // a core reset between request and acknowledge
    for (int delay = 0; delay < 12; delay++) begin
      ring_write(ADDRESS_OFFSET, (delay - 6) & 6'h3f, 0);
      ring_wait();
      #(delay * 10.0);
      video_core_reset(2);
      video_wait();
      wait_settled();
      video_frame(1, SHORT_LENGTH);
      video_wait();
      intent(video.active.offset == delay - 6, "write survives a core reset during its transfer");
    end

    // a frame start on the last edge after a core reset that the ready rule keeps on the defaults, the one before the
    // earliest capture of the push that follows the reset (the 25th at 12.345 ns, the 28th at 10.0 ns)
    last_default_edge = link.first_capture_edge() - 1;
    drain();
    ring_settings(3, 50, 13, 960);
    wait_settled();
    for (int delay = 0; delay < 12; delay++) begin
      #(delay * 3.0);
      video_core_reset(2);
      video_idle(last_default_edge - 2);
      video_line(960, 1);
      video_wait();
      intent(same_settings(video.active, default_settings()), "frame start before the push that follows a core reset");
      drain();
      wait_settled();
    end
    // core resets shorter than a core cycle, asserted at each quarter of the core period after a ring edge; ready
    // must stay low long enough for the ring to see it in every phase and push its settings again
    ring_settings(3, 50, 13, SHORT_LENGTH);
    wait_settled();
    for (int pulse = 0; pulse < 8; pulse++) begin
      video_wait();
      video_core_reset_pulse(pulse % 4);
      video_wait();
      wait_settled();
      video_frame(1, SHORT_LENGTH);
      video_wait();
      intent(video.active.penalty_left == 3 && video.active.offset == 13 && video.active.length == SHORT_LENGTH,
             "settings pushed again after a short core reset");
      drain();
    end
    intent(pulse_quarters[0] == 2 && pulse_quarters[1] == 2 && pulse_quarters[2] == 2 && pulse_quarters[3] == 2,
           $sformatf("short core resets by quarter of the core period after a ring edge: %0d %0d %0d %0d",
                     pulse_quarters[0], pulse_quarters[1], pulse_quarters[2], pulse_quarters[3]));
    ring_settings(10, 10, 0, SHORT_LENGTH);
    wait_settled();

    // dropped lines keep their rows
    video_line(SHORT_LENGTH, 1);
    video_line(SHORT_LENGTH, 0, 20);
    video_line(SHORT_LENGTH, 0);
    video_pairs(0, 30, 0, 1);
    image_row++;
    video_line(SHORT_LENGTH, 0);
    video_line(SHORT_LENGTH, 0);
    // a frame whose row 0 is dropped as short
    image_row = 0;
    video_pairs(0, 40, 1, 1);
    image_row = 1;
    video_line(SHORT_LENGTH, 0);
    video_line(SHORT_LENGTH, 0);
    video_wait();
    intent(dropped(EARLY_LINE) == 1 && dropped(SHORT_LINE) == 2, "dropped rows");
    drain();

    // a frame start after a 240-cycle gap while the traceback runs, offset 0 to 5, length 960 to 480
    ring_settings(10, 10, 0, 960);
    wait_settled();
    video_pairs(0, 959, 1, 1);
    ring_write(ADDRESS_OFFSET, 5);
    ring_write(ADDRESS_LINE_LENGTH, 480);
    video_idle(240);
    image_row = 0;
    video_pairs(0, 479, 1, 1, 1);
    video_idle(NORMAL_GAP);
    image_row = 1;
    video_line(480, 0);
    video_wait();
    intent(video.active.offset == 5 && video.active.length == 480 && dropped(TRACEBACK_OVERRUN) == 0,
           "traceback keeps its own settings");
    finish(2800);
  endtask

  // random frames, settings, drops, resets and ring traffic
  task automatic test_random();
    int length = SHORT_LENGTH;
    image = new(seed, TEXTURE);
    for (int episode = 0; episode < 36; episode++) begin
      int choice = stimulus_random.range(0, 99);
      if (choice < 60) begin
        int new_length;
        int lines = stimulus_random.range(1, 4);
        int pick = stimulus_random.range(0, 9);
        bit gentle = stimulus_random.chance(30);
        int penalty_left = gentle ? stimulus_random.range(0, 3) : stimulus_random.range(0, 63);
        int penalty_right = gentle ? stimulus_random.range(0, 3) : stimulus_random.range(0, 63);
        int offset = stimulus_random.range(-32, 31);
        new_length = (pick < 6) ? stimulus_random.range(24, 80) : stimulus_random.range(1, 23);
        video_wait();
        ring_settings(penalty_left, penalty_right, offset, new_length);
        wait_settled();
        if (new_length < length)
          drain();
        length = new_length;
        image = new(seed + episode, scene_kind_t'(stimulus_random.range(0, 3) == 0 ? stimulus_random.range(1, 3) : 0));
        for (int i = 0; i < lines; i++) begin
          int form = stimulus_random.range(0, 19);
          int gap = stimulus_random.range(FLUSH_CYCLES - 1, 90);
          bit frame_start = (i == 0);
          if (frame_start)
            image_row = 0;
          if (form == 0 && !frame_start && length > 2) begin
            video_pairs(0, stimulus_random.range(0, length - 2), frame_start, 1);
            image_row++;
            continue;
          end
          if (frame_start && form == 1) begin
            video_pairs(0, length - 1, 1, 0);
          end else begin
            for (int column = 0; column < length; column++) begin
              video_pair(column, frame_start && column == 0, column == 0);
              if (form == 2 && stimulus_random.chance(20))
                video_idle(stimulus_random.range(1, 3));
              if (form == 3 && stimulus_random.chance(10))
                video_raw(0, stimulus_random.chance(50), 1, 0, 0);
            end
          end
          if (form == 4)
            video_pairs(length, length + stimulus_random.range(0, 4), 0, 0);
          if (form == 5) begin
            video_idle(stimulus_random.range(0, FLUSH_CYCLES - 2));
            video_pairs(0, length - 1, 0, 1);
            image_row++;
          end
          video_idle(gap);
          image_row++;
        end
      end else if (choice < 70) begin
        video_pairs(0, stimulus_random.range(0, length - 1), 0, 1);
        video_core_reset(stimulus_random.range(1, 6));
        video_pairs(0, length - 1, 0, 1);
        video_idle(NORMAL_GAP);
      end else if (choice < 75) begin
        ring_reset(stimulus_random.range(1, 5));
        ring_idle(2);
      end else begin
        int packets = stimulus_random.range(2, 8);
        for (int i = 0; i < packets; i++) begin
          int kind = stimulus_random.range(0, 9);
          int header = int'(stimulus_random.next() & 8'hff);
          int address = stimulus_random.range(0, 7);
          int data = int'(stimulus_random.next() & 16'hffff);
          int gap = stimulus_random.range(0, 2);
          if (kind < 4)
            ring_read(address, gap);
          else if (kind < 6)
            ring_write(ADDRESS_STATUS, data);
          else if (kind < 8)
            ring_packet(header, address, data, gap);
          else
            ring_stray_bytes(stimulus_random.range(1, 5), 40);
        end
      end
    end
    ring_read(ADDRESS_STATUS, 8);
    ring_wait();
    intent(unknown_address_sets > 0 && unknown_address_clears + unknown_address_reset_clears > 0,
           $sformatf("unknown_address: %0d sets and %0d clears seen", unknown_address_sets,
                     unknown_address_clears + unknown_address_reset_clears));
    finish(1500, 100);
  endtask

  initial begin
    #0.5;
    link = new(core_period_ns, ring_period_ns);
    status = new(ring_period_ns);
    video = new(link, status);
    ring = new(link, status);
    stimulus_random = new(seed);
    video_idle_random = new(seed + 1000);
    ring_idle_random = new(seed + 2000);
    image = new(seed, TEXTURE);
    power_up();
    case (test_name)
      "workload": test_workload();
      "ring": test_ring();
      "settings": test_settings();
      "levels": test_levels();
      "video": test_video();
      "resets": test_resets();
      "review": test_review();
      "handshake": test_handshake();
      "random": test_random();
      default: begin
        error({"unknown test ", test_name});
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
