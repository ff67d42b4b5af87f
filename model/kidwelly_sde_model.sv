package kidwelly_sde_model;

  import kidwelly_sde_pkg::*;

  localparam int LEVELS = DISPARITY_LEVELS;
  localparam int HALF_LEVELS = DISPARITY_LEVELS / 2;
  localparam int LAST_ROW = 2047;
  localparam int UNKNOWN = -1;
  localparam bit [5:0] NODE = 6'h15;
  localparam int COST_MASK = (1 << COST_BITS) - 1;

  localparam real FAR_FUTURE_NS = 1.0e15;

  // the core must see the request low for 12 cycles before it is ready
  localparam int READY_CYCLES = 12;

  // a traceback hand-over may be decided a few cycles ahead of the first output
  localparam int HANDOVER_MARGIN = 10;

  // status bits
  localparam int SHORT_LINE = 0;
  localparam int LONG_LINE = 1;
  localparam int EARLY_LINE = 2;
  localparam int TRACEBACK_OVERRUN = 3;
  localparam int FLAG_ERROR = 4;
  localparam int UNFRAMED = 5;
  localparam int UNKNOWN_ADDRESS = 6;
  localparam int LENGTH_REFUSED = 7;

  // register addresses
  localparam int ADDRESS_PENALTY_LEFT = 0;
  localparam int ADDRESS_PENALTY_RIGHT = 1;
  localparam int ADDRESS_OFFSET = 2;
  localparam int ADDRESS_LINE_LENGTH = 3;
  localparam int ADDRESS_STATUS = 4;
  localparam int ADDRESS_REVISION = 5;

  typedef struct {
    int penalty_left;
    int penalty_right;
    int offset;
    int length;
  } settings_t;

  function automatic settings_t default_settings();
    settings_t s;
    s.penalty_left = 10;
    s.penalty_right = 10;
    s.offset = 0;
    s.length = MAX_COLUMNS;
    return s;
  endfunction

  function automatic bit same_settings(settings_t a, settings_t b);
    return a.penalty_left == b.penalty_left && a.penalty_right == b.penalty_right &&
           a.offset == b.offset && a.length == b.length;
  endfunction

  function automatic string settings_text(settings_t s);
    return $sformatf("penalties %0d/%0d offset %0d length %0d",
                     s.penalty_left, s.penalty_right, s.offset, s.length);
  endfunction

  function automatic int signed_offset(int bits);
    bits = bits & 6'h3f;
    return (bits >= 32) ? bits - 64 : bits;
  endfunction

  // census

  function automatic int census_value(int window[9]);
    int neighbour[8];
    int value;
    foreach (window[i])
      if (window[i] == UNKNOWN)
        return UNKNOWN;
    neighbour = '{window[0], window[1], window[2], window[3], window[5], window[6], window[7], window[8]};
    value = 0;
    for (int i = 0; i < 8; i++)
      if (neighbour[i] < window[4])
        value |= 1 << i;
    return value;
  endfunction

  function automatic int clamp_column(int column, int length);
    if (column < 0)
      return 0;
    if (column > length - 1)
      return length - 1;
    return column;
  endfunction

  // top and centre are the stored rows as read, bottom is the current line
  function automatic void census_line(input int top[], input int centre[], input int bottom[],
                                      input int length, input bit first_row, output int result[]);
    result = new[length];
    for (int x = 0; x < length; x++) begin
      int window[9];
      for (int dx = -1; dx <= 1; dx++) begin
        int column = clamp_column(x + dx, length);
        window[dx + 1] = first_row ? bottom[column] : top[column];
        window[dx + 4] = first_row ? bottom[column] : centre[column];
        window[dx + 7] = bottom[column];
      end
      result[x] = census_value(window);
    end
  endfunction

  function automatic int popcount8(int value);
    int count = 0;
    for (int i = 0; i < 8; i++)
      count += (value >> i) & 1;
    return count;
  endfunction

  // cost recursion

  function automatic int wrap_cost(int value);
    return value & COST_MASK;
  endfunction

  // a < b by the sign of the difference modulo 2^COST_BITS
  function automatic bit cost_below(int a, int b);
    int difference = (a - b) & COST_MASK;
    return ((difference >> (COST_BITS - 1)) & 1) == 1;
  endfunction

  class line_result;
    int value[];
    bit occluded[];
    int end_level = 0;
    int end_cost = 0;
    int match_ties = 0;
    int side_ties = 0;
    int end_ties = 0;
    int lower_steps[LEVELS] = '{default: 0};
    int upper_steps[LEVELS] = '{default: 0};
  endclass

  function automatic line_result trace_line(int left_census[], int right_census[], settings_t s);
    line_result result = new();
    int length = s.length;
    int cost[LEVELS];
    int next_cost[LEVELS];
    byte pointer[][LEVELS];
    byte tie[][LEVELS];
    int level;
    int best;

    pointer = new[length];
    tie = new[length];

    for (int x = 0; x < length; x++) begin
      for (int d = 0; d < LEVELS; d++) begin
        int right_column = x - (d - HALF_LEVELS);
        int hamming;
        int candidate;
        byte code;
        if (right_column >= 0 && right_column < length)
          hamming = popcount8(left_census[x] ^ right_census[right_column]);
        else
          hamming = OUTSIDE_COST;
        if (x == 0) begin
          next_cost[d] = wrap_cost(hamming);
          pointer[x][d] = 0;
          tie[x][d] = 0;
          continue;
        end
        candidate = cost[d];
        code = 0;
        if (d > 0 && cost_below(wrap_cost(cost[d - 1] + s.penalty_left), candidate)) begin
          candidate = wrap_cost(cost[d - 1] + s.penalty_left);
          code = 1;
        end
        if (d < LEVELS - 1 && cost_below(wrap_cost(cost[d + 1] + s.penalty_right), candidate)) begin
          candidate = wrap_cost(cost[d + 1] + s.penalty_right);
          code = 2;
        end
        next_cost[d] = wrap_cost(hamming + candidate);
        pointer[x][d] = code;
        tie[x][d] = 0;
        if (code == 0 && ((d > 0 && wrap_cost(cost[d - 1] + s.penalty_left) == candidate) ||
                          (d < LEVELS - 1 && wrap_cost(cost[d + 1] + s.penalty_right) == candidate)))
          tie[x][d] = 1;
        if (code == 1 && d < LEVELS - 1 && wrap_cost(cost[d + 1] + s.penalty_right) == candidate)
          tie[x][d] = 2;
      end
      cost = next_cost;
    end

    best = 0;
    for (int d = 1; d < LEVELS; d++)
      if (cost_below(cost[d], cost[best]))
        best = d;
    result.end_level = best;
    result.end_cost = cost[best];
    for (int d = best + 1; d < LEVELS; d++)
      if (cost[d] == cost[best])
        result.end_ties++;

    result.value = new[length];
    result.occluded = new[length];
    level = best;
    for (int x = length - 1; x >= 0; x--) begin
      byte code = pointer[x][level];
      if (tie[x][level] == 1)
        result.match_ties++;
      if (tie[x][level] == 2)
        result.side_ties++;
      result.value[x] = level - HALF_LEVELS + s.offset;
      result.occluded[x] = (code != 0);
      if (code == 1)
        result.lower_steps[level]++;
      else if (code == 2)
        result.upper_steps[level]++;
      if (code == 1)
        level--;
      else if (code == 2)
        level++;
    end
    return result;
  endfunction

  // line buffer of one view, two stored rows per column, two columns per word

  class line_buffer;
    int older[MAX_COLUMNS];
    int newer[MAX_COLUMNS];

    function new();
      foreach (older[i]) begin
        older[i] = UNKNOWN;
        newer[i] = UNKNOWN;
      end
    endfunction

    function void write_word(int word, int first, int second, bit first_row);
      int value[2] = '{first, second};
      for (int i = 0; i < 2; i++) begin
        int column = 2 * word + i;
        older[column] = first_row ? value[i] : newer[column];
        newer[column] = value[i];
      end
    endfunction

    function void forget_word(int word);
      if (word < 0 || 2 * word + 1 >= MAX_COLUMNS)
        return;
      for (int i = 0; i < 2; i++) begin
        older[2 * word + i] = UNKNOWN;
        newer[2 * word + i] = UNKNOWN;
      end
    endfunction
  endclass

  // sticky status bits of the core as the ring sees them

  class status_record;
    int position = 0;
    real start_ns = 0.0;
    real end_ns = 0.0;
    int value = 0;
  endclass

  class status_model;
    status_record history[$];
    real clear_until[6];
    real ring_period_ns = 0.0;

    function new(real ring_period_ns);
      this.ring_period_ns = ring_period_ns;
      foreach (clear_until[b])
        clear_until[b] = -1.0;
    endfunction

    function int current(int b);
      for (int i = history.size() - 1; i >= 0; i--)
        if (history[i].position == b)
          return history[i].value;
      return 0;
    endfunction

    local function void add(int b, real start_ns, real end_ns, int value);
      status_record record = new();
      record.position = b;
      record.start_ns = start_ns;
      record.end_ns = end_ns;
      record.value = value;
      history.push_back(record);
    endfunction

    function void set(int b, real time_ns);
      if (time_ns < clear_until[b]) begin
        add(b, time_ns, time_ns + 3 * ring_period_ns, UNKNOWN);
        return;
      end
      if (current(b) == 1)
        return;
      add(b, time_ns, time_ns + 3 * ring_period_ns, 1);
    endfunction

    // an outcome that the specification leaves open
    function void maybe(int b, real time_ns);
      if (current(b) == 1 && time_ns >= clear_until[b])
        return;
      add(b, time_ns, time_ns, UNKNOWN);
    endfunction

    function void clear(int mask, real time_ns);
      for (int b = 0; b < 6; b++)
        if ((mask >> b) & 1) begin
          add(b, time_ns, time_ns + 20 * ring_period_ns, 0);
          clear_until[b] = time_ns + 20 * ring_period_ns;
        end
    endfunction

    function void core_reset(real time_ns);
      for (int b = 0; b < 6; b++) begin
        add(b, time_ns, time_ns + 3 * ring_period_ns, 0);
        clear_until[b] = -1.0;
      end
    endfunction

    // the value of a bit over a window of time, or UNKNOWN if it may change or is open
    function int stable(int b, real from_ns, real to_ns);
      int value = 0;
      foreach (history[i]) begin
        status_record record = history[i];
        if (record.position != b)
          continue;
        if (record.start_ns <= to_ns && record.end_ns >= from_ns && record.value != value)
          return UNKNOWN;
        if (record.start_ns <= from_ns)
          value = record.value;
      end
      return value;
    endfunction
  endclass

  // settings on their way from the ring registers to the core's pending copy

  class settings_window;
    real start_ns = 0.0;
    real end_ns = 0.0;
    settings_t target;
  endclass

  class settings_link;
    real core_period_ns = 0.0;
    real ring_period_ns = 0.0;
    settings_t ring_registers;
    settings_window windows[$];
    bit core_in_reset = 1;
    bit ring_in_reset = 1;

    function new(real core_period_ns, real ring_period_ns);
      this.core_period_ns = core_period_ns;
      this.ring_period_ns = ring_period_ns;
      ring_registers = default_settings();
      core_in_reset = 1;
      ring_in_reset = 1;
    endfunction

    local function void add(real start_ns, real end_ns, settings_t target);
      settings_window window = new();
      window.start_ns = start_ns;
      window.end_ns = end_ns;
      window.target = target;
      windows.push_back(window);
    endfunction

    function void ring_write(real time_ns, settings_t registers);
      bit changed = !same_settings(registers, ring_registers);
      ring_registers = registers;
      if (changed && !core_in_reset)
        add(time_ns, time_ns + 20 * ring_period_ns, registers);
    endfunction

    function void ring_reset_assert(real time_ns);
      ring_in_reset = 1;
      ring_registers = default_settings();
      foreach (windows[i])
        if (windows[i].end_ns > time_ns)
          windows[i].end_ns = FAR_FUTURE_NS;
    endfunction

    function void ring_reset_release(real time_ns);
      ring_in_reset = 0;
      foreach (windows[i])
        if (windows[i].end_ns == FAR_FUTURE_NS)
          windows[i].end_ns = time_ns + 40 * ring_period_ns;
      if (!core_in_reset)
        add(time_ns, time_ns + 40 * ring_period_ns, ring_registers);
    endfunction

    function void core_reset_assert(real time_ns);
      core_in_reset = 1;
      foreach (windows[i])
        if (windows[i].end_ns > time_ns && windows[i].end_ns != FAR_FUTURE_NS)
          windows[i].end_ns = time_ns;
      add(time_ns, time_ns, default_settings());
    endfunction

    // the earliest capture after a core reset, counted in core edges from the first edge after the release (edge 1):
    // ready rises at edge READY_CYCLES + 2 (two in the reset synchronizer, then the quiet cycles), the ring's
    // synchronizer, its load of the transfer register and its request take four ring edges after that, and the
    // core's synchronizer and capture three core edges after the request. Times are counted in picoseconds so
    // that a whole number of core periods in the ring's part is not lost to rounding
    function int first_capture_edge();
      longint core_ps = longint'(core_period_ns * 1000.0);
      longint ring_ps = longint'(ring_period_ns * 1000.0);
      longint request_ps = (READY_CYCLES + 1) * core_ps + 3 * ring_ps;
      return int'(request_ps / core_ps) + 4;
    endfunction

    // the window opens half a core period before that edge, so that rounding of the edge times cannot move it
    function void core_reset_release(real time_ns, real first_edge_ns);
      real start_ns = first_edge_ns + (first_capture_edge() - 1.5) * core_period_ns;
      real end_ns = time_ns + 40 * ring_period_ns;
      core_in_reset = 0;
      foreach (windows[i])
        if (windows[i].end_ns == FAR_FUTURE_NS)
          windows[i].end_ns = end_ns;
      add(start_ns, end_ns, ring_registers);
    endfunction

    // the pending copy at a core edge, and whether it is certain
    function bit pending_at(real time_ns, output settings_t value);
      bit certain = 1;
      value = default_settings();
      foreach (windows[i]) begin
        settings_window window = windows[i];
        if (window.start_ns > time_ns)
          continue;
        if (time_ns <= window.end_ns && !same_settings(window.target, value))
          certain = 0;
        value = window.target;
      end
      return certain;
    endfunction

    function bit settled(real time_ns);
      foreach (windows[i])
        if (windows[i].end_ns >= time_ns)
          return 0;
      return 1;
    endfunction
  endclass

  // one line as the video input delivers it

  class line_record;
    int row = 0;
    int frame = 0;
    bit first_row = 0;
    bit frame_mark = 0;
    settings_t settings;
    int left[$];
    int right[$];
    int top_left[];
    int centre_left[];
    int top_right[];
    int centre_right[];
    longint start_edge = 0;
    longint complete_edge = 0;
    longint first_output_edge = -1;
    bit known = 0;
    line_result result = null;
  endclass

  // the video path: lines, rows, frames, drops, settings, status events and expected output

  class video_model;
    typedef enum {IDLE, RUNNING, COMPLETE, IGNORING} line_state_t;

    settings_link link;
    status_model status;
    line_buffer buffer_left;
    line_buffer buffer_right;
    settings_t active;
    bit framed = 0;
    int row = 0;
    int frame = 0;
    bit frame_has_output = 0;
    line_state_t state = IDLE;
    line_record line = null;
    line_record last_kept = null;
    bit have_complete = 0;
    longint last_complete_edge = 0;
    line_record expected[$];
    string problems[$];

    int kept_lines = 0;
    int unknown_lines = 0;
    int dropped[8] = '{default: 0};
    int frame_starts = 0;

    function new(settings_link link, status_model status);
      this.link = link;
      this.status = status;
      buffer_left = new();
      buffer_right = new();
      reset(0.0);
    endfunction

    function void reset(real time_ns);
      if (state == RUNNING && line != null) begin
        int column = line.left.size();
        for (int word = column / 2 - 4; word <= column / 2; word++) begin
          buffer_left.forget_word(word);
          buffer_right.forget_word(word);
        end
      end
      state = IDLE;
      framed = 0;
      row = 0;
      frame_has_output = 0;
      active = default_settings();
      line = null;
      last_kept = null;
      have_complete = 0;
      expected.delete();
      status.core_reset(time_ns);
    endfunction

    local function void problem(string text);
      problems.push_back(text);
    endfunction

    function void step(longint clock_edge, real time_ns, bit valid, bit frame_start, bit line_start,
                       int left, int right);
      if (!valid) begin
        if (frame_start || line_start)
          status.set(FLAG_ERROR, time_ns);
        return;
      end
      if (frame_start && !line_start)
        status.set(FLAG_ERROR, time_ns);

      if (frame_start || line_start) begin
        if (!framed && !frame_start) begin
          status.set(UNFRAMED, time_ns);
          state = IGNORING;
          dropped[UNFRAMED]++;
          return;
        end
        if (state == RUNNING) begin
          status.set(SHORT_LINE, time_ns);
          dropped[SHORT_LINE]++;
        end
        if (frame_start) begin
          settings_t pending;
          if (!link.pending_at(time_ns, pending))
            problem($sformatf("frame start at edge %0d while the pending settings are in transit", clock_edge));
          active = pending;
          framed = 1;
          row = 0;
          frame++;
          frame_starts++;
          frame_has_output = 0;
        end else if (row < LAST_ROW) begin
          row++;
        end
        if (have_complete && clock_edge - last_complete_edge < FLUSH_CYCLES) begin
          status.set(EARLY_LINE, time_ns);
          dropped[EARLY_LINE]++;
          state = IGNORING;
          return;
        end
        begin_line(clock_edge, frame_start);
      end else if (state == COMPLETE) begin
        status.set(LONG_LINE, time_ns);
        return;
      end else if (state == IDLE) begin
        if (framed)
          status.set(LONG_LINE, time_ns);
        else
          status.maybe(LONG_LINE, time_ns);
        return;
      end else if (state != RUNNING) begin
        return;
      end
      receive(clock_edge, time_ns, left, right);
    endfunction

    local function void begin_line(longint clock_edge, bit first_row);
      line = new();
      line.row = row;
      line.frame = frame;
      line.first_row = first_row;
      line.settings = active;
      line.start_edge = clock_edge;
      line.top_left = new[MAX_COLUMNS];
      line.centre_left = new[MAX_COLUMNS];
      line.top_right = new[MAX_COLUMNS];
      line.centre_right = new[MAX_COLUMNS];
      for (int x = 0; x < MAX_COLUMNS; x++) begin
        line.top_left[x] = buffer_left.older[x];
        line.centre_left[x] = buffer_left.newer[x];
        line.top_right[x] = buffer_right.older[x];
        line.centre_right[x] = buffer_right.newer[x];
      end
      state = RUNNING;
    endfunction

    local function void receive(longint clock_edge, real time_ns, int left, int right);
      int column = line.left.size();
      line.left.push_back(left);
      line.right.push_back(right);
      if (column % 2 == 1) begin
        buffer_left.write_word(column / 2, line.left[column - 1], left, line.first_row);
        buffer_right.write_word(column / 2, line.right[column - 1], right, line.first_row);
      end else if (column + 1 == line.settings.length) begin
        buffer_left.write_word(column / 2, left, UNKNOWN, line.first_row);
        buffer_right.write_word(column / 2, right, UNKNOWN, line.first_row);
      end
      if (column + 1 == line.settings.length)
        complete(clock_edge, time_ns);
    endfunction

    local function bit overruns(longint clock_edge);
      longint latency;
      longint previous_end;
      longint new_start;
      if (last_kept == null)
        return 0;
      if (last_kept.first_output_edge < 0)
        latency = FLUSH_CYCLES;
      else
        latency = last_kept.first_output_edge - last_kept.complete_edge;
      previous_end = last_kept.complete_edge + latency + last_kept.settings.length - 1;
      new_start = clock_edge + latency;
      if (new_start <= previous_end)
        return 1;
      if (new_start <= previous_end + HANDOVER_MARGIN)
        problem($sformatf("line completing at edge %0d meets the hand-over boundary of the running traceback", clock_edge));
      return 0;
    endfunction

    local function void complete(longint clock_edge, real time_ns);
      int left_census[];
      int right_census[];
      int bottom_left[];
      int bottom_right[];
      line.complete_edge = clock_edge;
      have_complete = 1;
      last_complete_edge = clock_edge;
      state = COMPLETE;
      if (overruns(clock_edge)) begin
        status.set(TRACEBACK_OVERRUN, time_ns);
        dropped[TRACEBACK_OVERRUN]++;
        return;
      end
      bottom_left = new[line.left.size()];
      bottom_right = new[line.right.size()];
      foreach (line.left[i]) begin
        bottom_left[i] = line.left[i];
        bottom_right[i] = line.right[i];
      end
      census_line(line.top_left, line.centre_left, bottom_left, line.settings.length, line.first_row, left_census);
      census_line(line.top_right, line.centre_right, bottom_right, line.settings.length, line.first_row, right_census);
      line.known = 1;
      foreach (left_census[i])
        if (left_census[i] == UNKNOWN || right_census[i] == UNKNOWN)
          line.known = 0;
      if (line.known)
        line.result = trace_line(left_census, right_census, line.settings);
      else
        unknown_lines++;
      line.top_left.delete();
      line.centre_left.delete();
      line.top_right.delete();
      line.centre_right.delete();
      line.frame_mark = !frame_has_output;
      frame_has_output = 1;
      expected.push_back(line);
      last_kept = line;
      kept_lines++;
    endfunction
  endclass

  // ring node and registers

  typedef struct {
    bit valid;
    bit start;
    int data;
    bit status_byte;
    real window_ns;
    int answer;
  } ring_byte_t;

  class ring_model;
    settings_link link;
    status_model status;
    settings_t registers;
    bit refused = 0;
    bit unknown_address = 0;
    ring_byte_t schedule[8];
    bit history_valid[4] = '{default: 0};
    bit history_start[4] = '{default: 0};
    int history_data[4] = '{default: 0};
    real history_time[4] = '{default: 0.0};

    int requests = 0;
    int writes = 0;
    int forwarded_packets = 0;
    int unknown_address_sets = 0;
    int unknown_address_clears = 0;

    function new(settings_link link, status_model status);
      this.link = link;
      this.status = status;
      reset();
    endfunction

    function void reset();
      ring_byte_t none;
      none.valid = 0;
      none.start = 0;
      none.data = 0;
      none.status_byte = 0;
      none.window_ns = 0.0;
      none.answer = -1;
      registers = default_settings();
      refused = 0;
      unknown_address = 0;
      foreach (schedule[i])
        schedule[i] = none;
      foreach (history_valid[i]) begin
        history_valid[i] = 0;
        history_start[i] = 0;
        history_data[i] = 0;
        history_time[i] = 0.0;
      end
    endfunction

    function int read_register(int address);
      case (address)
        ADDRESS_PENALTY_LEFT: return registers.penalty_left;
        ADDRESS_PENALTY_RIGHT: return registers.penalty_right;
        ADDRESS_OFFSET: return registers.offset & 6'h3f;
        ADDRESS_LINE_LENGTH: return registers.length;
        ADDRESS_REVISION: return int'(REVISION);
        ADDRESS_STATUS: begin
          int value = (refused << LENGTH_REFUSED) | (unknown_address << UNKNOWN_ADDRESS);
          for (int b = 0; b < 6; b++)
            if (status.current(b) == 1)
              value |= 1 << b;
          return value;
        end
        default: return 0;
      endcase
    endfunction

    local function void write_register(int address, int data, real time_ns);
      settings_t previous = registers;
      case (address)
        ADDRESS_PENALTY_LEFT: registers.penalty_left = data & 6'h3f;
        ADDRESS_PENALTY_RIGHT: registers.penalty_right = data & 6'h3f;
        ADDRESS_OFFSET: registers.offset = signed_offset(data);
        ADDRESS_LINE_LENGTH: begin
          int length = data & 10'h3ff;
          if (length >= 1 && length <= MAX_COLUMNS)
            registers.length = length;
          else
            refused = 1;
        end
        ADDRESS_STATUS: begin
          if ((data >> LENGTH_REFUSED) & 1)
            refused = 0;
          if (((data >> UNKNOWN_ADDRESS) & 1) && unknown_address) begin
            unknown_address = 0;
            unknown_address_clears++;
          end
          if (data & 6'h3f)
            status.clear(data & 6'h3f, time_ns);
        end
        default: ;
      endcase
      if (!same_settings(previous, registers))
        link.ring_write(time_ns, registers);
    endfunction

    // one ring edge: the byte sampled now leaves four edges later
    function void step(longint clock_edge, real time_ns, bit accepted, bit valid, bit start, int data);
      ring_byte_t byte_out;
      byte_out.valid = accepted && valid;
      byte_out.start = accepted && valid && start;
      byte_out.data = (accepted && valid) ? data : 0;
      byte_out.status_byte = 0;
      byte_out.window_ns = 0.0;
      byte_out.answer = -1;
      schedule[(clock_edge + 4) % 8] = byte_out;

      for (int i = 0; i < 3; i++) begin
        history_valid[i] = history_valid[i + 1];
        history_start[i] = history_start[i + 1];
        history_data[i] = history_data[i + 1];
        history_time[i] = history_time[i + 1];
      end
      history_valid[3] = accepted && valid;
      history_start[3] = accepted && valid && start;
      history_data[3] = data;
      history_time[3] = time_ns;

      if (history_valid[0] && history_start[0] &&
          history_valid[1] && !history_start[1] &&
          history_valid[2] && !history_start[2] &&
          history_valid[3] && !history_start[3]) begin
        int header = history_data[0];
        if (((header >> 6) & 1) == 0 && (header & 6'h3f) == NODE) begin
          int address = history_data[1];
          int value;
          requests++;
          if ((header >> 7) & 1) begin
            writes++;
            write_register(address, (history_data[2] << 8) | history_data[3], time_ns);
          end
          if (address > ADDRESS_REVISION && !unknown_address) begin
            unknown_address = 1;
            unknown_address_sets++;
          end
          value = read_register(address);
          schedule[(clock_edge + 1) % 8].data = header | 8'h40;
          schedule[(clock_edge + 3) % 8].data = (value >> 8) & 8'hff;
          schedule[(clock_edge + 4) % 8].data = value & 8'hff;
          schedule[(clock_edge + 4) % 8].answer = address;
          if (address == ADDRESS_STATUS) begin
            schedule[(clock_edge + 4) % 8].status_byte = 1;
            schedule[(clock_edge + 4) % 8].window_ns = history_time[0];
          end
        end else begin
          forwarded_packets++;
        end
      end
    endfunction

    // what must be on ring_out at this edge; the mask leaves out status bits in transit, and answer
    // names the register whose value ends with this byte, or is -1
    function void expected_at(longint clock_edge, real time_ns, output bit valid, output bit start,
                              output int data, output int mask, output int answer);
      ring_byte_t byte_out = schedule[clock_edge % 8];
      schedule[clock_edge % 8].valid = 0;
      schedule[clock_edge % 8].start = 0;
      schedule[clock_edge % 8].data = 0;
      schedule[clock_edge % 8].status_byte = 0;
      schedule[clock_edge % 8].answer = -1;
      valid = byte_out.valid;
      start = byte_out.start;
      data = byte_out.data;
      answer = byte_out.answer;
      mask = 8'hff;
      if (byte_out.status_byte)
        for (int b = 0; b < 6; b++) begin
          int value = status.stable(b, byte_out.window_ns, time_ns);
          if (value == UNKNOWN)
            mask &= ~(1 << b);
          else if (value == 1)
            data |= 1 << b;
          else
            data &= ~(1 << b);
        end
    endfunction
  endclass

endpackage
