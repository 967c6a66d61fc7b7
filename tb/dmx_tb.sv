module dmx_tb;

  import dmx_model_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int COMPENSATOR_LATENCY = 40;
  localparam int LOG_SIZE = 4096;
  localparam int LOG_MASK = LOG_SIZE - 1;
  localparam int CONFIG_STATES = 12;
  localparam real RAW_LATENCY_MIN = 1.999;
  localparam real RAW_LATENCY_MAX = 5.001;
  localparam real RAW_LATENCY_TOLERANCE = 0.2;
  localparam real PLL_B_PERIOD_NS = 1.1111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real FAST_RING_PERIOD_NS = 2.5;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int CONFIG_DUE_RING_CYCLES = 60;
  localparam int RING_TIMEOUT_CYCLES = 80;

  logic         pll_a;
  logic         pll_b;
  logic         scan_clk;
  logic         ring_clk;
  logic         clk_rst_n;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [79:0]  scan_in;
  logic [79:0]  scan_out;
  logic         north_clk;
  logic         east_clk;
  logic         lane_clk [LANES];
  logic         lane_rst_n [LANES];
  logic [255:0] cvt_data [LANES];
  logic         cvt_valid [LANES];
  logic [255:0] cmp_blk_data [LANES];
  logic         cmp_blk_valid [LANES];
  logic         cmp_blk_sob [LANES];
  logic [255:0] cmp_ret_data [LANES];
  logic         cmp_ret_valid [LANES];
  logic         cmp_ret_sob [LANES];
  logic [255:0] out_data [LANES];
  logic         out_valid [LANES];
  logic         out_sob [LANES];
  logic         ring_req_valid;
  logic         ring_req_ready;
  logic         ring_req_write;
  logic [15:0]  ring_req_addr;
  logic [15:0]  ring_req_wdata;
  logic         ring_rsp_valid;
  logic [15:0]  ring_rsp_data;
  logic         ring_rsp_error;

  dmx_top dut (
    .lane_clk0      (lane_clk[0]),
    .lane_rst_n0    (lane_rst_n[0]),
    .cvt_data0      (cvt_data[0]),
    .cvt_valid0     (cvt_valid[0]),
    .cmp_blk_data0  (cmp_blk_data[0]),
    .cmp_blk_valid0 (cmp_blk_valid[0]),
    .cmp_blk_sob0   (cmp_blk_sob[0]),
    .cmp_ret_data0  (cmp_ret_data[0]),
    .cmp_ret_valid0 (cmp_ret_valid[0]),
    .cmp_ret_sob0   (cmp_ret_sob[0]),
    .out_data0      (out_data[0]),
    .out_valid0     (out_valid[0]),
    .out_sob0       (out_sob[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_rst_n1    (lane_rst_n[1]),
    .cvt_data1      (cvt_data[1]),
    .cvt_valid1     (cvt_valid[1]),
    .cmp_blk_data1  (cmp_blk_data[1]),
    .cmp_blk_valid1 (cmp_blk_valid[1]),
    .cmp_blk_sob1   (cmp_blk_sob[1]),
    .cmp_ret_data1  (cmp_ret_data[1]),
    .cmp_ret_valid1 (cmp_ret_valid[1]),
    .cmp_ret_sob1   (cmp_ret_sob[1]),
    .out_data1      (out_data[1]),
    .out_valid1     (out_valid[1]),
    .out_sob1       (out_sob[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_rst_n2    (lane_rst_n[2]),
    .cvt_data2      (cvt_data[2]),
    .cvt_valid2     (cvt_valid[2]),
    .cmp_blk_data2  (cmp_blk_data[2]),
    .cmp_blk_valid2 (cmp_blk_valid[2]),
    .cmp_blk_sob2   (cmp_blk_sob[2]),
    .cmp_ret_data2  (cmp_ret_data[2]),
    .cmp_ret_valid2 (cmp_ret_valid[2]),
    .cmp_ret_sob2   (cmp_ret_sob[2]),
    .out_data2      (out_data[2]),
    .out_valid2     (out_valid[2]),
    .out_sob2       (out_sob[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n3    (lane_rst_n[3]),
    .cvt_data3      (cvt_data[3]),
    .cvt_valid3     (cvt_valid[3]),
    .cmp_blk_data3  (cmp_blk_data[3]),
    .cmp_blk_valid3 (cmp_blk_valid[3]),
    .cmp_blk_sob3   (cmp_blk_sob[3]),
    .cmp_ret_data3  (cmp_ret_data[3]),
    .cmp_ret_valid3 (cmp_ret_valid[3]),
    .cmp_ret_sob3   (cmp_ret_sob[3]),
    .out_data3      (out_data[3]),
    .out_valid3     (out_valid[3]),
    .out_sob3       (out_sob[3]),
    .lane_clk4      (lane_clk[4]),
    .lane_rst_n4    (lane_rst_n[4]),
    .cvt_data4      (cvt_data[4]),
    .cvt_valid4     (cvt_valid[4]),
    .cmp_blk_data4  (cmp_blk_data[4]),
    .cmp_blk_valid4 (cmp_blk_valid[4]),
    .cmp_blk_sob4   (cmp_blk_sob[4]),
    .cmp_ret_data4  (cmp_ret_data[4]),
    .cmp_ret_valid4 (cmp_ret_valid[4]),
    .cmp_ret_sob4   (cmp_ret_sob[4]),
    .out_data4      (out_data[4]),
    .out_valid4     (out_valid[4]),
    .out_sob4       (out_sob[4]),
    .lane_clk5      (lane_clk[5]),
    .lane_rst_n5    (lane_rst_n[5]),
    .cvt_data5      (cvt_data[5]),
    .cvt_valid5     (cvt_valid[5]),
    .cmp_blk_data5  (cmp_blk_data[5]),
    .cmp_blk_valid5 (cmp_blk_valid[5]),
    .cmp_blk_sob5   (cmp_blk_sob[5]),
    .cmp_ret_data5  (cmp_ret_data[5]),
    .cmp_ret_valid5 (cmp_ret_valid[5]),
    .cmp_ret_sob5   (cmp_ret_sob[5]),
    .out_data5      (out_data[5]),
    .out_valid5     (out_valid[5]),
    .out_sob5       (out_sob[5]),
    .lane_clk6      (lane_clk[6]),
    .lane_rst_n6    (lane_rst_n[6]),
    .cvt_data6      (cvt_data[6]),
    .cvt_valid6     (cvt_valid[6]),
    .cmp_blk_data6  (cmp_blk_data[6]),
    .cmp_blk_valid6 (cmp_blk_valid[6]),
    .cmp_blk_sob6   (cmp_blk_sob[6]),
    .cmp_ret_data6  (cmp_ret_data[6]),
    .cmp_ret_valid6 (cmp_ret_valid[6]),
    .cmp_ret_sob6   (cmp_ret_sob[6]),
    .out_data6      (out_data[6]),
    .out_valid6     (out_valid[6]),
    .out_sob6       (out_sob[6]),
    .lane_clk7      (lane_clk[7]),
    .lane_rst_n7    (lane_rst_n[7]),
    .cvt_data7      (cvt_data[7]),
    .cvt_valid7     (cvt_valid[7]),
    .cmp_blk_data7  (cmp_blk_data[7]),
    .cmp_blk_valid7 (cmp_blk_valid[7]),
    .cmp_blk_sob7   (cmp_blk_sob[7]),
    .cmp_ret_data7  (cmp_ret_data[7]),
    .cmp_ret_valid7 (cmp_ret_valid[7]),
    .cmp_ret_sob7   (cmp_ret_sob[7]),
    .out_data7      (out_data[7]),
    .out_valid7     (out_valid[7]),
    .out_sob7       (out_sob[7]),
    .north_clk      (north_clk),
    .east_clk       (east_clk),
    .pll_a          (pll_a),
    .pll_b          (pll_b),
    .scan_clk       (scan_clk),
    .ring_clk       (ring_clk),
    .clk_rst_n      (clk_rst_n),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_req_valid (ring_req_valid),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_data  (ring_rsp_data),
    .ring_rsp_error (ring_rsp_error)
  );

  // run control

  string test_name;
  int error_count;
  int max_errors;
  bit verbose;
  logic [63:0] random_state;
  real period_a;
  real ring_period;
  real core_period_nominal;
  ring_model registers;
  int skew_range;
  int history_depth;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %s: %s", now_text(), message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (verbose)
      $display("%s: %s", now_text(), message);
  endfunction

  function automatic int unsigned random32();
    logic [63:0] value;
    random_state = random_state + 64'd1;
    value = mix64(random_state);
    return value[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // $realtime loses its fraction inside a wider expression in Verilator 5, so it is read alone
  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  function automatic longint now_fs();
    return longint'(now_ns() * 1.0e6);
  endfunction

  function automatic longint half_period_fs(real period);
    return longint'(period * 1.0e6 / 2.0);
  endfunction

  task automatic wait_until_fs(longint target);
    longint now;
    now = now_fs();
    if (target > now)
      #(real'(target - now) * 1.0e-6);
  endtask

  task automatic wait_cycles(int cycles);
    #(cycles * core_period_nominal);
  endtask

  function automatic int ring_to_core_cycles(int ring_cycles);
    return int'(ring_cycles * ring_period / core_period_nominal) + 1;
  endfunction

  // clock sources

  bit pll_b_running;
  bit pll_b_idle;
  bit scan_running;

  task automatic run_pll_a();
    pll_a = 1'b0;
    forever begin
      #(real'(half_period_fs(period_a)) * 1.0e-6);
      pll_a = ~pll_a;
    end
  endtask

  task automatic run_pll_b();
    pll_b = 1'b0;
    forever begin
      #(real'(half_period_fs(PLL_B_PERIOD_NS)) * 1.0e-6);
      pll_b = pll_b_running ? ~pll_b : pll_b_idle;
    end
  endtask

  task automatic run_scan_clk();
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    ring_clk = 1'b0;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  endtask

  // converter lanes

  typedef enum int {
    JITTER_RANDOM,
    JITTER_RUNS,
    JITTER_ALTERNATE,
    JITTER_LENGTHENING,
    JITTER_LONG_RUNS,
    JITTER_RUNS_18,
    JITTER_STRETCH
  } jitter_t;

  localparam int JITTER_KINDS = 7;

  longint lane_half_fs [LANES];
  longint lane_phase_fs [LANES];
  longint lane_jitter_fs [LANES];
  jitter_t lane_jitter_kind [LANES];
  longint lane_edge_index [LANES];
  longint lane_pattern_start [LANES];
  int lane_pattern_lead [LANES];
  longint lane_pattern_side [LANES];
  bit lane_pattern_arm [LANES];
  int lane_stretch_first [LANES];
  int lane_stretch_last [LANES];
  int lane_hold [LANES];
  bit lane_stopped [LANES];
  int lane_restart_cycle [LANES];
  bit lane_regrid [LANES];
  int lane_phase_eighths [LANES];
  int inject_period;

  int next_seq [LANES];
  int sent_seq [LANES][LOG_SIZE];
  logic [255:0] sent_word [LANES][LOG_SIZE];
  bit sent_valid [LANES][LOG_SIZE];
  int sent_invalid_total [LANES][LOG_SIZE];
  int invalid_total [LANES];
  real sent_cycle [LANES][LOG_SIZE];

  int core_cycle;
  realtime core_edge_time;
  real core_period;

  // capped so that positions stay in order while core_clk pauses
  function automatic real core_position();
    real fraction;
    fraction = (now_ns() - core_edge_time) / core_period;
    if (fraction > 1.0)
      fraction = 1.0;
    return real'(core_cycle) + fraction;
  endfunction

  function automatic void launch(int lane);
    int seq;
    int slot;
    logic [63:0] pick;
    seq = next_seq[lane];
    slot = seq & LOG_MASK;
    pick = mix64({8'(lane), 8'hA5, 16'h0, 32'(seq)});
    sent_seq[lane][slot] = seq;
    sent_word[lane][slot] = stimulus_word(lane, seq);
    sent_valid[lane][slot] = !(inject_period > 0 && pick[31:0] % 32'(inject_period) == 0);
    sent_cycle[lane][slot] = core_position();
    if (!sent_valid[lane][slot])
      invalid_total[lane]++;
    sent_invalid_total[lane][slot] = invalid_total[lane];
    next_seq[lane] = seq + 1;
  endfunction

  // runs of one sign that lengthen from 2 to 17 edges, early on the even lengths
  localparam int LENGTHENING_PERIOD = 152;

  function automatic longint lengthening_jitter(longint index, longint amplitude);
    longint position;
    position = ((index % LENGTHENING_PERIOD) + LENGTHENING_PERIOD) % LENGTHENING_PERIOD;
    for (int length = 2; length < 17; length++) begin
      if (position < length)
        return (length % 2 == 0) ? -amplitude : amplitude;
      position -= length;
    end
    return amplitude;
  endfunction

  // from the first edge after a lock event: a lead of 4 to 18 edges on one side, then runs of 17,
  // 18 and so on up to 31 on alternate sides, then runs of 31. There is no jitter before the event.
  localparam int LONG_RUN_FIRST = 17;
  localparam int LONG_RUN_LAST = 31;

  function automatic longint long_run_jitter(int lane, longint index);
    longint position;
    longint side;
    position = index - lane_pattern_start[lane];
    side = lane_pattern_side[lane] * lane_jitter_fs[lane];
    if (position < 0)
      return 0;
    if (position < lane_pattern_lead[lane])
      return side;
    position -= lane_pattern_lead[lane];
    for (int length = LONG_RUN_FIRST; length < LONG_RUN_LAST; length++) begin
      side = -side;
      if (position < length)
        return side;
      position -= length;
    end
    return ((position / LONG_RUN_LAST) % 2 == 0) ? -side : side;
  endfunction

  // lane edges are numbered from 1 at the first edge after a lock event. Edges lane_stretch_first to
  // lane_stretch_last go to one side of core_clk and all others to the other side. There is no
  // jitter before the event.
  function automatic longint stretch_jitter(int lane, longint index);
    longint edge_number;
    longint side;
    edge_number = index - lane_pattern_start[lane] + 1;
    side = lane_pattern_side[lane] * lane_jitter_fs[lane];
    if (edge_number < 1)
      return 0;
    if (edge_number >= lane_stretch_first[lane] && edge_number <= lane_stretch_last[lane])
      return -side;
    return side;
  endfunction

  // the periodic patterns follow the edge's place on the lane's grid, so a stopped clock resumes
  // them in step
  function automatic longint jitter_at(int lane, longint index);
    case (lane_jitter_kind[lane])
      JITTER_LENGTHENING:
        return lengthening_jitter(index, lane_jitter_fs[lane]);
      JITTER_LONG_RUNS:
        return long_run_jitter(lane, index);
      JITTER_STRETCH:
        return stretch_jitter(lane, index);
      JITTER_RUNS:
        return ((index / 16) % 2 == 0) ? -lane_jitter_fs[lane] : lane_jitter_fs[lane];
      JITTER_RUNS_18:
        return ((index / 18) % 2 == 0) ? -lane_jitter_fs[lane] : lane_jitter_fs[lane];
      JITTER_ALTERNATE:
        return (index % 2 == 0) ? -lane_jitter_fs[lane] : lane_jitter_fs[lane];
      default:
        return longint'(random_range(-int'(lane_jitter_fs[lane]), int'(lane_jitter_fs[lane])));
    endcase
  endfunction

  task automatic lane_source(int lane);
    longint index;
    longint rise;
    longint half;
    int slot;
    index = -1;
    forever begin
      half = lane_half_fs[lane];
      if (lane_regrid[lane] || index < 0) begin
        lane_regrid[lane] = 1'b0;
        index = (now_fs() - half - lane_phase_fs[lane]) / (2 * half);
        while (half + 2 * half * index + lane_phase_fs[lane] - lane_jitter_fs[lane] <= now_fs())
          index++;
      end else begin
        index++;
      end

      // a pattern armed at a lock event starts at the first edge that is not held
      if (lane_pattern_arm[lane] && lane_hold[lane] == 0) begin
        lane_pattern_start[lane] = index;
        lane_pattern_arm[lane] = 1'b0;
      end

      rise = half + 2 * half * index + lane_phase_fs[lane];
      if (lane_jitter_fs[lane] > 0)
        rise += jitter_at(lane, index);
      wait_until_fs(rise);
      if (lane_hold[lane] > 0) begin
        lane_hold[lane]--;
        lane_stopped[lane] = 1'b1;
        continue;
      end
      if (lane_stopped[lane]) begin
        lane_stopped[lane] = 1'b0;
        lane_restart_cycle[lane] = core_cycle;
      end
      lane_edge_index[lane] = index;
      lane_clk[lane] = 1'b1;
      launch(lane);
      slot = (next_seq[lane] - 1) & LOG_MASK;
      cvt_data[lane] = sent_word[lane][slot];
      cvt_valid[lane] = sent_valid[lane][slot];
      wait_until_fs(rise + half);
      lane_clk[lane] = 1'b0;
    end
  endtask

  function automatic void set_lane_clock(int lane, real period, int eighths);
    lane_half_fs[lane] = half_period_fs(period);
    lane_phase_fs[lane] = (2 * lane_half_fs[lane] * eighths) / 8;
    lane_phase_eighths[lane] = eighths;
    lane_regrid[lane] = 1'b1;
  endfunction

  // core_clk rises with its source at odd multiples of the source's half period, as the lane grid
  // does at phase 0, so the lane's rising edges fall offset_fs after core_clk's (before, if negative)
  function automatic void set_lane_offset(int lane, real period, longint offset_fs);
    lane_half_fs[lane] = half_period_fs(period);
    lane_phase_fs[lane] = (offset_fs + 2 * lane_half_fs[lane]) % (2 * lane_half_fs[lane]);
    lane_phase_eighths[lane] = 0;
    lane_regrid[lane] = 1'b1;
  endfunction

  function automatic bit launched(int lane, int seq);
    return seq >= 0 && seq < next_seq[lane] && sent_seq[lane][seq & LOG_MASK] == seq;
  endfunction

  function automatic bit launched_valid(int lane, int first, int last);
    if (!launched(lane, first) || !launched(lane, last))
      return 0;
    return sent_invalid_total[lane][last & LOG_MASK] == sent_invalid_total[lane][first & LOG_MASK] && sent_valid[lane][first & LOG_MASK];
  endfunction

  // newest seq launched at or before a core cycle position
  function automatic int sequence_at(int lane, real position);
    int low;
    int high;
    int middle;
    high = next_seq[lane] - 1;
    low = (next_seq[lane] > LOG_SIZE - 16) ? next_seq[lane] - LOG_SIZE + 16 : 0;
    if (high < low || sent_cycle[lane][low & LOG_MASK] > position)
      return -1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (sent_cycle[lane][middle & LOG_MASK] <= position)
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  // core clock monitor and compensator

  realtime north_rise_time;
  realtime north_fall_time;
  realtime east_rise_time;
  real shortest_pulse;
  int core_reset_low_edges;
  int core_reset_high_edges;
  realtime core_reset_fall_time;
  int lane_reset_low_edges [LANES];
  int lane_reset_high_edges [LANES];
  realtime lane_reset_fall_time [LANES];
  bit checks_enabled;
  bit north_trusted;
  bit compensator_held [LANES];

  logic [255:0] comp_data [LANES][COMPENSATOR_LATENCY];
  bit comp_valid [LANES][COMPENSATOR_LATENCY];
  bit comp_sob [LANES][COMPENSATOR_LATENCY];

  // a reset that falls in the time step of a clock edge is counted from the next edge, because
  // the design may take it at either
  always @(negedge core_rst_n) begin
    core_reset_low_edges = 0;
    core_reset_fall_time = $realtime;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    always @(negedge lane_rst_n[lane]) begin
      lane_reset_low_edges[lane] = 0;
      lane_reset_fall_time[lane] = $realtime;
    end
  end

  // the mux's branch enables are undefined until clk_rst_n has cleared them, so pulses are judged
  // only from its first release on
  bit clock_reset_acted;

  always @(posedge clk_rst_n)
    clock_reset_acted = 1'b1;

  function automatic void check_pulse(real width, string level);
    if (!clock_reset_acted)
      return;
    if (width < period_a / 2.0 - 0.001)
      fail($sformatf("core_clk %s pulse of %0.4f ns, shorter than half a pll_a period", level, width));
    if (width < shortest_pulse)
      shortest_pulse = width;
  endfunction

  always @(posedge north_clk) begin
    realtime now;
    now = $realtime;
    if (core_cycle > 0)
      check_pulse(now - north_fall_time, "low");
    if (core_cycle > 0)
      core_period = now - core_edge_time;
    core_cycle++;
    core_edge_time = now;
    if (core_cycle == window_first)
      window_first_time = now;
    north_rise_time = now;
    if (core_rst_n)
      north_trusted = 1'b1;
    if (!core_rst_n) begin
      if (core_reset_fall_time < now)
        core_reset_low_edges++;
      core_reset_high_edges = 0;
    end else begin
      core_reset_high_edges++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_rst_n[lane]) begin
        if (lane_reset_fall_time[lane] < now)
          lane_reset_low_edges[lane]++;
        lane_reset_high_edges[lane] = 0;
      end else begin
        lane_reset_high_edges[lane]++;
      end
    end
  end

  always @(posedge east_clk)
    east_rise_time = $realtime;

  always @(negedge north_clk) begin
    int slot;
    realtime now;
    now = $realtime;
    if (core_cycle > 1)
      check_pulse(now - north_rise_time, "high");
    north_fall_time = now;
    if (now > 0.0 && east_rise_time != north_rise_time)
      fail("north_clk rises without east_clk");

    // compensator, L cycles from cmp_blk to cmp_ret. It takes no word until north_clk has
    // risen with core_rst_n released, because before that the clock gate and the drain
    // registers hold their power-up values (north_clk can fall at time 0 on a random start).
    slot = core_cycle % COMPENSATOR_LATENCY;
    for (int lane = 0; lane < LANES; lane++) begin
      cmp_ret_data[lane] = comp_data[lane][slot];
      cmp_ret_valid[lane] = comp_valid[lane][slot] && !compensator_held[lane];
      cmp_ret_sob[lane] = comp_sob[lane][slot] && !compensator_held[lane];
      comp_data[lane][slot] = cmp_blk_data[lane];
      comp_valid[lane][slot] = north_trusted && cmp_blk_valid[lane];
      comp_sob[lane][slot] = north_trusted && cmp_blk_sob[lane];
    end

    if (checks_enabled)
      for (int lane = 0; lane < LANES; lane++)
        check_drain(lane, core_cycle, cmp_blk_valid[lane], cmp_blk_sob[lane], cmp_blk_data[lane]);
  end

  // both forwarded clocks come from one gate enable, so neither runs alone, even before the
  // first core reset release
  always @(negedge east_clk) begin
    if ($realtime > 0.0 && east_rise_time != north_rise_time)
      fail("east_clk rises without north_clk");
    if (checks_enabled)
      for (int lane = 0; lane < LANES; lane++)
        check_output(lane, core_cycle, out_valid[lane], out_sob[lane], out_data[lane]);
  end

  // resets are asserted asynchronously, so valid outputs fall at the first edge of a reset
  function automatic bit core_quiet();
    if (core_reset_low_edges < 1)
      return 0;
    return !core_rst_n || core_reset_high_edges < 3;
  endfunction

  // a core reset whose first edge has not come yet
  function automatic bit core_reset_acting();
    return !core_rst_n && core_reset_low_edges < 1;
  endfunction

  function automatic bit lane_quiet(int lane);
    if (lane_reset_low_edges[lane] < 1)
      return 0;
    return !lane_rst_n[lane] || lane_reset_high_edges[lane] < 3;
  endfunction

  // lane state seen from the outputs

  bit [2:0] path_set [LANES];
  bit request_open [LANES];
  path_t request_path [LANES];
  bit request_refuse [LANES];
  int request_from [LANES];
  int request_due [LANES];
  int bypass_after [LANES];
  int quiet_until [LANES];
  bit check_first_request;
  int delay_now [LANES];
  int delay_held [LANES];
  bit delay_pending [LANES];

  bit prev_valid [LANES];
  int prev_seq [LANES];
  real raw_latency [LANES];
  bit raw_latency_known [LANES];
  bit steady [LANES];
  bit ignore_lane [LANES];
  int b1_switch_seq [LANES];
  int b1_jump [LANES];
  bit b1_jump_active [LANES];
  int raw_phase;
  bit raw_phase_known;

  lane_config_t config_state [LANES][CONFIG_STATES];
  int config_due [LANES][CONFIG_STATES];
  int config_count [LANES];
  int stage_min [LANES][3];

  int count_hitless [LANES];
  int count_refused [LANES];
  int count_release [LANES];
  int slips_expected [LANES];

  bit drain_prev_valid [LANES];
  int drain_prev_seq [LANES];

  bit measure_latency [LANES];
  real release_latency_worst [LANES];
  int window_first;
  int window_last;
  realtime window_first_time;
  realtime window_last_time;
  int valid_words [LANES];

  function automatic bit path_single(int lane, output path_t path);
    for (int candidate = 0; candidate < 3; candidate++)
      if (path_set[lane] == 3'(1 << candidate)) begin
        path = path_t'(candidate);
        return 1;
      end
    path = PATH_BLOCK;
    return 0;
  endfunction

  function automatic path_t path_any(int lane);
    for (int candidate = 0; candidate < 3; candidate++)
      if (path_set[lane][candidate])
        return path_t'(candidate);
    return PATH_BLOCK;
  endfunction

  function automatic int lane_path_latency(int lane, path_t path);
    return path_latency(path, delay_now[lane], COMPENSATOR_LATENCY);
  endfunction

  // configuration states that the core copy may pass through

  function automatic void config_collapse(int lane);
    int keep;
    keep = stage_min[lane][0];
    if (stage_min[lane][1] < keep)
      keep = stage_min[lane][1];
    if (stage_min[lane][2] < keep)
      keep = stage_min[lane][2];
    if (keep == 0)
      return;
    for (int index = 0; index + keep < config_count[lane]; index++) begin
      config_state[lane][index] = config_state[lane][index + keep];
      config_due[lane][index] = config_due[lane][index + keep];
    end
    config_count[lane] -= keep;
    for (int stage = 0; stage < 3; stage++)
      stage_min[lane][stage] -= keep;
  endfunction

  function automatic void config_force(int lane, int index);
    for (int stage = 0; stage < 3; stage++)
      if (stage_min[lane][stage] < index)
        stage_min[lane][stage] = index;
    config_collapse(lane);
  endfunction

  function automatic void config_push(int lane, lane_config_t setting, int due);
    if (config_count[lane] == CONFIG_STATES)
      config_force(lane, 1);
    config_state[lane][config_count[lane]] = setting;
    config_due[lane][config_count[lane]] = due;
    config_count[lane]++;
  endfunction

  function automatic void config_reset_to(int lane, lane_config_t setting);
    config_state[lane][0] = setting;
    config_due[lane][0] = 0;
    config_count[lane] = 1;
    for (int stage = 0; stage < 3; stage++)
      stage_min[lane][stage] = 0;
  endfunction

  function automatic void config_deadlines(int lane, int cycle);
    for (int index = config_count[lane] - 1; index > 0; index--)
      if (cycle > config_due[lane][index]) begin
        config_force(lane, index);
        return;
      end
  endfunction

  // expected words

  function automatic void history_of(int lane, int seq, output logic [255:0] history[2], output bit known);
    known = 1;
    for (int back = 1; back <= 2; back++) begin
      int source;
      source = seq - back;
      if (b1_jump_active[lane] && source < b1_switch_seq[lane])
        source -= b1_jump[lane];
      if (launched(lane, source)) begin
        history[back-1] = sent_word[lane][source & LOG_MASK];
      end else begin
        history[back-1] = '0;
        if (back <= history_depth)
          known = 0;
      end
    end
  endfunction

  function automatic bit match_corrected(int lane, int seq, logic [255:0] word, output int stages[3]);
    logic [255:0] history[2];
    logic [255:0] source;
    logic [255:0] skewed;
    logic [255:0] offset_done;
    bit known;
    int count;
    stages = '{0, 0, 0};
    history_of(lane, seq, history, known);
    if (!known)
      return 0;
    source = sent_word[lane][seq & LOG_MASK];
    count = config_count[lane];
    for (int skew_index = stage_min[lane][0]; skew_index < count; skew_index++) begin
      skewed = skew_shift(source, history, config_state[lane][skew_index].skew, skew_range);
      for (int offset_index = skew_index; offset_index < count; offset_index++) begin
        if (offset_index < stage_min[lane][1])
          continue;
        offset_done = offset_removal(skewed, config_state[lane][offset_index].offset);
        for (int gain_index = offset_index; gain_index < count; gain_index++) begin
          if (gain_index < stage_min[lane][2])
            continue;
          if (gain_stage(offset_done, config_state[lane][gain_index].gain_i, config_state[lane][gain_index].gain_q) == word) begin
            stages = '{skew_index, offset_index, gain_index};
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic bit match_word(int lane, path_t path, int seq, logic [255:0] word, output int stages[3]);
    stages = '{0, 0, 0};
    if (!launched(lane, seq))
      return 0;
    if (path == PATH_BLOCK)
      return word == sent_word[lane][seq & LOG_MASK];
    return match_corrected(lane, seq, word, stages);
  endfunction

  // the raw words that must all have been valid for a word to leave valid
  function automatic int inputs_valid(int lane, path_t path, int seq);
    int first;
    int last;
    case (path)
      PATH_RELEASE: begin
        first = seq - history_depth;
        last = seq;
      end
      PATH_BYPASS: begin
        first = seq - history_depth - 1;
        last = seq + delay_now[lane] - 1;
      end
      default: begin
        int raw_cycle;
        int position;
        if (!raw_phase_known || !raw_latency_known[lane] || !launched(lane, seq))
          return -1;
        raw_cycle = int'(sent_cycle[lane][seq & LOG_MASK] + raw_latency[lane]);
        position = mod64(raw_cycle - raw_phase);
        first = seq - position;
        last = first + BLOCK_WORDS - 1;
      end
    endcase
    if (!launched(lane, first) || !launched(lane, last))
      return -1;
    return launched_valid(lane, first, last);
  endfunction

  function automatic bit all_inputs_invalid(int lane, bit [2:0] paths, int seq);
    for (int path = 0; path < 3; path++)
      if (paths[path] && inputs_valid(lane, path_t'(path), seq) != 0)
        return 0;
    return 1;
  endfunction

  function automatic void close_request(int lane, switch_kind_t kind);
    request_open[lane] = 1'b0;
    case (kind)
      SWITCH_HITLESS: count_hitless[lane]++;
      SWITCH_REFUSED: count_refused[lane]++;
      SWITCH_RELEASE: count_release[lane]++;
      default: ;
    endcase
  endfunction

  function automatic void leave_bypass(int lane, int cycle);
    if (delay_pending[lane]) begin
      delay_pending[lane] = 1'b0;
      delay_now[lane] = delay_held[lane];
      bypass_after[lane] = cycle + delay_now[lane] + DELAY_SETTLE;
    end
  endfunction

  function automatic void request_deadline(int lane, int cycle);
    path_t from;
    if (compensator_held[lane] && request_open[lane] && request_path[lane] == PATH_BLOCK)
      request_due[lane] = cycle + 3 * BLOCK_WORDS;
    if (!request_open[lane] || cycle <= request_due[lane])
      return;
    from = path_any(lane);
    for (int path = 0; path < 3; path++)
      if (path_set[lane][path] && path != int'(request_path[lane]))
        from = path_t'(path);
    if (request_refuse[lane]) begin
      close_request(lane, SWITCH_REFUSED);
      if (from == PATH_BYPASS)
        leave_bypass(lane, cycle);
      return;
    end
    if (path_set[lane][request_path[lane]] || !steady[lane]) begin
      if (!path_set[lane][request_path[lane]])
        note($sformatf("lane %0d took path %0d while its output was invalid", lane, request_path[lane]));
      path_set[lane] = 3'(1 << request_path[lane]);
      close_request(lane, switch_kind(from, request_path[lane], delay_now[lane], COMPENSATOR_LATENCY));
      if (from == PATH_BYPASS && request_path[lane] != PATH_BYPASS)
        leave_bypass(lane, cycle);
      return;
    end
    fail($sformatf("lane %0d: request for path %0d was not applied by cycle %0d", lane, request_path[lane], request_due[lane]));
    request_open[lane] = 1'b0;
  endfunction

  function automatic string word_summary(int lane, logic [255:0] word, int cycle);
    int guess;
    guess = stimulus_sequence(lane, word);
    if (launched(lane, guess) && sent_word[lane][guess & LOG_MASK] == word)
      return $sformatf("unmodified word of sequence %0d, %0.2f cycles after launch", guess, real'(cycle) - sent_cycle[lane][guess & LOG_MASK]);
    return $sformatf("word %h", word);
  endfunction

  function automatic void check_output(int lane, int cycle, logic valid, logic sob, logic [255:0] word);
    int candidate_seq [3];
    bit candidate_ok [3];
    int candidate_stages [3][3];
    bit [2:0] matched;
    path_t from;
    bit from_single;
    int chosen;
    int stages[3];
    real latency;
    real low;
    real high;
    bit gap_jump;

    if (ignore_lane[lane] || core_reset_acting())
      return;
    gap_jump = 1'b0;
    config_deadlines(lane, cycle);
    request_deadline(lane, cycle);
    from_single = path_single(lane, from);

    if (valid && (core_quiet() || lane_quiet(lane))) begin
      fail($sformatf("lane %0d: out_valid high while its reset is active", lane));
      return;
    end

    if (valid && cycle <= quiet_until[lane]) begin
      fail($sformatf("lane %0d: out_valid high in cycle %0d, before the first path request after the core reset, which cannot come before cycle %0d",
                     lane, cycle, quiet_until[lane]));
      return;
    end

    if (!valid) begin
      if (steady[lane] && raw_latency_known[lane] && from_single && !request_open[lane]) begin
        int expected;
        if (prev_valid[lane]) begin
          expected = prev_seq[lane] + 1;
        end else begin
          expected = sequence_at(lane, real'(cycle) - lane_path_latency(lane, from) - raw_latency[lane] + RAW_LATENCY_TOLERANCE);
          if (expected >= 0 && real'(cycle) - sent_cycle[lane][expected & LOG_MASK] - lane_path_latency(lane, from) - raw_latency[lane] > RAW_LATENCY_TOLERANCE)
            expected = -1;
        end
        if (expected >= 0 && inputs_valid(lane, from, expected) == 1)
          fail($sformatf("lane %0d: out_valid low in cycle %0d, sequence %0d on path %0d had valid inputs", lane, cycle, expected, from));
      end
      prev_valid[lane] = 1'b0;
      return;
    end

    // candidates: the applied paths, and the requested one at a boundary or after a gap
    matched = '0;
    for (int path = 0; path < 3; path++) begin
      bit current;
      bit entering;
      candidate_ok[path] = 1'b0;
      current = path_set[lane][path];
      entering = !current && request_open[lane] && !request_refuse[lane] && request_path[lane] == path_t'(path)
                 && cycle >= request_from[lane] && (sob || !prev_valid[lane])
                 && (path != PATH_BYPASS || cycle >= bypass_after[lane]);
      if (!current && !entering)
        continue;
      if (prev_valid[lane]) begin
        candidate_seq[path] = prev_seq[lane] + 1;
        if (entering)
          candidate_seq[path] += transition_jump(path_any(lane), path_t'(path), delay_now[lane], COMPENSATOR_LATENCY);

        // the release mux jumps between the raw and the delayed stream at this word
        if (entering && (path == PATH_RELEASE || path_set[lane][PATH_RELEASE])) begin
          bit saved_active;
          int saved_seq;
          int saved_jump;
          saved_active = b1_jump_active[lane];
          saved_seq = b1_switch_seq[lane];
          saved_jump = b1_jump[lane];
          b1_jump_active[lane] = path == PATH_RELEASE || path == PATH_BYPASS;
          b1_switch_seq[lane] = candidate_seq[path];
          b1_jump[lane] = (path == PATH_RELEASE) ? delay_now[lane] : -delay_now[lane];
          candidate_ok[path] = match_word(lane, path_t'(path), candidate_seq[path], word, stages);
          b1_jump_active[lane] = saved_active;
          b1_switch_seq[lane] = saved_seq;
          b1_jump[lane] = saved_jump;
        end else begin
          candidate_ok[path] = match_word(lane, path_t'(path), candidate_seq[path], word, stages);
        end
      end else begin
        int seq;
        if (raw_latency_known[lane] && steady[lane]) begin
          low = raw_latency[lane] - RAW_LATENCY_TOLERANCE;
          high = raw_latency[lane] + RAW_LATENCY_TOLERANCE;
        end else begin
          low = RAW_LATENCY_MIN;
          high = RAW_LATENCY_MAX;
        end
        seq = sequence_at(lane, real'(cycle) - lane_path_latency(lane, path_t'(path)) - low);
        while (seq >= 0 && launched(lane, seq)
               && real'(cycle) - lane_path_latency(lane, path_t'(path)) - sent_cycle[lane][seq & LOG_MASK] <= high) begin
          if (match_word(lane, path_t'(path), seq, word, stages)) begin
            candidate_seq[path] = seq;
            candidate_ok[path] = 1'b1;
            break;
          end

          // a released word straight after the switch draws on the delayed word before it
          if (entering && path == PATH_RELEASE && !b1_jump_active[lane]) begin
            b1_jump_active[lane] = 1'b1;
            b1_switch_seq[lane] = seq;
            b1_jump[lane] = delay_now[lane];
            if (match_word(lane, path_t'(path), seq, word, stages)) begin
              candidate_seq[path] = seq;
              candidate_ok[path] = 1'b1;
              gap_jump = 1'b1;
              break;
            end
            b1_jump_active[lane] = 1'b0;
          end
          seq--;
        end
      end
      if (candidate_ok[path]) begin
        matched[path] = 1'b1;
        candidate_stages[path] = stages;
      end
    end

    if (matched == '0) begin
      fail($sformatf("lane %0d cycle %0d: no path explains the output (paths %b, request %0d open %0d, previous %0s %0d, sob %0d): %s",
                     lane, cycle, path_set[lane], request_path[lane], request_open[lane], prev_valid[lane] ? "valid" : "gap",
                     prev_seq[lane], sob, word_summary(lane, word, cycle)));
      prev_valid[lane] = 1'b0;
      return;
    end

    chosen = 0;
    for (int path = 2; path >= 0; path--)
      if (matched[path])
        chosen = path;
    if (matched[PATH_BLOCK] && matched[PATH_BYPASS] && candidate_seq[PATH_BLOCK] != candidate_seq[PATH_BYPASS])
      fail($sformatf("lane %0d: ambiguous sequence at cycle %0d", lane, cycle));
    stages = candidate_stages[chosen];

    // stages advance together for every later word
    if (chosen != PATH_BLOCK) begin
      for (int stage = 0; stage < 3; stage++)
        stage_min[lane][stage] = stages[stage];
      config_collapse(lane);
    end

    // latency against the lane's lock
    latency = real'(cycle) - sent_cycle[lane][candidate_seq[chosen] & LOG_MASK] - lane_path_latency(lane, path_t'(chosen));
    if (raw_latency_known[lane] && steady[lane]) begin
      if (latency < raw_latency[lane] - RAW_LATENCY_TOLERANCE || latency > raw_latency[lane] + RAW_LATENCY_TOLERANCE)
        fail($sformatf("lane %0d: sequence %0d left %0.2f cycles after its raw slot, the lock gave %0.2f", lane, candidate_seq[chosen], latency, raw_latency[lane]));
    end else if (latency < RAW_LATENCY_MIN || latency > RAW_LATENCY_MAX) begin
      fail($sformatf("lane %0d: sequence %0d left with raw latency %0.2f cycles", lane, candidate_seq[chosen], latency));
    end else begin
      raw_latency[lane] = latency;
      raw_latency_known[lane] = 1'b1;
    end

    // framing
    if (raw_phase_known)
      for (int path = 0; path < 3; path++)
        if (matched[path] && sob != sob_expected(cycle, raw_phase, lane_path_latency(lane, path_t'(path))))
          fail($sformatf("lane %0d: out_sob is %0d in cycle %0d on path %0d", lane, sob, cycle, path));

    // no word leaves valid unless its inputs were
    if (!(b1_jump_active[lane] && chosen != PATH_BLOCK) && all_inputs_invalid(lane, matched, candidate_seq[chosen]))
      fail($sformatf("lane %0d: sequence %0d left valid on path %0d although an input word was invalid", lane, candidate_seq[chosen], chosen));

    // transition
    if (request_open[lane] && matched == 3'(1 << request_path[lane]) && path_set[lane] != matched) begin
      path_t old_path;
      switch_kind_t kind;
      old_path = path_any(lane);
      for (int path = 0; path < 3; path++)
        if (path_set[lane][path] && path != int'(request_path[lane]))
          old_path = path_t'(path);
      kind = switch_kind(old_path, request_path[lane], delay_now[lane], COMPENSATOR_LATENCY);
      note($sformatf("lane %0d: path %0d to %0d at sequence %0d, cycle %0d", lane, old_path, request_path[lane], candidate_seq[chosen], cycle));
      if (!prev_valid[lane]) begin
        if (!gap_jump)
          b1_jump_active[lane] = 1'b0;
      end else if (request_path[lane] == PATH_RELEASE) begin
        b1_switch_seq[lane] = candidate_seq[chosen];
        b1_jump[lane] = delay_now[lane];
        b1_jump_active[lane] = 1'b1;
      end else if (old_path == PATH_RELEASE && request_path[lane] == PATH_BYPASS) begin
        b1_switch_seq[lane] = candidate_seq[chosen];
        b1_jump[lane] = -delay_now[lane];
        b1_jump_active[lane] = 1'b1;
      end else if (old_path == PATH_RELEASE) begin
        b1_jump_active[lane] = 1'b0;
      end
      close_request(lane, kind);
      if (old_path == PATH_BYPASS)
        leave_bypass(lane, cycle);
    end
    path_set[lane] = matched;
    if (b1_jump_active[lane] && candidate_seq[chosen] >= b1_switch_seq[lane] + 2)
      b1_jump_active[lane] = 1'b0;

    if (measure_latency[lane] && chosen == PATH_RELEASE) begin
      real total;
      total = real'(cycle) - sent_cycle[lane][candidate_seq[chosen] & LOG_MASK];
      if (total > release_latency_worst[lane])
        release_latency_worst[lane] = total;
    end
    if (cycle >= window_first && cycle < window_last)
      valid_words[lane]++;

    prev_valid[lane] = 1'b1;
    prev_seq[lane] = candidate_seq[chosen];
  endfunction

  function automatic void check_drain(int lane, int cycle, logic valid, logic sob, logic [255:0] word);
    int seq;
    real latency;
    bit boundary;
    if (ignore_lane[lane] || core_reset_acting())
      return;
    if (valid && core_quiet()) begin
      fail($sformatf("lane %0d: cmp_blk_valid high during core reset", lane));
      return;
    end
    boundary = raw_phase_known && sob_expected(cycle, raw_phase, DRAIN_LATENCY);
    if (!valid) begin
      if (drain_prev_valid[lane] && raw_phase_known && !boundary)
        fail($sformatf("lane %0d: cmp_blk_valid fell inside a block in cycle %0d", lane, cycle));
      drain_prev_valid[lane] = 1'b0;
      return;
    end
    seq = stimulus_sequence(lane, word);
    if (!launched(lane, seq) || sent_word[lane][seq & LOG_MASK] != word) begin
      fail($sformatf("lane %0d: cmp_blk_data in cycle %0d is no converter word: %h", lane, cycle, word));
      drain_prev_valid[lane] = 1'b0;
      return;
    end
    if (!raw_phase_known && sob) begin
      raw_phase = mod64(cycle - DRAIN_LATENCY);
      raw_phase_known = 1'b1;
      boundary = 1'b1;
      note($sformatf("framing learned from lane %0d: raw_sob in cycles %0d mod 64", lane, raw_phase));
    end
    if (raw_phase_known && sob != boundary)
      fail($sformatf("lane %0d: cmp_blk_sob is %0d in cycle %0d", lane, sob, cycle));
    if (raw_phase_known && !drain_prev_valid[lane] && !boundary)
      fail($sformatf("lane %0d: cmp_blk_valid rose inside a block in cycle %0d", lane, cycle));
    if (drain_prev_valid[lane] && seq != drain_prev_seq[lane] + 1 && (steady[lane] || !boundary))
      fail($sformatf("lane %0d: cmp_blk sequence %0d follows %0d", lane, seq, drain_prev_seq[lane]));
    latency = real'(cycle) - sent_cycle[lane][seq & LOG_MASK] - DRAIN_LATENCY;
    if (raw_latency_known[lane] && steady[lane]) begin
      if (latency < raw_latency[lane] - RAW_LATENCY_TOLERANCE || latency > raw_latency[lane] + RAW_LATENCY_TOLERANCE)
        fail($sformatf("lane %0d: cmp_blk sequence %0d is %0.2f cycles after its raw slot, the lock gave %0.2f", lane, seq, latency, raw_latency[lane]));
    end else if (latency < RAW_LATENCY_MIN || latency > RAW_LATENCY_MAX) begin
      fail($sformatf("lane %0d: cmp_blk sequence %0d with raw latency %0.2f cycles", lane, seq, latency));
    end else if (!raw_latency_known[lane] || !steady[lane]) begin
      raw_latency[lane] = latency;
      raw_latency_known[lane] = 1'b1;
    end
    if (raw_phase_known && boundary && !launched_valid(lane, seq, seq + BLOCK_WORDS - 1))
      fail($sformatf("lane %0d: block from sequence %0d drained valid with an invalid word", lane, seq));
    drain_prev_valid[lane] = 1'b1;
    drain_prev_seq[lane] = seq;
  endfunction

  // register ring host

  typedef struct {
    bit write;
    int node;
    int address;
    logic [15:0] data;
    bit compare;
    int tag;
  } ring_request_t;

  ring_request_t ring_queue[$];
  ring_request_t ring_current;
  bit ring_outstanding;
  bit ring_expect_error;
  logic [15:0] ring_expect_data;
  int ring_accept_cycle;
  int ring_last_response;
  int ring_cycle;
  int ring_next_tag;
  int ring_done_tag;
  logic [15:0] ring_result_data;
  bit ring_result_error;
  int ring_reset_low_edges;
  int ring_reset_high_edges;
  int ring_worst_latency;
  int ring_accepted;
  lane_config_t ring_prior_config;

  // a reset asserted at a falling ring_clk edge is judged from the next rising edge, because the
  // count of low edges still holds the previous reset's in that time step
  bit ring_low_at_rise;

  always @(posedge ring_clk) begin
    ring_low_at_rise = !ring_rst_n;
    if (!ring_rst_n) begin
      ring_reset_low_edges++;
      ring_reset_high_edges = 0;
    end else begin
      ring_reset_high_edges++;
    end
  end

  // set by a test whose ring reset is known to meet the frame in flight before it reaches its
  // node, so that the frame's write is taken as never made
  bit ring_frame_lost;

  always @(negedge ring_rst_n) begin
    ring_reset_low_edges = 0;
    if (ring_outstanding)
      note($sformatf("ring reset drops request %0d", ring_current.tag));
    if (ring_outstanding && ring_frame_lost && ring_current.write && ring_current.node < TOP_NODE
        && ring_current.address <= REG_GAIN_Q && !ring_expect_error)
      config_state[ring_current.node][config_count[ring_current.node] - 1] = ring_prior_config;
    ring_frame_lost = 1'b0;
    ring_outstanding = 1'b0;
    registers.reset();
    ring_reset_effects();
  end

  function automatic bit ring_quiet();
    if (ring_reset_low_edges < 2)
      return 0;
    if (!ring_rst_n && !ring_low_at_rise)
      return 0;
    return !ring_rst_n || ring_reset_high_edges < 2;
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle++;

    if (ring_quiet()) begin
      if (ring_req_ready)
        fail($sformatf("ring_req_ready high during ring reset (ring_rst_n %0d, %0d edges low, %0d edges since release)", ring_rst_n, ring_reset_low_edges, ring_reset_high_edges));
      if (ring_rsp_valid)
        fail("ring_rsp_valid high during ring reset");
    end else if (ring_rst_n && ring_reset_low_edges >= 2) begin
      if (ring_rsp_valid) begin
        if (!ring_outstanding) begin
          fail("ring response without a request");
        end else begin
          ring_outstanding = 1'b0;
          ring_last_response = ring_cycle;
          if (ring_cycle - ring_accept_cycle > ring_worst_latency)
            ring_worst_latency = ring_cycle - ring_accept_cycle;
          if (ring_rsp_error != ring_expect_error)
            fail($sformatf("ring %s node %0d register %02h: error %0d, expected %0d", ring_current.write ? "write" : "read",
                           ring_current.node, ring_current.address, ring_rsp_error, ring_expect_error));
          if (ring_current.write && ring_rsp_data != 16'h0000)
            fail($sformatf("ring write node %0d register %02h answered data %04h", ring_current.node, ring_current.address, ring_rsp_data));
          if (!ring_current.write && !ring_expect_error && ring_current.compare && ring_rsp_data != ring_expect_data)
            fail($sformatf("ring read node %0d register %02h: %04h, expected %04h", ring_current.node, ring_current.address, ring_rsp_data, ring_expect_data));
          ring_result_data = ring_rsp_data;
          ring_result_error = ring_rsp_error;
          ring_done_tag = ring_current.tag;
        end
      end
      if (ring_outstanding && ring_cycle > ring_accept_cycle && ring_req_ready)
        fail("ring_req_ready high while a frame is in flight");
      if (!ring_outstanding && ring_reset_high_edges > 5 && ring_cycle >= ring_last_response + 2 && !ring_req_ready)
        fail("ring_req_ready low with no frame in flight");
      if (ring_outstanding && ring_cycle - ring_accept_cycle > RING_TIMEOUT_CYCLES) begin
        fail($sformatf("no ring response to node %0d register %02h", ring_current.node, ring_current.address));
        ring_outstanding = 1'b0;
        ring_done_tag = ring_current.tag;
      end
    end

    // host requests, held until accepted
    if (ring_queue.size() > 0) begin
      ring_req_valid = 1'b1;
      ring_req_write = ring_queue[0].write;
      ring_req_addr = {8'(ring_queue[0].node), 8'(ring_queue[0].address)};
      ring_req_wdata = ring_queue[0].data;
      if (ring_req_ready && ring_rst_n && !ring_outstanding) begin
        ring_current = ring_queue.pop_front();
        ring_outstanding = 1'b1;
        ring_accept_cycle = ring_cycle;
        ring_accepted++;
        ring_accept(ring_current);
      end
    end else begin
      ring_req_valid = 1'b0;
      ring_req_write = 1'b0;
      ring_req_addr = 16'h0000;
      ring_req_wdata = 16'h0000;
    end
  end

  function automatic void ring_accept(ring_request_t request);
    logic [15:0] previous;
    int lane;
    int cycle;
    int due;
    cycle = core_cycle;
    due = core_cycle + ring_to_core_cycles(CONFIG_DUE_RING_CYCLES);
    previous = (request.node <= TOP_NODE) ? registers.value[request.node][request.address] : 16'h0000;
    if (request.node < TOP_NODE)
      ring_prior_config = registers.lane_config(request.node);
    ring_expect_error = registers.request(request.write, request.node, request.address, request.data);
    ring_expect_data = (request.node <= TOP_NODE) ? registers.value[request.node][request.address] : 16'h0000;
    if (!request.write || ring_expect_error)
      return;
    if (request.node == TOP_NODE && request.address >= REG_PATH && request.address < REG_DELAY + 8)
      quiet_until[request.address & 7] = -1;
    if (request.node < TOP_NODE && request.address <= REG_GAIN_Q) begin
      config_push(request.node, registers.lane_config(request.node), due);
      return;
    end
    if (request.node != TOP_NODE)
      return;
    lane = request.address & 7;
    if (request.address >= REG_PATH && request.address < REG_PATH + 8 && registers.value[TOP_NODE][request.address] != previous)
      path_written(lane, path_t'(registers.value[TOP_NODE][request.address]), cycle, due);
    if (request.address >= REG_DELAY && request.address < REG_DELAY + 8 && registers.value[TOP_NODE][request.address] != previous)
      delay_written(lane, int'(registers.value[TOP_NODE][request.address]), cycle);
  endfunction

  function automatic void path_written(int lane, path_t path, int cycle, int due);
    path_t from;
    switch_kind_t kind;
    if (request_open[lane])
      note($sformatf("lane %0d: request %0d replaced", lane, request_path[lane]));
    from = path_any(lane);
    if (path_set[lane] == 3'(1 << path)) begin
      request_open[lane] = 1'b0;
      return;
    end
    kind = switch_kind(from, path, delay_now[lane], COMPENSATOR_LATENCY);
    request_open[lane] = 1'b1;
    request_path[lane] = path;
    request_refuse[lane] = kind == SWITCH_REFUSED;
    request_from[lane] = cycle;
    request_due[lane] = due + 3 * BLOCK_WORDS;
    if (path == PATH_BYPASS && bypass_after[lane] + 2 * BLOCK_WORDS > request_due[lane])
      request_due[lane] = bypass_after[lane] + 3 * BLOCK_WORDS;
  endfunction

  function automatic void delay_written(int lane, int delay, int cycle);
    if (path_set[lane][PATH_BYPASS] || (request_open[lane] && request_path[lane] == PATH_BYPASS && !request_refuse[lane])) begin
      delay_pending[lane] = 1'b1;
      delay_held[lane] = delay;
    end else begin
      delay_now[lane] = delay;
      bypass_after[lane] = cycle + delay + DELAY_SETTLE;
    end
  endfunction

  function automatic void ring_reset_effects();
    int cycle;
    int due;
    cycle = core_cycle;
    due = core_cycle + ring_to_core_cycles(CONFIG_DUE_RING_CYCLES + 20);
    for (int lane = 0; lane < LANES; lane++) begin
      quiet_until[lane] = -1;
      config_push(lane, LANE_CONFIG_RESET, due);
      if (path_set[lane] != 3'(1 << PATH_BLOCK) || request_open[lane])
        path_written(lane, PATH_BLOCK, cycle, due);
      if (delay_now[lane] != DELAY_MIN || delay_pending[lane])
        delay_written(lane, DELAY_MIN, cycle);
    end
  endfunction

  function automatic int ring_post(bit write, int node, int address, logic [15:0] data, bit compare = 1'b1);
    ring_request_t request;
    ring_next_tag++;
    request.write = write;
    request.node = node;
    request.address = address;
    request.data = data;
    request.compare = compare;
    request.tag = ring_next_tag;
    ring_queue.push_back(request);
    return ring_next_tag;
  endfunction

  task automatic ring_wait(int tag);
    int start;
    start = ring_cycle;
    while (ring_done_tag < tag) begin
      @(negedge ring_clk);
      if (ring_cycle - start > 40 * RING_TIMEOUT_CYCLES) begin
        fail("ring host stalled");
        $finish;
      end
    end
  endtask

  task automatic ring_write(int node, int address, logic [15:0] data);
    ring_wait(ring_post(1'b1, node, address, data));
  endtask

  task automatic ring_read(int node, int address, output logic [15:0] data);
    ring_wait(ring_post(1'b0, node, address, 16'h0000, 1'b0));
    data = ring_result_data;
  endtask

  task automatic ring_expect(int node, int address, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] data;
    ring_read(node, address, data);
    if (!ring_result_error && (data & mask) != (expected & mask))
      fail($sformatf("%s reads %04h, expected %04h under mask %04h", what, data, expected, mask));
  endtask

  // status

  function automatic logic [15:0] lane_status_expected(int lane, bit locked, bit in_reset);
    return {8'(slips_expected[lane]), 5'd0, 1'b1, in_reset, locked};
  endfunction

  task automatic check_lane_status(int lane, bit locked, bit in_reset, bit slips_known);
    ring_expect(lane, REG_LANE_STATUS, lane_status_expected(lane, locked, in_reset), slips_known ? 16'hFF07 : 16'h0007,
                $sformatf("LANE_STATUS of lane %0d", lane));
    if (!slips_known) begin
      slips_expected[lane] = int'(ring_result_data[15:8]);
      note($sformatf("lane %0d counts %0d slips", lane, slips_expected[lane]));
    end
  endtask

  task automatic check_path_status(int lane, bit pending = 1'b0);
    logic [15:0] expected;
    path_t path;
    void'(path_single(lane, path));
    expected = {4'(count_release[lane]), 4'(count_refused[lane]), 4'(count_hitless[lane]), delay_pending[lane], pending, 2'(path)};
    ring_expect(TOP_NODE, REG_PATH_STATUS + lane, expected, 16'hFFFF, $sformatf("PATH_STATUS of lane %0d", lane));
  endtask

  task automatic check_clock_status(logic [15:0] expected);
    ring_expect(TOP_NODE, REG_CLOCK_STATUS, expected, 16'h0007, "CLOCK_STATUS");
  endtask

  // test steps

  task automatic set_steady(bit [LANES-1:0] lanes, bit value);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        steady[lane] = value;
  endtask

  task automatic wait_requests(int timeout_ns);
    int waited;
    waited = 0;
    for (int lane = 0; lane < LANES; lane++)
      while (request_open[lane]) begin
        #10;
        waited += 10;
        if (waited > timeout_ns) begin
          fail($sformatf("lane %0d: path request still open", lane));
          return;
        end
      end
  endtask

  task automatic set_paths(path_t paths[LANES]);
    for (int lane = 0; lane < LANES; lane++)
      if (registers.value[TOP_NODE][REG_PATH + lane] != 16'(paths[lane]))
        void'(ring_post(1'b1, TOP_NODE, REG_PATH + lane, 16'(paths[lane])));
    ring_wait(ring_next_tag);
    wait_requests(4000);
  endtask

  task automatic set_all_paths(path_t path);
    path_t paths[LANES];
    for (int lane = 0; lane < LANES; lane++)
      paths[lane] = path;
    set_paths(paths);
  endtask

  task automatic set_all_delays(int delay);
    for (int lane = 0; lane < LANES; lane++)
      void'(ring_post(1'b1, TOP_NODE, REG_DELAY + lane, 16'(delay)));
    ring_wait(ring_next_tag);
  endtask

  function automatic lane_config_t random_config(bit distinct);
    lane_config_t setting;
    setting.skew = 16'({random32() % 2 == 0, 3'b000, 5'(random_range(0, 31))}) & 16'h011F;
    setting.offset = 16'(random32());
    if (random32() % 4 == 0)
      setting.offset[7:0] = (random32() % 2 == 0) ? 8'h80 : 8'h7F;
    if (random32() % 4 == 0)
      setting.offset[15:8] = (random32() % 2 == 0) ? 8'h80 : 8'h7F;
    setting.gain_i = 16'(random32()) & 16'h00FF;
    setting.gain_q = 16'(random32()) & 16'h00FF;
    if (distinct) begin
      setting.offset[7:0] = 8'(random_range(1, 9));
      setting.offset[15:8] = 8'(-random_range(1, 9));
      setting.gain_i = 16'h0004;
      setting.gain_q = 16'h0004;
      setting.skew = 16'({random32() % 2 == 0, 3'b000, 5'(random_range(0, 4))});
    end
    return setting;
  endfunction

  task automatic post_config(int lane, lane_config_t setting);
    void'(ring_post(1'b1, lane, REG_SKEW, setting.skew));
    void'(ring_post(1'b1, lane, REG_OFFSET, setting.offset));
    void'(ring_post(1'b1, lane, REG_GAIN_I, setting.gain_i));
    void'(ring_post(1'b1, lane, REG_GAIN_Q, setting.gain_q));
  endtask

  task automatic program_distinct_configs();
    for (int lane = 0; lane < LANES; lane++)
      post_config(lane, random_config(1'b1));
    ring_wait(ring_next_tag);
  endtask

  function automatic void core_reset_effects();
    for (int lane = 0; lane < LANES; lane++) begin
      path_set[lane] = 3'(1 << PATH_BLOCK);
      request_open[lane] = 1'b0;
      config_reset_to(lane, registers.lane_config(lane));
      if (ring_outstanding && ring_current.write && ring_current.node == lane && ring_current.address <= REG_GAIN_Q && !ring_expect_error) begin
        config_reset_to(lane, ring_prior_config);
        config_push(lane, registers.lane_config(lane), core_cycle + ring_to_core_cycles(CONFIG_DUE_RING_CYCLES + 40));
      end
      delay_now[lane] = int'(registers.value[TOP_NODE][REG_DELAY + lane]);
      delay_pending[lane] = 1'b0;
      prev_valid[lane] = 1'b0;
      drain_prev_valid[lane] = 1'b0;
      raw_latency_known[lane] = 1'b0;
      b1_jump_active[lane] = 1'b0;
      count_hitless[lane] = 0;
      count_refused[lane] = 0;
      count_release[lane] = 0;
      slips_expected[lane] = 0;
      steady[lane] = 1'b0;
    end
    raw_phase_known = 1'b0;
  endfunction

  localparam int RETURN_HOLD = 450;

  // after the core reset ends, the refreshed PATH_N is requested once, RETURN_HOLD cycles after
  // the release at the earliest
  function automatic void core_refresh_requests();
    int due;
    due = core_cycle + ring_to_core_cycles(CONFIG_DUE_RING_CYCLES + 40);
    if (due < core_cycle + RETURN_HOLD)
      due = core_cycle + RETURN_HOLD;
    for (int lane = 0; lane < LANES; lane++) begin
      bypass_after[lane] = core_cycle + delay_now[lane] + DELAY_SETTLE;
      if (registers.value[TOP_NODE][REG_PATH + lane] != 16'(PATH_BLOCK))
        path_written(lane, path_t'(registers.value[TOP_NODE][REG_PATH + lane]), core_cycle, due);

      // the refresh changes D from its reset value, so a BYPASS path is first requested D + 16
      // cycles later, and out_valid waits for that request
      quiet_until[lane] = -1;
      if (check_first_request && registers.value[TOP_NODE][REG_PATH + lane] == 16'(PATH_BYPASS) && delay_now[lane] != DELAY_MIN
          && !(ring_outstanding && ring_current.write && ring_current.node == TOP_NODE))
        quiet_until[lane] = core_cycle + delay_now[lane] + BYPASS_WAIT;
    end
  endfunction

  task automatic pulse_core_reset(real length_ns);
    set_steady('1, 1'b0);
    core_rst_n = 1'b0;
    core_reset_effects();
    #(length_ns);
    core_rst_n = 1'b1;
    core_refresh_requests();
  endtask

  task automatic power_up(real clock_reset_ns);
    real waited;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b0;
    core_reset_effects();
    #(clock_reset_ns);
    clk_rst_n = 1'b1;

    // core_clk is not visible before the core reset ends, so the reset is timed from clk_rst_n
    #(8.0 * period_a + 8.0 * PLL_B_PERIOD_NS);
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b1;
    waited = 0.0;
    while (core_cycle < 2) begin
      #0.1;
      waited += 0.1;
      if (waited > 20.0) begin
        fail("core_clk does not reach north_clk after clk_rst_n and core_rst_n");
        $finish;
      end
    end
    checks_enabled = 1'b1;
    if (now_ns() < 8.0 * ring_period)
      #(8.0 * ring_period - now_ns());
    ring_rst_n = 1'b1;
    core_refresh_requests();
    ring_expect(0, REG_LANE_INFO, 16'(skew_range), 16'h0000, "LANE_INFO");
    skew_range = int'(ring_result_data[5:0]);
    if (skew_range < 8 || skew_range > 32)
      fail($sformatf("LANE_INFO gives SKEW_RANGE %0d, outside 8 to 32", skew_range));
    registers.skew_range = skew_range;
    registers.reset();
    history_depth = history_words(skew_range);
  endtask

  task automatic settle_and_hold(bit [LANES-1:0] lanes, int nanoseconds);
    #(nanoseconds);
    set_steady(lanes, 1'b1);
  endtask

  function automatic int worst_release_cycles();
    int worst;
    worst = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (int'($ceil(release_latency_worst[lane] - 1.0e-6)) > worst)
        worst = int'($ceil(release_latency_worst[lane] - 1.0e-6));
    return worst;
  endfunction

  task automatic measure_release(int cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      release_latency_worst[lane] = 0.0;
      measure_latency[lane] = 1'b1;
    end
    wait_cycles(cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      measure_latency[lane] = 1'b0;
      if (release_latency_worst[lane] == 0.0)
        fail($sformatf("lane %0d: no released word was measured", lane));
      if (release_latency_worst[lane] > 11.0)
        fail($sformatf("lane %0d: released latency %0.2f cycles at phase %0d/8, above 11", lane, release_latency_worst[lane], lane_phase_eighths[lane]));
    end
  endtask

  // runs

  task automatic run_workload();
    path_t paths[LANES];
    int switches;
    real window_ns;
    real slowest;
    switches = 200;
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, lane);
    power_up(40.0);
    set_all_delays(balanced_delay(COMPENSATOR_LATENCY));
    program_distinct_configs();
    #300;
    set_steady('1, 1'b1);

    set_all_paths(PATH_RELEASE);
    measure_release(400);
    set_all_paths(PATH_BLOCK);
    #200;

    window_first = core_cycle + 1;
    window_last = 32'h7FFF_FFFF;
    for (int round = 0; round < switches; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        paths[lane] = (round % 2 == 0) ? PATH_BYPASS : PATH_BLOCK;
      for (int lane = 0; lane < LANES; lane++)
        void'(ring_post(1'b1, TOP_NODE, REG_PATH + lane, 16'(paths[lane])));
      ring_wait(ring_next_tag);
    end
    wait_requests(4000);
    #200;
    window_last = core_cycle;
    window_last_time = core_edge_time;
    #20;

    for (int lane = 0; lane < LANES; lane++) begin
      check_path_status(lane);
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
      if (count_hitless[lane] != switches)
        fail($sformatf("lane %0d made %0d hitless switches, expected %0d", lane, count_hitless[lane], switches));
    end
    window_ns = window_last_time - window_first_time;
    slowest = 1.0e9;
    for (int lane = 0; lane < LANES; lane++)
      if (real'(valid_words[lane]) * SAMPLES / window_ns < slowest)
        slowest = real'(valid_words[lane]) * SAMPLES / window_ns;
    $display("workload: %0d cycles measured, %0d path switches per lane", window_last - window_first, switches);
    $display("FIGURE lane_gsps %0.4f", slowest);
    $display("FIGURE release_latency_cycles %0d", worst_release_cycles());
  endtask

  // every lock lands on the read point, where a released word leaves 9 + phi cycles after its
  // launch. Without jitter phi is a whole number of eighths, and exactly 1 at phase 0. Jitter moves
  // each launch, and the latency with it, by up to its amplitude.
  task automatic check_read_point(string event_name, int cycles);
    real margin;
    measure_release(cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      margin = 0.01 + real'(lane_jitter_fs[lane]) * 1.0e-6 / core_period_nominal;
      if (release_latency_worst[lane] < 9.0 - margin || release_latency_worst[lane] > 10.0 + margin)
        fail($sformatf("lane %0d locked off the read point after %s: released latency %0.3f cycles at phase %0d/8, expected 9 to 10",
                       lane, event_name, release_latency_worst[lane], lane_phase_eighths[lane]));
    end
  endtask

  // lanes at a coincident phase under jitter

  // the table's last relock edge (23), 16 more when a distance outside the window replaces a search
  // on a stale sample instead of letting it lock, and 16 more when jitter keeps d = 1 away until a
  // stretch of 17 cycles without it locks
  localparam int RELOCK_EDGES_MAX = 55;
  localparam int RELOCK_TIMEOUT = 400;
  localparam int JITTER_ROUNDS = 4;
  localparam int JITTER_CORE_ROUNDS = 2;

  typedef enum int {
    LOCK_LANE_RESET,
    LOCK_CORE_RESET,
    LOCK_LANE_RESTART,
    LOCK_CORE_RESTART
  } lock_event_t;

  string lock_event_text [4] = '{"lane reset", "core reset", "lane clock restart", "core_clk restart"};
  string jitter_text [JITTER_KINDS] = '{"random 8 ps", "runs of 16 at 15 ps", "alternating 15 ps", "runs of 2 to 17 at 15 ps",
                                        "runs of 17 to 31 at 15 ps", "runs of 18 at 15 ps",
                                        "one stretch of the other sample at 15 ps"};

  bit edge_watch;
  longint core_rise_fs;
  longint lane_rise_fs [LANES];
  longint lane_offset_fs [LANES];
  longint edge_offset_min [LANES];
  longint edge_offset_max [LANES];
  int edges_early [LANES];
  int edges_late [LANES];

  function automatic void start_edge_watch();
    for (int lane = 0; lane < LANES; lane++) begin
      edge_offset_min[lane] = 64'sh7FFF_FFFF_FFFF_FFFF;
      edge_offset_max[lane] = -64'sh7FFF_FFFF_FFFF_FFFF;
      edges_early[lane] = 0;
      edges_late[lane] = 0;
    end
    edge_watch = 1'b1;
  endfunction

  function automatic void check_edge_watch(string rate_name);
    edge_watch = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("%s lane %0d, %s jitter at %0.3f ps: rising edges %0.3f to %0.3f ps from core_clk's, %0d before and %0d after",
               rate_name, lane, jitter_text[lane_jitter_kind[lane]], real'(lane_offset_fs[lane]) / 1000.0,
               real'(edge_offset_min[lane]) / 1000.0, real'(edge_offset_max[lane]) / 1000.0, edges_early[lane], edges_late[lane]);
      if (edges_early[lane] == 0 || edges_late[lane] == 0)
        fail($sformatf("lane %0d: jitter never moved lane_clk across core_clk's edge", lane));
      if (edge_offset_min[lane] < lane_offset_fs[lane] - lane_jitter_fs[lane] || edge_offset_max[lane] > lane_offset_fs[lane] + lane_jitter_fs[lane])
        fail($sformatf("lane %0d: lane_clk rises %0.3f to %0.3f ps from core_clk, outside its offset and jitter",
                       lane, real'(edge_offset_min[lane]) / 1000.0, real'(edge_offset_max[lane]) / 1000.0));
    end
  endfunction

  bit relock_armed [LANES];
  bit relock_dropped [LANES];
  int relock_out_cycle [LANES];
  int relock_start_cycle [LANES];
  bit block_armed [LANES];
  int block_first_cycle [LANES];
  int events_pending;
  int relock_count [4][JITTER_KINDS];
  int relock_missed [4][JITTER_KINDS];
  int relock_worst [4][JITTER_KINDS];

  function automatic void record_offset(int lane, longint offset);
    if (offset < edge_offset_min[lane])
      edge_offset_min[lane] = offset;
    if (offset > edge_offset_max[lane])
      edge_offset_max[lane] = offset;
    if (offset < 0)
      edges_early[lane]++;
    else if (offset > 0)
      edges_late[lane]++;
  endfunction

  // each lane edge is paired with the core_clk edge less than half a period away, whichever comes first
  always @(posedge north_clk) begin
    core_rise_fs = now_fs();
    if (edge_watch)
      for (int lane = 0; lane < LANES; lane++)
        if (core_rise_fs - lane_rise_fs[lane] < half_period_fs(core_period_nominal))
          record_offset(lane, lane_rise_fs[lane] - core_rise_fs);
  end

  // the core_clk edge that samples each lane edge from a restart on, numbered as the integration
  // notes number them. A lane edge earlier in time than a core_clk edge is sampled on that edge.
  localparam int STRETCH_EDGES = 48;

  bit stretch_watch [LANES];
  int stretch_sampled [LANES][STRETCH_EDGES];

  function automatic void record_sample(int lane);
    int sample_edge;
    sample_edge = core_cycle + 1 - lane_restart_cycle[lane];
    if (sample_edge < STRETCH_EDGES)
      stretch_sampled[lane][sample_edge]++;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_edge
    always @(posedge lane_clk[lane]) begin
      lane_rise_fs[lane] = now_fs();
      if (edge_watch && lane_rise_fs[lane] - core_rise_fs < half_period_fs(core_period_nominal))
        record_offset(lane, lane_rise_fs[lane] - core_rise_fs);
      if (stretch_watch[lane] && lane_restart_cycle[lane] >= 0)
        record_sample(lane);
    end
  end

  // out_valid has to fall before its rise counts, because after a pause of core_clk it is still
  // high for one edge
  always @(negedge east_clk)
    for (int lane = 0; lane < LANES; lane++)
      if (relock_armed[lane]) begin
        if (!out_valid[lane]) begin
          relock_dropped[lane] = 1'b1;
        end else if (relock_dropped[lane]) begin
          relock_out_cycle[lane] = core_cycle;
          relock_armed[lane] = 1'b0;
        end
      end

  always @(negedge north_clk)
    for (int lane = 0; lane < LANES; lane++)
      if (block_armed[lane] && cmp_blk_valid[lane] && cmp_blk_sob[lane]) begin
        block_first_cycle[lane] = core_cycle - DRAIN_LATENCY;
        block_armed[lane] = 1'b0;
      end

  function automatic void count_relock(int lane, lock_event_t lock_event, int relock_edge);
    int kind;
    kind = int'(lane_jitter_kind[lane]);
    relock_count[lock_event][kind]++;
    if (relock_edge > relock_worst[lock_event][kind])
      relock_worst[lock_event][kind] = relock_edge;
  endfunction

  // raw_valid is not at the ports. On the released path out_valid rises after it by the bypass and
  // merge stages and the skew shifter's history words, and edges are counted as the integration
  // notes count them, the first after the event being edge 1.
  function automatic int raw_valid_edge(int lane);
    return relock_out_cycle[lane] - lane_path_latency(lane, PATH_RELEASE) - history_depth - relock_start_cycle[lane];
  endfunction

  function automatic void judge_relock(int lane, lock_event_t lock_event);
    int relock_edge;
    if (relock_armed[lane]) begin
      relock_missed[lock_event][lane_jitter_kind[lane]]++;
      relock_armed[lane] = 1'b0;
      fail($sformatf("lane %0d did not relock within %0d core cycles after a %s with %s jitter",
                     lane, RELOCK_TIMEOUT, lock_event_text[lock_event], jitter_text[lane_jitter_kind[lane]]));
      return;
    end
    relock_edge = raw_valid_edge(lane);
    count_relock(lane, lock_event, relock_edge);
    if (relock_edge > RELOCK_EDGES_MAX)
      fail($sformatf("lane %0d: raw_valid first rose at edge %0d after a %s with %s jitter, later than edge %0d",
                     lane, relock_edge, lock_event_text[lock_event], jitter_text[lane_jitter_kind[lane]], RELOCK_EDGES_MAX));
  endfunction

  // after a core reset out_valid waits for the refresh, so only the first valid drained block shows
  // the lock. raw_valid rose at or before its first word and after the first word of the invalid
  // block before it, unless that is the first block after the reset, which is drained invalid anyway.
  function automatic void judge_block(int lane);
    int relock_edge;
    if (block_armed[lane]) begin
      relock_missed[LOCK_CORE_RESET][lane_jitter_kind[lane]]++;
      block_armed[lane] = 1'b0;
      fail($sformatf("lane %0d drained no valid block after a core reset with %s jitter", lane, jitter_text[lane_jitter_kind[lane]]));
      return;
    end
    relock_edge = block_first_cycle[lane] - relock_start_cycle[lane];
    count_relock(lane, LOCK_CORE_RESET, relock_edge);
    if (relock_edge - BLOCK_WORDS >= RELOCK_EDGES_MAX)
      fail($sformatf("lane %0d: the block from edge %0d after a core reset with %s jitter was drained invalid, so raw_valid rose later than edge %0d",
                     lane, relock_edge - BLOCK_WORDS, jitter_text[lane_jitter_kind[lane]], RELOCK_EDGES_MAX));
  endfunction

  task automatic wait_relock();
    int waited;
    waited = 0;
    for (int lane = 0; lane < LANES; lane++)
      while (relock_armed[lane] && waited < RELOCK_TIMEOUT) begin
        wait_cycles(1);
        waited++;
      end
  endtask

  // anywhere in the 32-edge period of the runs pattern
  task automatic random_point();
    wait_cycles(random_range(0, 31));
    #(real'(random_range(0, 999)) * core_period_nominal / 1000.0);
  endtask

  task automatic arm_relock(int lane);
    relock_dropped[lane] = 1'b0;
    relock_armed[lane] = 1'b1;
  endtask

  task automatic jitter_lane_reset(int lane, real period);
    random_point();
    steady[lane] = 1'b0;
    lane_rst_n[lane] = 1'b0;
    #(12.0 * period);
    lane_rst_n[lane] = 1'b1;
    relock_start_cycle[lane] = core_cycle;
    arm_relock(lane);
    events_pending--;
  endtask

  task automatic jitter_lane_stop(int lane);
    random_point();
    steady[lane] = 1'b0;
    arm_relock(lane);
    lane_restart_cycle[lane] = -1;
    lane_hold[lane] = random_range(6, 12);
    slips_expected[lane]++;
    events_pending--;
  endtask

  // the first edge after the pause is the fifth of the run of 16
  localparam int LENGTHENING_RESTART = 123;
  localparam int LENGTHENING_HOLD = 8;

  // the hold is set at a falling edge of core_clk, because the lane's rising edges sit at its
  // rising edges
  task automatic lengthening_lane_stop(int lane);
    do
      @(negedge north_clk);
    while ((lane_edge_index[lane] + LENGTHENING_HOLD + 1) % LENGTHENING_PERIOD != LENGTHENING_RESTART);
    steady[lane] = 1'b0;
    arm_relock(lane);
    lane_restart_cycle[lane] = -1;
    lane_hold[lane] = LENGTHENING_HOLD;
    slips_expected[lane]++;
    events_pending--;
  endtask

  // long runs after each kind of lock event

  task automatic start_long_runs(int lane);
    lane_jitter_kind[lane] = JITTER_LONG_RUNS;
    lane_jitter_fs[lane] = 15000;
    lane_pattern_lead[lane] = random_range(4, 18);
    lane_pattern_side[lane] = (random32() % 2 == 0) ? -1 : 1;
    lane_pattern_arm[lane] = 1'b1;
  endtask

  task automatic judge_all(lock_event_t lock_event, string event_name);
    wait_relock();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lock_event == LOCK_LANE_RESTART)
        relock_start_cycle[lane] = lane_restart_cycle[lane];
      judge_relock(lane, lock_event);
    end
    wait_cycles(DRAIN_LATENCY);
    set_steady('1, 1'b1);
    check_read_point(event_name, 40);
  endtask

  // each event starts the pattern again on every lane, so the search after it meets a lead of 4 to
  // 18 edges and then runs of 17 edges or more on alternate samples
  task automatic long_run_events(string rate_name, real period, int rounds, int core_rounds);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_jitter_kind[lane] = JITTER_LONG_RUNS;
      lane_pattern_start[lane] = 64'sh7FFF_FFFF_FFFF_FFFF;
    end
    wait_cycles(40);
    start_edge_watch();

    for (int round = 0; round < core_rounds; round++) begin
      pulse_core_reset(8.0 * period);
      for (int lane = 0; lane < LANES; lane++) begin
        relock_start_cycle[lane] = core_cycle;
        block_armed[lane] = 1'b1;
        start_long_runs(lane);
      end
      wait_requests(4000);
      wait_cycles(20);
      for (int lane = 0; lane < LANES; lane++)
        judge_block(lane);
      set_steady('1, 1'b1);
      check_read_point("a core reset in runs of 17 to 31", 40);
    end

    for (int round = 0; round < rounds; round++) begin
      set_steady('1, 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        lane_rst_n[lane] = 1'b0;
      #(12.0 * period);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_rst_n[lane] = 1'b1;
        relock_start_cycle[lane] = core_cycle;
        arm_relock(lane);
        start_long_runs(lane);
      end
      judge_all(LOCK_LANE_RESET, "a lane reset in runs of 17 to 31");
    end

    for (int round = 0; round < rounds; round++) begin
      set_steady('1, 1'b0);
      for (int lane = 0; lane < LANES; lane++) begin
        arm_relock(lane);
        lane_restart_cycle[lane] = -1;
        lane_hold[lane] = random_range(6, 12);
        slips_expected[lane]++;
        start_long_runs(lane);
      end
      judge_all(LOCK_LANE_RESTART, "a lane clock restart in runs of 17 to 31");
    end

    // the pattern starts at the first core_clk edge after the pause
    for (int round = 0; round < rounds; round++) begin
      set_steady('1, 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        arm_relock(lane);
      @(posedge pll_a);
      #(period_a / 2.0 + 0.05);
      clk_rst_n = 1'b0;
      #(4.0 * PLL_B_PERIOD_NS + 0.01);
      clk_rst_n = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        relock_start_cycle[lane] = core_cycle;
        slips_expected[lane]++;
      end
      @(posedge north_clk);
      for (int lane = 0; lane < LANES; lane++)
        start_long_runs(lane);
      judge_all(LOCK_CORE_RESTART, "a core_clk restart in runs of 17 to 31");
    end
    check_edge_watch(rate_name);
  endtask

  // runs of 18 with a lane reset that ends before each edge of their 36-edge period in turn. The
  // reset is set a quarter cycle after a falling edge of core_clk, away from the lane's edges and
  // from the output check at that falling edge.
  localparam int RUNS_18_PERIOD = 36;
  localparam int RUNS_18_ROUNDS = 5;

  task automatic runs_18_lane_reset(int lane, int position, real period);
    do
      @(negedge north_clk);
    while ((lane_edge_index[lane] + 13) % RUNS_18_PERIOD != position);
    #(period / 4.0);
    steady[lane] = 1'b0;
    lane_rst_n[lane] = 1'b0;
    #(12.0 * period);
    lane_rst_n[lane] = 1'b1;
    relock_start_cycle[lane] = core_cycle;
    arm_relock(lane);
    events_pending--;
  endtask

  task automatic runs_18_events(string rate_name, real period);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_jitter_kind[lane] = JITTER_RUNS_18;
      lane_jitter_fs[lane] = 15000;
    end
    wait_cycles(40);
    start_edge_watch();
    for (int round = 0; round < RUNS_18_ROUNDS; round++) begin
      events_pending = LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int index = lane;
        automatic int position = (round * LANES + lane) % RUNS_18_PERIOD;
        fork
          runs_18_lane_reset(index, position, period);
        join_none
      end
      wait (events_pending == 0);
      judge_all(LOCK_LANE_RESET, "a lane reset in runs of 18");
    end
    check_edge_watch(rate_name);
  endtask

  // one stretch of the other sample after a lane clock restart

  // the search as the documents give it. The first lane edge after the pause is sampled at edge 1
  // and shown at edge 2, which loads the read pointer one entry behind, so d in the cycle after
  // edge k is the number of lane edges sampled up to edge k - 1, less k - 2, and that cycle is good
  // cycle k - 1. The lane locks at the end of the first good cycle with d = 1 from the 16th on, or of
  // the 17th in a row without d = 1, and raw_valid rises one edge later. -1 means that the search
  // would have been reloaded, which no stretch of one sample does.
  function automatic int stretch_relock_edge(int lane);
    int sampled;
    int distance;
    int misses;
    bit seen_zero;
    bit seen_two;
    sampled = 0;
    misses = 0;
    seen_zero = 1'b0;
    seen_two = 1'b0;
    for (int cycle = 2; cycle < STRETCH_EDGES; cycle++) begin
      sampled += stretch_sampled[lane][cycle - 1];
      distance = sampled - (cycle - 2);
      if (distance < 0 || distance > 2 || (distance == 0 && seen_two) || (distance == 2 && seen_zero))
        return -1;
      seen_zero |= distance == 0;
      seen_two |= distance == 2;
      misses = (distance == 1) ? 0 : misses + 1;
      if ((cycle - 1 >= 16 && distance == 1) || misses == 17)
        return cycle + 2;
    end
    return -1;
  endfunction

  // every lane restarts on one side of core_clk and moves to the other from lane edge 14 to 16 up
  // to lane edge 19 to 28, so its search sees d = 1 and then the other sample over its 16th and
  // 17th good cycles, and it must lock at the first d = 1 after the stretch. A stretch that ends at
  // lane edge 19 or later leaves that edge the same for a load one edge late.
  localparam int STRETCH_ROUNDS = 3;

  task automatic stretch_restarts(string rate_name);
    int expected;
    int exact;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_jitter_kind[lane] = JITTER_STRETCH;
      lane_jitter_fs[lane] = 15000;
      lane_pattern_start[lane] = 64'sh7FFF_FFFF_FFFF_FFFF;
    end

    exact = 0;
    for (int round = 0; round < STRETCH_ROUNDS; round++) begin
      set_steady('1, 1'b0);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_pattern_side[lane] = (random32() % 2 == 0) ? -1 : 1;
        lane_stretch_first[lane] = random_range(14, 16);
        lane_stretch_last[lane] = lane_stretch_first[lane] + random_range(3, 12);
        if (lane_stretch_last[lane] < 19)
          lane_stretch_last[lane] = 19;
        for (int edge_number = 0; edge_number < STRETCH_EDGES; edge_number++)
          stretch_sampled[lane][edge_number] = 0;
        stretch_watch[lane] = 1'b1;
        arm_relock(lane);
        lane_restart_cycle[lane] = -1;
        lane_hold[lane] = random_range(6, 12);
        lane_pattern_arm[lane] = 1'b1;
        slips_expected[lane]++;
      end
      judge_all(LOCK_LANE_RESTART, "a lane clock restart with one stretch of the other sample");

      // a missed relock has been failed already and leaves relock_out_cycle before the restart
      for (int lane = 0; lane < LANES; lane++) begin
        stretch_watch[lane] = 1'b0;
        if (relock_out_cycle[lane] < relock_start_cycle[lane])
          continue;
        expected = stretch_relock_edge(lane);
        if (raw_valid_edge(lane) == expected)
          exact++;
        else
          fail($sformatf("lane %0d: raw_valid first rose at edge %0d after a lane clock restart with the other sample over lane edges %0d to %0d, expected edge %0d",
                         lane, raw_valid_edge(lane), lane_stretch_first[lane], lane_stretch_last[lane], expected));
      end
    end
    $display("%s lane clock restarts with one stretch of the other sample: %0d of %0d relocks at the expected edge",
             rate_name, exact, STRETCH_ROUNDS * LANES);
  endtask

  // lanes 0, 3 and 6 take random jitter, 1, 4 and 7 runs of 16, 2 and 5 alternating, and even lanes
  // rise after core_clk, odd lanes before it. A relock may land on the other read point of a
  // coincident phase, so steady waits until the drain no longer carries words from before the event.
  task automatic coincident_jitter(string rate_name, real period, int rounds, int core_rounds);
    for (int lock_event = 0; lock_event < 4; lock_event++)
      for (int kind = 0; kind < JITTER_KINDS; kind++) begin
        relock_count[lock_event][kind] = 0;
        relock_missed[lock_event][kind] = 0;
        relock_worst[lock_event][kind] = 0;
      end

    // the lanes move to their phases in a lane reset without jitter, so odd lanes lock on an early
    // sample and even lanes on a late one. The jitter then starts under traffic. A lane locked early
    // reads its late samples as d = 0, one locked late reads its early samples as d = 2, and neither
    // may slip.
    set_steady('1, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_jitter_kind[lane] = jitter_t'(lane % 3);
      lane_jitter_fs[lane] = 0;
      lane_offset_fs[lane] = longint'(random_range(1000, 3000));
      if (lane % 2 == 1)
        lane_offset_fs[lane] = -lane_offset_fs[lane];
      set_lane_offset(lane, period, lane_offset_fs[lane]);
    end
    #(12.0 * period);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b1;
      arm_relock(lane);
    end
    wait_relock();
    wait_cycles(DRAIN_LATENCY);
    set_steady('1, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      lane_jitter_fs[lane] = (lane % 3 == 0) ? 8000 : 15000;
    check_read_point("jitter that starts after a lock at a coincident phase", 60);

    // a lane reset under jitter counts as the first
    set_steady('1, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b0;
    #(12.0 * period);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b1;
      relock_start_cycle[lane] = core_cycle;
      arm_relock(lane);
    end
    wait_relock();
    for (int lane = 0; lane < LANES; lane++)
      judge_relock(lane, LOCK_LANE_RESET);
    wait_cycles(DRAIN_LATENCY);
    set_steady('1, 1'b1);
    check_read_point("a lane reset into a coincident phase", 40);

    start_edge_watch();

    // core resets first, because they clear the slip counts checked at the end. Each waits out the
    // hold of 450 cycles, so they get fewer rounds.
    for (int round = 0; round < core_rounds; round++) begin
      random_point();
      pulse_core_reset(8.0 * period);
      for (int lane = 0; lane < LANES; lane++) begin
        relock_start_cycle[lane] = core_cycle;
        block_armed[lane] = 1'b1;
      end
      wait_requests(4000);
      wait_cycles(20);
      for (int lane = 0; lane < LANES; lane++)
        judge_block(lane);
      set_steady('1, 1'b1);
      check_read_point("a core reset under jitter", 40);
    end

    for (int round = 0; round < rounds; round++) begin
      events_pending = LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int index = lane;
        fork
          jitter_lane_reset(index, period);
        join_none
      end
      wait (events_pending == 0);
      wait_relock();
      for (int lane = 0; lane < LANES; lane++)
        judge_relock(lane, LOCK_LANE_RESET);
      wait_cycles(DRAIN_LATENCY);
      set_steady('1, 1'b1);
      check_read_point("a lane reset under jitter", 40);
    end

    for (int round = 0; round < rounds; round++) begin
      events_pending = LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int index = lane;
        fork
          jitter_lane_stop(index);
        join_none
      end
      wait (events_pending == 0);
      wait_relock();
      for (int lane = 0; lane < LANES; lane++) begin
        relock_start_cycle[lane] = lane_restart_cycle[lane];
        judge_relock(lane, LOCK_LANE_RESTART);
      end
      wait_cycles(DRAIN_LATENCY);
      set_steady('1, 1'b1);
      check_read_point("a lane clock restart under jitter", 40);
    end

    // clk_rst_n at its minimum, timed as in the other runs. core_clk has stopped before it ends
    for (int round = 0; round < rounds; round++) begin
      random_point();
      set_steady('1, 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        arm_relock(lane);
      @(posedge pll_a);
      #(period_a / 2.0 + 0.05);
      clk_rst_n = 1'b0;
      #(4.0 * PLL_B_PERIOD_NS + 0.01);
      clk_rst_n = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        relock_start_cycle[lane] = core_cycle;
        slips_expected[lane]++;
      end
      wait_relock();
      for (int lane = 0; lane < LANES; lane++)
        judge_relock(lane, LOCK_CORE_RESTART);
      wait_cycles(DRAIN_LATENCY);
      set_steady('1, 1'b1);
      check_read_point("a core_clk restart under jitter", 40);
    end
    check_edge_watch(rate_name);

    // every lane restarts in the run of 16 and its search loads on that sample. Only the run of 17
    // holds the other sample for the whole miss limit, and the lane locks at its last edge.
    for (int lane = 0; lane < LANES; lane++) begin
      lane_jitter_kind[lane] = JITTER_LENGTHENING;
      lane_jitter_fs[lane] = 15000;
    end
    events_pending = LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int index = lane;
      fork
        lengthening_lane_stop(index);
      join_none
    end
    wait (events_pending == 0);
    wait_relock();
    for (int lane = 0; lane < LANES; lane++) begin
      relock_start_cycle[lane] = lane_restart_cycle[lane];
      judge_relock(lane, LOCK_LANE_RESTART);
    end
    wait_cycles(DRAIN_LATENCY);
    set_steady('1, 1'b1);
    check_read_point("a lane clock restart in runs of 2 to 17", 40);

    long_run_events(rate_name, period, rounds, core_rounds);
    runs_18_events(rate_name, period);
    stretch_restarts(rate_name);

    for (int lock_event = 0; lock_event < 4; lock_event++)
      for (int kind = 0; kind < JITTER_KINDS; kind++) begin
        if (relock_count[lock_event][kind] + relock_missed[lock_event][kind] == 0)
          continue;
        if (lock_event == LOCK_CORE_RESET)
          $display("%s %s, %s jitter: %0d relocks, %0d missed, first valid block from edge %0d at worst",
                   rate_name, lock_event_text[lock_event], jitter_text[kind], relock_count[lock_event][kind],
                   relock_missed[lock_event][kind], relock_worst[lock_event][kind]);
        else
          $display("%s %s, %s jitter: %0d relocks, %0d missed, raw_valid first high at edge %0d at worst",
                   rate_name, lock_event_text[lock_event], jitter_text[kind], relock_count[lock_event][kind],
                   relock_missed[lock_event][kind], relock_worst[lock_event][kind]);
      end
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
  endtask

  task automatic run_phase();
    int table_cycles [LANES][8];
    int pause_extra [3] = '{0, 1, 7};
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, lane);
    power_up(40.0);
    program_distinct_configs();
    set_all_paths(PATH_RELEASE);
    #200;
    for (int step = 0; step < 8; step++) begin
      set_steady('1, 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        lane_rst_n[lane] = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        set_lane_clock(lane, period_a, (lane + step) % 8);
      #(12.0 * period_a);
      for (int lane = 0; lane < LANES; lane++)
        lane_rst_n[lane] = 1'b1;
      wait_cycles(120);
      set_steady('1, 1'b1);
      check_read_point("lane reset", 300);
      for (int lane = 0; lane < LANES; lane++)
        table_cycles[lane][lane_phase_eighths[lane]] = int'($ceil(release_latency_worst[lane] - 1.0e-6));

      // lane clock restart
      set_steady('1, 1'b0);
      for (int lane = 0; lane < LANES; lane++)
        lane_hold[lane] = 6 + step;
      wait_cycles(140);
      set_steady('1, 1'b1);
      check_read_point("lane clock restart", 60);

      // core reset at its minimum length
      pulse_core_reset(8.0 * period_a);
      wait_requests(4000);
      wait_cycles(100);
      set_steady('1, 1'b1);
      check_read_point("core reset", 60);

      // clk_rst_n alone, for pauses of 8, 9 and 15 core cycles
      pulse_clock_reset(4.0 * PLL_B_PERIOD_NS + 0.01 + real'(pause_extra[step % 3]) * period_a, 150.0, period_a / 2.0 + 0.05);
      check_read_point("clk_rst_n", 60);

      // core reset released just before the last edge ahead of a clk_rst_n pause, whose length
      // moves the write pointer 9 to 11 entries between the last sample before it and the first after
      for (int extra = 1; extra <= 3 && step % 2 == 0; extra++) begin
        wait_cycles(step);
        core_reset_into_pause(3, 4.0 * PLL_B_PERIOD_NS + 0.01 + real'(extra) * period_a);
        wait_requests(4000);
        wait_cycles(40);
        set_steady('1, 1'b1);
        check_read_point($sformatf("core reset released one edge before a clk_rst_n of %0d extra cycles", extra), 40);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      string row;
      row = "";
      for (int phase = 0; phase < 8; phase++)
        row = {row, $sformatf(" %3d", table_cycles[lane][phase])};
      $display("phase sweep lane %0d, released latency in cycles at phase 0/8 to 7/8:%s", lane, row);
      check_lane_status(lane, 1'b1, 1'b0, 1'b0);
    end

    coincident_jitter("fullrate", period_a, JITTER_ROUNDS, JITTER_CORE_ROUNDS);
    switch_rate(1'b1);
    coincident_jitter("gbd12", PLL_B_PERIOD_NS, 1, 1);
  endtask

  task automatic run_corrections();
    path_t paths[LANES];
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, (3 * lane) % 8);
    inject_period = 1500;
    power_up(40.0);
    set_all_delays(balanced_delay(COMPENSATOR_LATENCY));
    for (int lane = 0; lane < LANES; lane++)
      paths[lane] = (lane < 4) ? PATH_RELEASE : PATH_BYPASS;
    set_paths(paths);
    #400;
    set_steady('1, 1'b1);
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        post_config(lane, random_config(1'b0));
      ring_wait(ring_next_tag);
      #300;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_config_t setting;
      setting.skew = 16'h011F;
      setting.offset = (lane % 2 == 0) ? 16'h7F80 : 16'h807F;
      setting.gain_i = {8'h00, 2'd1, 3'd7, 3'd7};
      setting.gain_q = {8'h00, 2'd2, 3'd0, 3'd7};
      post_config(lane, setting);
    end
    ring_wait(ring_next_tag);
    #400;
    for (int lane = 0; lane < LANES; lane++) begin
      ring_expect(lane, REG_SKEW, 16'h011F, 16'hFFFF, "SKEW");
      ring_expect(lane, REG_GAIN_Q, {8'h00, 2'd2, 3'd0, 3'd7}, 16'hFFFF, "GAIN_Q");
    end
    change_skew_sides();
    gain_table();
  endtask

  // Every a with b = 0 and every b with a = 0, for op 1 and op 2, on both rails of some lane.
  // The low bits of one term reach the rounding point only against a second term shifted by
  // zero, and random gains seldom draw one, so a fault in a low bit of either term would pass.
  task automatic gain_table();
    logic [15:0] gains [32];
    int count;
    count = 0;
    for (int shift = 0; shift < 8; shift++)
      for (int op = 1; op <= 2; op++) begin
        gains[count] = {8'h00, 2'(op), 3'd0, 3'(shift)};
        count++;
        if (shift > 0) begin
          gains[count] = {8'h00, 2'(op), 3'(shift), 3'd0};
          count++;
        end
      end
    gains[30] = {8'h00, 2'd0, 3'd5, 3'd2};
    gains[31] = {8'h00, 2'd3, 3'd7, 3'd4};
    for (int lane = 0; lane < LANES; lane++)
      void'(ring_post(1'b1, lane, REG_OFFSET, 16'h0000));
    for (int round = 0; round < 4; round++)
      for (int lane = 0; lane < LANES; lane++) begin
        void'(ring_post(1'b1, lane, REG_GAIN_I, gains[8 * round + lane]));
        void'(ring_post(1'b1, lane, REG_GAIN_Q, gains[(8 * round + lane + 16) % 32]));
      end
    ring_wait(ring_next_tag);
    #300;
  endtask

  // A word is taken as computed with a setting under which its undelayed rail matches a
  // launched word, and an exact match is preferred. Offset and gain must be at identity, because
  // the expected word is the skew shift alone.
  function automatic bit skew_word_found(int lane, int cycle, logic [255:0] word, logic [15:0] skews[2],
                                         output int seq, output int setting, output string wrong);
    int latency;
    int first;
    int last;
    bit found;
    latency = lane_path_latency(lane, path_any(lane));
    first = sequence_at(lane, real'(cycle - latency) - RAW_LATENCY_MAX);
    last = sequence_at(lane, real'(cycle - latency) - RAW_LATENCY_MIN);
    found = 1'b0;
    seq = -1;
    setting = 0;
    wrong = "";
    for (int candidate = last; candidate >= first && candidate >= 0; candidate--) begin
      logic [255:0] source;
      logic [255:0] history[2];
      bit known;
      source = sent_word[lane][candidate & LOG_MASK];
      for (int index = 0; index < 2; index++) begin
        logic [255:0] expected;
        int undelayed;
        bit same;
        string differences;
        undelayed = skews[index][8] ? 8 : 0;
        same = 1'b1;
        for (int j = 0; j < SAMPLES; j++)
          if (word[16*j+undelayed +: 8] != source[16*j+undelayed +: 8])
            same = 1'b0;
        if (!same)
          continue;
        history_of(lane, candidate, history, known);
        if (!known)
          continue;
        expected = skew_shift(source, history, skews[index], skew_range);
        differences = "";
        for (int j = 0; j < SAMPLES; j++) begin
          if (sample_i(word, j) != sample_i(expected, j))
            differences = {differences, $sformatf(" I%0d %02h, not %02h", j, sample_i(word, j), sample_i(expected, j))};
          if (sample_q(word, j) != sample_q(expected, j))
            differences = {differences, $sformatf(" Q%0d %02h, not %02h", j, sample_q(word, j), sample_q(expected, j))};
        end
        if (!found || differences == "") begin
          found = 1'b1;
          seq = candidate;
          setting = index;
          wrong = differences;
        end
        if (differences == "")
          return 1;
      end
    end
    return found;
  endfunction

  // changes of the skew side under traffic, on a released and a delayed lane
  task automatic change_skew_sides();
    logic [15:0] skews [9] = '{16'h0004, 16'h0104, 16'h0006, 16'h0003, 16'h0103, 16'h0107, 16'h0007, 16'h0114, 16'h001F};
    int lanes [2] = '{0, 7};
    int saved_inject;

    // identity offset and gain
    saved_inject = inject_period;
    inject_period = 0;
    foreach (lanes[index]) begin
      void'(ring_post(1'b1, lanes[index], REG_OFFSET, 16'h0000));
      void'(ring_post(1'b1, lanes[index], REG_GAIN_I, 16'h0004));
      void'(ring_post(1'b1, lanes[index], REG_GAIN_Q, 16'h0004));
      void'(ring_post(1'b1, lanes[index], REG_SKEW, skews[0]));
    end
    ring_wait(ring_next_tag);
    #300;

    for (int step = 1; step < $size(skews); step++) begin
      logic [15:0] pair[2];
      int before_words [2];
      int after_words [2];
      bit last_before [2];
      int last_seq [2];
      int cycles;
      pair = '{skews[step-1], skews[step]};
      foreach (lanes[index]) begin
        void'(ring_post(1'b1, lanes[index], REG_SKEW, skews[step]));
        before_words[index] = 0;
        after_words[index] = 0;
        last_before[index] = 1'b0;
      end

      // every valid word until three have left with the new setting
      cycles = 0;
      while ((after_words[0] < 3 || after_words[1] < 3) && cycles < 2000) begin
        @(negedge east_clk);
        cycles++;
        foreach (lanes[index]) begin
          int lane;
          int seq;
          int setting;
          string wrong;
          lane = lanes[index];
          if (!out_valid[lane]) begin
            last_before[index] = 1'b0;
            continue;
          end
          if (!skew_word_found(lane, core_cycle, out_data[lane], pair, seq, setting, wrong)) begin
            fail($sformatf("lane %0d, SKEW %04h to %04h: out_data in cycle %0d has no launched word on its undelayed rail under either setting",
                           lane, pair[0], pair[1], core_cycle));
            last_before[index] = 1'b0;
            continue;
          end
          if (wrong != "")
            fail($sformatf("lane %0d, SKEW %04h to %04h: sequence %0d, word %0d with SKEW %04h, wrong samples:%s",
                           lane, pair[0], pair[1], seq, (setting == 1) ? after_words[index] : before_words[index], pair[setting], wrong));
          if (setting == 0) begin
            if (after_words[index] > 0)
              fail($sformatf("lane %0d: sequence %0d went back to SKEW %04h", lane, seq, pair[0]));
            before_words[index]++;
            last_before[index] = 1'b1;
          end else begin
            if (after_words[index] == 0 && !(last_before[index] && seq == last_seq[index] + 1))
              fail($sformatf("lane %0d: the first word with SKEW %04h (sequence %0d) does not follow a valid word with SKEW %04h",
                             lane, pair[1], seq, pair[0]));
            after_words[index]++;
            last_before[index] = 1'b0;
          end
          last_seq[index] = seq;
        end
      end
      foreach (lanes[index])
        if (after_words[index] < 3)
          fail($sformatf("lane %0d: SKEW %04h did not reach out_data within %0d cycles", lanes[index], pair[1], cycles));
    end
    inject_period = saved_inject;
  endtask

  task automatic run_release();
    path_t sequence_of_paths [6] = '{PATH_RELEASE, PATH_BLOCK, PATH_BYPASS, PATH_RELEASE, PATH_BYPASS, PATH_BLOCK};
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, (5 * lane + 1) % 8);
    power_up(40.0);
    set_all_delays(balanced_delay(COMPENSATOR_LATENCY));
    program_distinct_configs();
    #300;
    set_steady('1, 1'b1);
    for (int step = 0; step < 6; step++) begin
      set_all_paths(sequence_of_paths[step]);
      #100;
    end

    // D off by one: both directions refused
    for (int lane = 0; lane < LANES; lane++)
      void'(ring_post(1'b1, TOP_NODE, REG_DELAY + lane, 16'(balanced_delay(COMPENSATOR_LATENCY) + ((lane % 2 == 0) ? 1 : -1))));
    ring_wait(ring_next_tag);
    set_all_paths(PATH_BYPASS);
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);
    set_all_paths(PATH_RELEASE);
    set_all_paths(PATH_BYPASS);
    #100;
    set_all_paths(PATH_BLOCK);
    for (int lane = 0; lane < LANES; lane++) begin
      check_path_status(lane);
      if (count_refused[lane] != 2)
        fail($sformatf("lane %0d refused %0d switches, expected 2", lane, count_refused[lane]));
    end

    // back to the balanced delay
    set_all_paths(PATH_RELEASE);
    set_all_delays(balanced_delay(COMPENSATOR_LATENCY));
    #200;
    set_all_paths(PATH_BLOCK);
    #100;
    set_all_paths(PATH_BYPASS);
    #100;
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);

    // RELEASE to BLOCK waits for ret_sob, and stays pending while the compensator returns nothing
    set_all_paths(PATH_RELEASE);
    for (int lane = 0; lane < LANES; lane++)
      compensator_held[lane] = 1'b1;
    #100;
    for (int lane = 0; lane < LANES; lane++)
      void'(ring_post(1'b1, TOP_NODE, REG_PATH + lane, 16'(PATH_BLOCK)));
    ring_wait(ring_next_tag);
    #300;
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      compensator_held[lane] = 1'b0;
    wait_requests(4000);
    #100;
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);
  endtask

  task automatic run_delay();
    int balanced;
    balanced = balanced_delay(COMPENSATOR_LATENCY);
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, (7 * lane + 3) % 8);
    power_up(40.0);
    set_all_delays(balanced + 1);
    program_distinct_configs();
    #300;
    set_steady('1, 1'b1);

    // BLOCK: applied at once
    set_all_paths(PATH_BYPASS);
    set_all_paths(PATH_BLOCK);
    set_all_delays(balanced);
    set_all_paths(PATH_BYPASS);

    // BYPASS: held until the lane leaves BYPASS
    set_all_delays(balanced + 1);
    #400;
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);
    set_all_paths(PATH_BLOCK);
    #400;
    set_all_paths(PATH_BYPASS);
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);

    // RELEASE: applied at once, BYPASS waits D + 8 cycles
    set_all_paths(PATH_RELEASE);
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ring_post(1'b1, TOP_NODE, REG_DELAY + lane, 16'(DELAY_MAX)));
      void'(ring_post(1'b1, TOP_NODE, REG_PATH + lane, 16'(PATH_BYPASS)));
    end
    ring_wait(ring_next_tag);
    wait_requests(6000);
    #200;
    for (int lane = 0; lane < LANES; lane++)
      void'(ring_post(1'b1, TOP_NODE, REG_DELAY + lane, 16'(balanced)));
    ring_wait(ring_next_tag);
    #400;
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);
    set_all_paths(PATH_RELEASE);
    #200;
    set_all_paths(PATH_BLOCK);
    #100;
    set_all_paths(PATH_BYPASS);
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);

    // BLOCK and RELEASE requests right after a change of D go out at once, and only BYPASS waits
    set_all_paths(PATH_RELEASE);
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ring_post(1'b1, TOP_NODE, REG_DELAY + lane, 16'(DELAY_MAX)));
      void'(ring_post(1'b1, TOP_NODE, REG_PATH + lane, 16'(PATH_BLOCK)));
    end
    ring_wait(ring_next_tag);
    wait_requests(4000);
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ring_post(1'b1, TOP_NODE, REG_DELAY + lane, 16'(DELAY_MAX - 1)));
      void'(ring_post(1'b1, TOP_NODE, REG_PATH + lane, 16'(PATH_RELEASE)));
    end
    ring_wait(ring_next_tag);
    wait_requests(4000);
    #100;
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);
  endtask

  // clk_rst_n alone in mid-traffic, falling a given time after a pll_a rising edge. core_clk
  // stands while every lane writer runs on, so every locked lane slips once and relocks, and no
  // word is skipped while out_valid is high.
  task automatic pulse_clock_reset(real length_ns, real settle_ns, real after_rise_ns);
    realtime stop_time;
    set_steady('1, 1'b0);
    @(posedge pll_a);
    #(after_rise_ns);
    stop_time = north_rise_time;
    clk_rst_n = 1'b0;
    #(length_ns);
    clk_rst_n = 1'b1;
    while (north_rise_time == stop_time)
      #0.1;
    $display("clk_rst_n alone for %0.3f ns: core_clk missed %0d edges", length_ns, int'((north_rise_time - stop_time) / period_a) - 1);
    for (int lane = 0; lane < LANES; lane++)
      slips_expected[lane]++;
    #(settle_ns);
    set_steady('1, 1'b1);
  endtask

  // core_rst_n released 95 ps before the given pll_a rising edge after clk_rst_n falls. Edge 3 is
  // the last one that core_clk passes, so the partitions leave reset at the first edge after the
  // pause.
  task automatic core_reset_into_pause(int rise, real length_ns);
    set_steady('1, 1'b0);
    core_rst_n = 1'b0;
    core_reset_effects();
    #(8.0 * period_a);
    @(posedge pll_a);
    #(period_a / 2.0 + 0.05);
    clk_rst_n = 1'b0;
    fork
      begin
        #(length_ns);
        clk_rst_n = 1'b1;
      end
      begin
        #(real'(rise) * period_a - period_a / 2.0 - 0.05 - 0.095);
        core_rst_n = 1'b1;
        core_refresh_requests();
      end
    join
    for (int lane = 0; lane < LANES; lane++)
      slips_expected[lane]++;
    #150;
  endtask

  task automatic run_resets();
    path_t paths[LANES];
    int balanced;
    int tag;
    balanced = balanced_delay(COMPENSATOR_LATENCY);
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, (3 * lane + 2) % 8);
    power_up(40.0);
    set_all_delays(balanced);
    program_distinct_configs();
    for (int lane = 0; lane < LANES; lane++)
      paths[lane] = (lane < 2) ? PATH_BLOCK : (lane < 6) ? PATH_BYPASS : PATH_RELEASE;
    set_paths(paths);
    #300;
    set_steady('1, 1'b1);

    // each lane reset alone, at its minimum length
    for (int lane = 0; lane < LANES; lane++) begin
      steady[lane] = 1'b0;
      lane_rst_n[lane] = 1'b0;
      #(12.0 * period_a);
      lane_rst_n[lane] = 1'b1;
      #400;
      steady[lane] = 1'b1;
    end

    // one lane held in reset under traffic
    steady[3] = 1'b0;
    lane_rst_n[3] = 1'b0;
    #500;
    check_lane_status(3, 1'b0, 1'b1, 1'b0);
    lane_rst_n[3] = 1'b1;
    #300;
    steady[3] = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b0);

    // core reset alone, with a ring request waiting as it ends
    tag = ring_post(1'b0, TOP_NODE, REG_DELAY + 2, 16'h0000);
    pulse_core_reset(8.0 * PLL_B_PERIOD_NS);
    ring_wait(tag);
    #1200;
    set_steady('1, 1'b1);
    for (int node = 0; node < LANES; node++)
      for (int address = 0; address <= REG_GAIN_Q; address++)
        void'(ring_post(1'b0, node, address, 16'h0000));
    void'(ring_post(1'b0, TOP_NODE, REG_RATE, 16'h0000));
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ring_post(1'b0, TOP_NODE, REG_PATH + lane, 16'h0000));
      void'(ring_post(1'b0, TOP_NODE, REG_DELAY + lane, 16'h0000));
    end
    ring_wait(ring_next_tag);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
      check_path_status(lane);
    end
    check_clock_status(16'h0001);

    // clk_rst_n alone at its minimum length, then for 8 and 16 core cycles more
    for (int extra = 0; extra < 3; extra++)
      pulse_clock_reset(4.0 * PLL_B_PERIOD_NS + 0.01 + 8.0 * extra * period_a, 600.0, period_a / 2.0 + 0.05);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);

    // ring reset alone, with a frame in flight and a request waiting
    tag = ring_post(1'b0, 5, REG_OFFSET, 16'h0000);
    while (!ring_outstanding)
      @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    tag = ring_post(1'b0, TOP_NODE, REG_PATH + 6, 16'h0000);
    #(8.0 * ring_period);
    ring_rst_n = 1'b1;
    ring_wait(tag);
    #1500;
    set_steady('1, 1'b1);
    for (int node = 0; node < LANES; node++)
      for (int address = 0; address <= REG_GAIN_Q; address++)
        void'(ring_post(1'b0, node, address, 16'h0000));
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ring_post(1'b0, TOP_NODE, REG_PATH + lane, 16'h0000));
      void'(ring_post(1'b0, TOP_NODE, REG_DELAY + lane, 16'h0000));
    end
    ring_wait(ring_next_tag);
    for (int lane = 0; lane < LANES; lane++)
      check_path_status(lane);

    // every reset together at its minimum length
    set_steady('1, 1'b0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b0;
    core_reset_effects();
    #(8.0 * PLL_B_PERIOD_NS);
    core_rst_n = 1'b1;
    core_refresh_requests();
    #(12.0 * period_a - 8.0 * PLL_B_PERIOD_NS);
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b1;
    #(8.0 * ring_period - 12.0 * period_a);
    ring_rst_n = 1'b1;
    #1500;
    set_steady('1, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);

    // a reset in each cycle of a configuration transfer, lane 6 released to see it
    set_all_delays(balanced);
    paths = '{PATH_BLOCK, PATH_BLOCK, PATH_BLOCK, PATH_BLOCK, PATH_BLOCK, PATH_BLOCK, PATH_RELEASE, PATH_BLOCK};
    set_paths(paths);
    #300;
    set_steady('1, 1'b1);
    for (int offset = 8; offset < 32; offset++) begin
      int start;
      tag = ring_post(1'b1, 6, REG_OFFSET, 16'(random32()));
      while (ring_done_tag < tag - 1 || ring_queue.size() > 0)
        @(negedge ring_clk);
      start = ring_cycle;
      while (ring_cycle < start + offset)
        @(negedge ring_clk);
      #(real'(offset % 3) * period_a);
      pulse_core_reset(8.0 * PLL_B_PERIOD_NS);
      ring_wait(tag);
      #450;
      set_steady('1, 1'b1);
      #50;
    end

    // the same at the fullrate minimum, with ring_clk at its own period and the reset 0.1 ns
    // after one of its rising edges. The reset then ends before the next ring_clk edge, so a
    // write that it cut off reaches lane 6 only if the core side keeps asking for the refresh
    // after the release. Each step waits past the deadline for that write.
    ring_period = RING_PERIOD_NS;
    for (int offset = 12; offset < 20; offset++) begin
      int start;
      tag = ring_post(1'b1, 6, REG_OFFSET, 16'(random32()));
      while (ring_done_tag < tag - 1 || ring_queue.size() > 0)
        @(negedge ring_clk);
      start = ring_cycle;
      while (ring_cycle < start + offset)
        @(negedge ring_clk);
      @(posedge ring_clk);
      #0.1;
      pulse_core_reset(8.0 * period_a + 0.01);
      ring_wait(tag);
      #450;
      set_steady('1, 1'b1);
      #(real'(CONFIG_DUE_RING_CYCLES + 40) * ring_period - 400.0);
    end
    ring_period = FAST_RING_PERIOD_NS;

    for (int offset = 4; offset < 34; offset += 3) begin
      int start;
      tag = ring_post(1'b1, 6, REG_OFFSET, 16'(random32()));
      while (ring_queue.size() > 0)
        @(negedge ring_clk);
      start = ring_cycle;
      while (ring_cycle < start + offset)
        @(negedge ring_clk);
      set_steady('1, 1'b0);
      ring_rst_n = 1'b0;
      #(8.0 * ring_period);
      ring_rst_n = 1'b1;
      wait_requests(4000);
      ring_write(TOP_NODE, REG_PATH + 6, 16'(PATH_RELEASE));
      wait_requests(4000);
      #300;
      set_steady('1, 1'b1);
      ring_expect(6, REG_OFFSET, 16'h0000, 16'hFFFF, "OFFSET after ring reset");
      ring_expect(TOP_NODE, REG_DELAY + 6, 16'(DELAY_MIN), 16'hFFFF, "DELAY after ring reset");
    end
    ring_reset_meets_frame();
    ring_reset_status_read();
  endtask

  // A ring reset that falls between ring_clk edges two cycles after the host port accepted a
  // write to lane 2. Every node's ring output is low from the first edge of the reset, which
  // comes before the frame has passed lanes 0 and 1, so the frame is lost and its gain never
  // reaches lane 2's output.
  task automatic ring_reset_meets_frame();
    ring_write(TOP_NODE, REG_PATH + 2, 16'(PATH_RELEASE));
    wait_requests(4000);
    #300;
    set_steady('1, 1'b1);
    void'(ring_post(1'b1, 2, REG_GAIN_Q, 16'h0003));
    do begin
      @(negedge ring_clk);
      #0.1;
    end while (!ring_outstanding);
    repeat (2) @(negedge ring_clk);
    set_steady('1, 1'b0);
    ring_frame_lost = 1'b1;
    ring_rst_n = 1'b0;
    #(8.0 * ring_period);
    ring_rst_n = 1'b1;
    wait_requests(4000);
    #300;
    set_steady('1, 1'b1);
    ring_expect(2, REG_GAIN_Q, 16'h0004, 16'hFFFF, "GAIN_Q of lane 2 after a ring reset that met its write");
  endtask

  // A LANE_STATUS read queued during a ring reset of 40 cycles, in which lane 0 enters its own
  // reset. It reaches lane 0 in the first cycles after the release, and must return either the
  // reset value or a snapshot taken while the lane reset was active, never one from before the
  // ring reset, which is older than the 20 ring_clk cycles that a snapshot may be.
  task automatic ring_reset_status_read();
    logic [15:0] status;
    int tag;
    ring_wait(ring_next_tag);
    set_steady('1, 1'b0);
    ring_rst_n = 1'b0;
    #(10.0 * ring_period);
    lane_rst_n[0] = 1'b0;
    tag = ring_post(1'b0, 0, REG_LANE_STATUS, 16'h0000, 1'b0);
    #(30.0 * ring_period);
    ring_rst_n = 1'b1;
    ring_wait(tag);
    status = ring_result_data;
    if (ring_result_error)
      fail("LANE_STATUS read of lane 0 after the ring reset answered an error");
    else if (status != 16'h0000 && status[2:0] != 3'b110)
      fail($sformatf("LANE_STATUS of lane 0 read %04h just after a ring reset of 40 cycles, in its lane reset; expected 0000 or a snapshot with bit 1 set and LOCKED clear", status));
    lane_rst_n[0] = 1'b1;
    wait_requests(4000);
    #400;
    set_steady('1, 1'b1);
    check_lane_status(0, 1'b1, 1'b0, 1'b0);
  endtask

  task automatic run_slip();
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, (lane * 5) % 8);
    lane_jitter_fs[7] = 20000;
    set_lane_clock(7, period_a, 0);
    power_up(40.0);
    set_all_delays(300);
    program_distinct_configs();
    set_all_paths(PATH_RELEASE);
    set_all_paths(PATH_BYPASS);
    #400;
    set_steady('1, 1'b1);

    steady[2] = 1'b0;
    lane_hold[2] = 10;
    #700;
    steady[2] = 1'b1;
    #600;
    slips_expected[2] = 1;
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
  endtask

  // a core reset with every lane on BYPASS at D = 300. The first request, and out_valid with it,
  // waits for the hold after the reset and D + 16 cycles after the refresh, although the block
  // stream is valid long before, and is then refused.
  task automatic run_refresh();
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, (lane * 3 + 5) % 8);
    power_up(40.0);
    set_all_delays(300);
    program_distinct_configs();
    set_all_paths(PATH_RELEASE);
    set_all_paths(PATH_BYPASS);
    #400;
    set_steady('1, 1'b1);

    check_first_request = 1'b1;
    pulse_core_reset(8.0 * PLL_B_PERIOD_NS);
    wait_requests(4000);
    #300;
    set_steady('1, 1'b1);
    #300;
    for (int lane = 0; lane < LANES; lane++) begin
      check_path_status(lane);
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
    end

    refresh_stale_returns();
  endtask

  // lanes 0 to 2 return through a compensator of their own with a latency near the bound
  localparam int LONG_LANES = 3;
  localparam int LONG_DEPTH = 512;

  int long_latency [LONG_LANES];
  int long_delay [LONG_LANES];
  logic [255:0] long_data [LONG_LANES][LONG_DEPTH];
  bit long_valid [LONG_LANES][LONG_DEPTH];
  bit long_sob [LONG_LANES][LONG_DEPTH];
  bit long_running;

  // the common compensator drives cmp_ret_* at the falling edge, so these lanes are driven again
  // an eighth of a cycle later
  task automatic long_compensator();
    int slot;
    while (long_running) begin
      @(negedge north_clk);
      #(period_a / 8.0);
      for (int lane = 0; lane < LONG_LANES; lane++) begin
        slot = core_cycle % long_latency[lane];
        cmp_ret_data[lane] = long_data[lane][slot];
        cmp_ret_valid[lane] = long_valid[lane][slot];
        cmp_ret_sob[lane] = long_sob[lane][slot];
        long_data[lane][slot] = cmp_blk_data[lane];
        long_valid[lane][slot] = north_trusted && cmp_blk_valid[lane];
        long_sob[lane][slot] = north_trusted && cmp_blk_sob[lane];
      end
    end
  endtask

  // lanes 0 and 1 stay on BLOCK, so every valid word is a converter word and follows the one
  // before it. No lane is valid while the hold after a core reset runs.
  task automatic watch_long_lanes();
    bit follows [LONG_LANES];
    int last [LONG_LANES];
    int seq;
    follows = '{default: 1'b0};
    while (long_running) begin
      @(negedge east_clk);
      for (int lane = 0; lane < LANES; lane++)
        if (out_valid[lane] && core_rst_n && core_reset_high_edges < RETURN_HOLD)
          fail($sformatf("lane %0d: out_valid high %0d cycles after the core reset", lane, core_reset_high_edges));
      for (int lane = 0; lane < 2; lane++) begin
        if (!out_valid[lane]) begin
          follows[lane] = 1'b0;
          continue;
        end
        seq = stimulus_sequence(lane, out_data[lane]);
        if (!launched(lane, seq) || sent_word[lane][seq & LOG_MASK] != out_data[lane])
          fail($sformatf("lane %0d: out_data is no block path word: %s", lane, word_summary(lane, out_data[lane], core_cycle)));
        else if (follows[lane] && seq != last[lane] + 1)
          fail($sformatf("lane %0d: sequence %0d follows %0d on BLOCK", lane, seq, last[lane]));
        follows[lane] = 1'b1;
        last[lane] = seq;
      end
    end
  endtask

  task automatic expect_long_status(logic [15:0] refused_lanes, logic [15:0] bypass_lane, string when);
    ring_expect(TOP_NODE, REG_PATH_STATUS + 0, refused_lanes, 16'hFFFF, $sformatf("PATH_STATUS of lane 0 %s", when));
    ring_expect(TOP_NODE, REG_PATH_STATUS + 1, refused_lanes, 16'hFFFF, $sformatf("PATH_STATUS of lane 1 %s", when));
    ring_expect(TOP_NODE, REG_PATH_STATUS + 2, bypass_lane, 16'hFFFF, $sformatf("PATH_STATUS of lane 2 %s", when));
  endtask

  // BYPASS on lanes 0 and 1 has a D off within a block (L = 385 with D = 8, L = 394 with
  // D = 118) and is refused, on lane 2 a D off by seven blocks (L = 393, D = 8) and is accepted.
  // After each core reset the refreshed request must be judged the same way. The first reset is
  // placed at random, the second and third where the old framing's return marks meet the new
  // bypass marks of lane 0 and then of lane 1.
  task automatic refresh_stale_returns();
    int offsets [3];
    int target;
    long_latency = '{385, 394, 393};
    long_delay = '{8, 118, 8};
    long_running = 1'b1;
    for (int lane = 0; lane < LONG_LANES; lane++)
      ignore_lane[lane] = 1'b1;
    fork
      long_compensator();
      watch_long_lanes();
    join_none

    for (int lane = 0; lane < LONG_LANES; lane++) begin
      void'(ring_post(1'b1, TOP_NODE, REG_PATH + lane, 16'(PATH_BLOCK)));
      void'(ring_post(1'b1, TOP_NODE, REG_DELAY + lane, 16'(long_delay[lane])));
    end
    ring_wait(ring_next_tag);
    #400;
    for (int lane = 0; lane < LONG_LANES; lane++)
      void'(ring_post(1'b1, TOP_NODE, REG_PATH + lane, 16'(PATH_BYPASS)));
    ring_wait(ring_next_tag);
    #300;
    expect_long_status(16'h0200, 16'h0111, "before the core resets");

    offsets[0] = random_range(0, 63);
    offsets[1] = mod64(long_latency[0] + 63 - long_delay[0]);
    offsets[2] = mod64(long_latency[1] + 63 - long_delay[1]);
    target = core_cycle;
    for (int index = 0; index < 3; index++) begin
      target += offsets[index];
      while (target < core_cycle + 2)
        target += BLOCK_WORDS;
      while (core_cycle < target)
        @(posedge north_clk);
      #(period_a / 2.0);
      pulse_core_reset(8.0 * PLL_B_PERIOD_NS);
      #700;
      expect_long_status(16'h0100, 16'h0011, $sformatf("after core reset %0d", index));
    end
    long_running = 1'b0;
  endtask

  task automatic switch_rate(bit rate);
    int waited;
    real target;
    set_steady('1, 1'b0);
    ring_write(TOP_NODE, REG_RATE, 16'(rate));
    target = rate ? PLL_B_PERIOD_NS : period_a;
    core_period_nominal = target;
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, target, random_range(0, 7));
    waited = 0;
    while (core_period < target - 0.01 || core_period > target + 0.01) begin
      #10;
      waited += 10;
      if (waited > 500) begin
        fail($sformatf("core_clk did not move to %0.4f ns", target));
        return;
      end
    end
  endtask

  // clk_rst_n pulls a restarted core_clk down again a given time after its first rising edge at
  // the mux. Both pauses together make every lane slip once.
  task automatic clock_reset_after_restart(real after_rise_ns);
    set_steady('1, 1'b0);
    @(posedge pll_a);
    #(period_a / 2.0 + 0.05);
    clk_rst_n = 1'b0;
    #(4.0 * PLL_B_PERIOD_NS + 0.01);
    clk_rst_n = 1'b1;
    @(posedge north_clk);
    #(after_rise_ns);
    clk_rst_n = 1'b0;
    #(4.0 * PLL_B_PERIOD_NS + 0.01);
    clk_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      slips_expected[lane]++;
    #300;
    set_steady('1, 1'b1);
  endtask

  // RATE selects pll_b, pll_b stops at the given level, and clk_rst_n for eight ring_clk cycles
  // moves core_clk back to pll_a. Every lane slips at the rate switch and at the restart.
  task automatic leave_stopped_pll_b(bit level);
    switch_rate(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      slips_expected[lane]++;
    #800;
    set_steady('1, 1'b1);
    #100;
    set_steady('1, 1'b0);
    pll_b_idle = level;
    pll_b_running = 1'b0;
    #50;
    if (now_ns() - north_rise_time < 40.0)
      fail($sformatf("core_clk still runs with pll_b stopped %s", level ? "high" : "low"));
    ring_write(TOP_NODE, REG_RATE, 16'h0000);
    clk_rst_n = 1'b0;
    #(8.0 * ring_period + 0.1);
    clk_rst_n = 1'b1;
    core_period_nominal = period_a;
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_clock(lane, period_a, random_range(0, 7));
      slips_expected[lane]++;
    end
    #(8.0 * period_a + 20.0);
    if (now_ns() - north_rise_time > 2.0 * period_a || core_period > period_a + 0.01)
      fail($sformatf("core_clk did not restart on pll_a after clk_rst_n with pll_b stopped %s", level ? "high" : "low"));
    pll_b_running = 1'b1;
    pll_b_idle = 1'b0;
    #800;
    set_steady('1, 1'b1);
    #300;
    check_clock_status(16'h0001);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
  endtask

  function automatic longint next_fall_fs(int lane, longint after);
    longint period;
    longint index;
    period = 2 * lane_half_fs[lane];
    index = (after - lane_phase_fs[lane]) / period;
    while (period * (index + 1) + lane_phase_fs[lane] <= after)
      index++;
    return period * (index + 1) + lane_phase_fs[lane];
  endfunction

  // called just after a falling edge, while lane_source waits for the next old rise, which
  // lane_hold then skips along with the new rises before the chosen one
  function automatic void regrid_lane_clock(int lane, real period, longint fall);
    longint pending_rise;
    longint new_period;
    longint first_rise;
    pending_rise = fall + lane_half_fs[lane];
    new_period = 2 * half_period_fs(period);
    first_rise = fall + 2 * new_period + longint'(random32() % 32'(new_period));
    lane_half_fs[lane] = new_period / 2;
    lane_phase_fs[lane] = (first_rise - lane_half_fs[lane]) % new_period;
    lane_phase_eighths[lane] = int'(8 * lane_phase_fs[lane] / new_period);
    lane_hold[lane] = 1 + int'((first_rise - pending_rise - 1) / new_period);
    lane_regrid[lane] = 1'b1;
  endfunction

  // each lane clock stops low after its first falling edge past a random 0 to 5 ns beyond
  // after_ns, and rises again at the new period 2 to 3 of those periods later, at a random phase
  task automatic move_lane_clocks(real period, real after_ns);
    longint fall [LANES];
    bit moved [LANES];
    int next;
    for (int lane = 0; lane < LANES; lane++) begin
      fall[lane] = next_fall_fs(lane, now_fs() + longint'(after_ns * 1.0e6) + 1000 * longint'(random_range(0, 5000)));
      moved[lane] = 1'b0;
    end
    for (int count = 0; count < LANES; count++) begin
      next = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (!moved[lane] && (next < 0 || fall[lane] < fall[next]))
          next = lane;
      wait_until_fs(fall[next] + 1000);
      regrid_lane_clock(next, period, fall[next]);
      moved[next] = 1'b1;
    end
  endtask

  task automatic wait_core_restart(real old_period);
    realtime last;
    realtime now;
    last = $realtime;
    forever begin
      @(posedge north_clk);
      now = $realtime;
      if (now - last > 1.5 * old_period) begin
        $display("rate switch: core_clk paused for %0.3f ns", now - last);
        return;
      end
      last = now;
    end
  endtask

  // the read point on any path: the raw slot lies 3 + phi cycles after the launch, which a
  // released word shows as 9 + phi
  task automatic check_raw_point(string event_name);
    real low;
    real high;
    for (int lane = 0; lane < LANES; lane++) begin
      low = 9.0 - real'(lane_path_latency(lane, PATH_RELEASE));
      high = low + 1.0;
      if (!raw_latency_known[lane])
        fail($sformatf("lane %0d: no word to show its read point after %s", lane, event_name));
      else if (raw_latency[lane] < low - 0.01 || raw_latency[lane] > high + 0.01)
        fail($sformatf("lane %0d locked off the read point after %s: raw slot %0.3f cycles after the launch at phase %0d/8, expected %0.0f to %0.0f",
                       lane, event_name, raw_latency[lane], lane_phase_eighths[lane], low, high));
    end
  endtask

  // RATE changes under traffic while the converter moves every lane clock on its own, either after
  // core_clk has restarted (6 pll_b cycles plus up to 5 ns) or, when early is set, up to 5 ns after
  // the write is posted, which the ring delivers about 190 ns before core_clk stops. Every lane
  // slips once.
  task automatic switch_rate_lanes_apart(bit rate, bit early);
    real old_period;
    real target;
    set_steady('1, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      raw_latency_known[lane] = 1'b0;
    old_period = core_period_nominal;
    target = rate ? PLL_B_PERIOD_NS : period_a;
    fork
      ring_write(TOP_NODE, REG_RATE, 16'(rate));
      begin
        if (early)
          move_lane_clocks(target, 0.0);
        wait_core_restart(old_period);
        core_period_nominal = target;
        if (!early)
          move_lane_clocks(target, 6.0 * PLL_B_PERIOD_NS);
      end
    join
    for (int lane = 0; lane < LANES; lane++)
      slips_expected[lane]++;
    #500;
    if (core_period < target - 0.01 || core_period > target + 0.01)
      fail($sformatf("core_clk did not move to %0.4f ns", target));
    set_steady('1, 1'b1);
    #200;
    if (early)
      check_raw_point($sformatf("a rate switch to %0d with the lane clocks moving before core_clk", rate));
    else
      check_raw_point($sformatf("a rate switch to %0d with the lane clocks moving after core_clk", rate));
  endtask

  task automatic run_clockmux();
    path_t paths[LANES];
    real clock_reset_ns;
    real clock_reset_offsets [12] = '{-0.06, -0.04, -0.02, -0.01, 0.0, 0.01, 0.02, 0.05, 0.1, 0.2, 0.3, 0.38};
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, (lane * 3 + 1) % 8);
    scan_running = 1'b0;
    clock_reset_ns = 8.0 * ring_period + 0.1;
    power_up(clock_reset_ns);
    set_all_delays(balanced_delay(COMPENSATOR_LATENCY));
    program_distinct_configs();
    for (int lane = 0; lane < LANES; lane++)
      paths[lane] = (lane < 3) ? PATH_BLOCK : (lane < 6) ? PATH_BYPASS : PATH_RELEASE;
    set_paths(paths);
    #300;
    set_steady('1, 1'b1);
    check_clock_status(16'h0001);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b0);

    // rate switches under traffic, each a pause of core_clk in which every lane slips once
    for (int step = 0; step < 4; step++) begin
      switch_rate(step % 2 == 0);
      for (int lane = 0; lane < LANES; lane++)
        slips_expected[lane]++;
      #800;
      set_steady('1, 1'b1);
      #300;
      check_clock_status((step % 2 == 0) ? 16'h0002 : 16'h0001);
      for (int lane = 0; lane < LANES; lane++)
        check_lane_status(lane, 1'b1, 1'b0, 1'b1);
    end

    // rate switches with the lane clocks moving apart from core_clk, in both directions
    for (int step = 0; step < 6; step++)
      switch_rate_lanes_apart(step % 2 == 0, step % 3 == 2);
    check_clock_status(16'h0001);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);

    // clk_rst_n from 60 ps before to 380 ps after a pll_a rising edge
    foreach (clock_reset_offsets[index]) begin
      real offset;
      offset = clock_reset_offsets[index];
      pulse_clock_reset(4.0 * PLL_B_PERIOD_NS + 0.01, 300.0, (offset < 0.0) ? period_a + offset : offset);
    end
    #300;
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);

    // a second clk_rst_n inside the first cycle after a restart
    foreach (clock_reset_offsets[index])
      if (clock_reset_offsets[index] >= 0.0)
        clock_reset_after_restart(clock_reset_offsets[index]);
    #300;
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);

    // leave pll_b stopped low, then stopped high
    leave_stopped_pll_b(1'b0);
    leave_stopped_pll_b(1'b1);

    // scan_clk selected by test_mode
    set_steady('1, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      ignore_lane[lane] = 1'b1;
    scan_running = 1'b1;
    test_mode = 1'b1;
    clk_rst_n = 1'b0;
    #(4.0 * SCAN_PERIOD_NS);
    clk_rst_n = 1'b1;
    core_period_nominal = SCAN_PERIOD_NS;
    #300;
    if (core_period < SCAN_PERIOD_NS - 0.01 || core_period > SCAN_PERIOD_NS + 0.01)
      fail($sformatf("core_clk period %0.3f ns in test_mode, expected scan_clk", core_period));
    check_clock_status(16'h0004);

    // traffic in test_mode, where scan_clk also clocks every lane. The converter launches an
    // eighth of a period after the scan_clk rise, so that its words settle before the falling
    // capture edge.
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_clock(lane, SCAN_PERIOD_NS, 1);
      lane_rst_n[lane] = 1'b0;
    end
    pulse_core_reset(12.0 * SCAN_PERIOD_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b1;
      ignore_lane[lane] = 1'b0;
    end
    wait_requests(8000);
    #1000;
    set_steady('1, 1'b1);
    #2000;
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);

    // back to pll_a, then a core and lane reset to clear what the switch of lane clocks captured
    set_steady('1, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      ignore_lane[lane] = 1'b1;
    test_mode = 1'b0;
    clk_rst_n = 1'b0;
    #(4.0 * SCAN_PERIOD_NS);
    clk_rst_n = 1'b1;
    core_period_nominal = period_a;
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, random_range(0, 7));
    #20;
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      ignore_lane[lane] = 1'b0;
    pulse_core_reset(12.0 * period_a);
    for (int lane = 0; lane < LANES; lane++)
      lane_rst_n[lane] = 1'b1;
    #1500;
    set_steady('1, 1'b1);
    #300;
    check_clock_status(16'h0001);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
  endtask

  task automatic run_ring();
    path_t paths[LANES];
    for (int lane = 0; lane < LANES; lane++)
      set_lane_clock(lane, period_a, (lane * 7) % 8);
    power_up(40.0);
    #400;
    set_steady('1, 1'b1);

    // reset values of every register
    for (int node = 0; node < LANES; node++)
      for (int address = 0; address <= REG_GAIN_Q; address++)
        void'(ring_post(1'b0, node, address, 16'h0000));
    for (int node = 0; node < LANES; node++)
      ring_expect(node, REG_LANE_INFO, 16'(skew_range), 16'hFFFF, "LANE_INFO");
    void'(ring_post(1'b0, TOP_NODE, REG_RATE, 16'h0000));
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ring_post(1'b0, TOP_NODE, REG_PATH + lane, 16'h0000));
      void'(ring_post(1'b0, TOP_NODE, REG_DELAY + lane, 16'h0000));
    end
    ring_wait(ring_next_tag);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
      check_path_status(lane);
    end
    check_clock_status(16'h0001);

    // lanes 4 to 7 released so that their corrections show
    for (int lane = 0; lane < LANES; lane++)
      paths[lane] = (lane < 4) ? PATH_BLOCK : PATH_RELEASE;
    set_paths(paths);

    // writes of every writable register, with bits outside the fields, back to back
    for (int node = 0; node < LANES; node++) begin
      void'(ring_post(1'b1, node, REG_SKEW, 16'(random32())));
      void'(ring_post(1'b1, node, REG_OFFSET, 16'(random32())));
      void'(ring_post(1'b1, node, REG_GAIN_I, 16'(random32())));
      void'(ring_post(1'b1, node, REG_GAIN_Q, 16'(random32())));
    end
    for (int lane = 0; lane < LANES; lane++)
      void'(ring_post(1'b1, TOP_NODE, REG_DELAY + lane, 16'(random_range(DELAY_MIN, DELAY_MAX))));
    void'(ring_post(1'b1, TOP_NODE, REG_DELAY + 3, 16'(DELAY_MAX)));
    void'(ring_post(1'b1, TOP_NODE, REG_DELAY + 4, 16'(DELAY_MIN)));
    void'(ring_post(1'b1, TOP_NODE, REG_RATE, 16'h0000));
    void'(ring_post(1'b1, TOP_NODE, REG_PATH + 0, 16'(PATH_BLOCK)));
    for (int node = 0; node < LANES; node++)
      for (int address = 0; address <= REG_GAIN_Q; address++)
        void'(ring_post(1'b0, node, address, 16'h0000));
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ring_post(1'b0, TOP_NODE, REG_DELAY + lane, 16'h0000));
      void'(ring_post(1'b0, TOP_NODE, REG_PATH + lane, 16'h0000));
    end
    void'(ring_post(1'b0, TOP_NODE, REG_RATE, 16'h0000));
    ring_wait(ring_next_tag);

    // error responses, each followed by a read that shows nothing changed
    void'(ring_post(1'b0, 9, 0, 16'h0000));
    void'(ring_post(1'b1, 9, 0, 16'h1234));
    void'(ring_post(1'b0, 31, REG_PATH, 16'h0000));
    void'(ring_post(1'b1, 255, 1, 16'h0001));
    void'(ring_post(1'b0, 0, 'h06, 16'h0000));
    void'(ring_post(1'b1, 1, 'h06, 16'h0001));
    void'(ring_post(1'b0, 2, 'h10, 16'h0000));
    void'(ring_post(1'b1, 7, 'hFF, 16'hFFFF));
    void'(ring_post(1'b0, TOP_NODE, 'h02, 16'h0000));
    void'(ring_post(1'b1, TOP_NODE, 'h0F, 16'h0001));
    void'(ring_post(1'b0, TOP_NODE, 'h18, 16'h0000));
    void'(ring_post(1'b1, TOP_NODE, 'h28, 16'h0010));
    void'(ring_post(1'b0, TOP_NODE, 'h38, 16'h0000));
    void'(ring_post(1'b1, TOP_NODE, 'hFF, 16'h0000));
    for (int lane = 0; lane < LANES; lane++) begin
      void'(ring_post(1'b1, lane, REG_LANE_STATUS, 16'hFFFF));
      void'(ring_post(1'b1, lane, REG_LANE_INFO, 16'h0001));
    end
    void'(ring_post(1'b1, TOP_NODE, REG_CLOCK_STATUS, 16'h0007));
    void'(ring_post(1'b1, TOP_NODE, REG_PATH_STATUS + 2, 16'h00FF));
    void'(ring_post(1'b1, TOP_NODE, REG_PATH + 1, 16'h0003));
    void'(ring_post(1'b1, TOP_NODE, REG_PATH + 6, 16'h0003));
    void'(ring_post(1'b1, TOP_NODE, REG_DELAY + 0, 16'h0000));
    void'(ring_post(1'b1, TOP_NODE, REG_DELAY + 5, 16'h0007));
    void'(ring_post(1'b0, TOP_NODE, REG_PATH + 1, 16'h0000));
    void'(ring_post(1'b0, TOP_NODE, REG_PATH + 6, 16'h0000));
    void'(ring_post(1'b0, TOP_NODE, REG_DELAY + 0, 16'h0000));
    void'(ring_post(1'b0, TOP_NODE, REG_DELAY + 5, 16'h0000));
    for (int node = 0; node < LANES; node++)
      void'(ring_post(1'b0, node, REG_LANE_INFO, 16'h0000, 1'b0));
    ring_wait(ring_next_tag);
    for (int node = 0; node < LANES; node++)
      ring_expect(node, REG_LANE_INFO, 16'(skew_range), 16'hFFFF, "LANE_INFO after writes");
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_status(lane, 1'b1, 1'b0, 1'b1);
      check_path_status(lane);
    end
    check_clock_status(16'h0001);
    $display("ring: %0d requests, slowest response %0d ring_clk cycles", ring_accepted, ring_worst_latency);
  endtask

  // main

  initial begin
    real period_ns;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    verbose = $test$plusargs("verbose");
    period_a = period_ns;

    // the workload, whose activity gives power, and clockmux run the ring at its own period.
    // The others clock it four times faster to stay short, and ring reset lengths, counted in
    // ring_clk cycles, follow.
    if (test_name == "workload" || test_name == "clockmux")
      ring_period = RING_PERIOD_NS;
    else
      ring_period = FAST_RING_PERIOD_NS;
    core_period_nominal = period_a;
    core_period = period_a;
    random_state = 64'(seed) << 32;
    registers = new();
    skew_range = 16;
    history_depth = 1;
    error_count = 0;
    shortest_pulse = 1.0e9;
    clock_reset_acted = 1'b0;
    pll_b_running = 1'b1;
    pll_b_idle = 1'b0;
    scan_running = 1'b1;
    checks_enabled = 1'b0;
    check_first_request = 1'b0;
    north_trusted = 1'b0;
    north_rise_time = 0.0;
    east_rise_time = 0.0;
    core_reset_fall_time = 0.0;
    inject_period = 0;
    raw_phase_known = 1'b0;
    raw_phase = 0;
    edge_watch = 1'b0;
    core_rise_fs = 0;
    window_first = 32'h7FFF_FFFF;
    window_last = 32'h7FFF_FFFF;
    core_cycle = 0;
    core_edge_time = 0.0;
    ring_cycle = 0;
    ring_next_tag = 0;
    ring_done_tag = 0;
    ring_outstanding = 1'b0;
    ring_last_response = 0;
    ring_worst_latency = 0;
    ring_accepted = 0;
    ring_reset_low_edges = 0;
    ring_reset_high_edges = 0;
    core_reset_low_edges = 0;
    core_reset_high_edges = 0;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_req_valid = 1'b0;
    ring_req_write = 1'b0;
    ring_req_addr = 16'h0000;
    ring_req_wdata = 16'h0000;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = 1'b0;
      lane_clk[lane] = 1'b0;
      cvt_data[lane] = '0;
      cvt_valid[lane] = 1'b0;
      cmp_ret_data[lane] = '0;
      cmp_ret_valid[lane] = 1'b0;
      cmp_ret_sob[lane] = 1'b0;
      lane_jitter_fs[lane] = 0;
      lane_jitter_kind[lane] = JITTER_RANDOM;
      lane_pattern_start[lane] = 64'sh7FFF_FFFF_FFFF_FFFF;
      lane_pattern_lead[lane] = 0;
      lane_pattern_side[lane] = 1;
      lane_pattern_arm[lane] = 1'b0;
      lane_hold[lane] = 0;
      lane_stopped[lane] = 1'b0;
      lane_restart_cycle[lane] = -1;
      lane_rise_fs[lane] = 0;
      relock_armed[lane] = 1'b0;
      block_armed[lane] = 1'b0;
      next_seq[lane] = 0;
      invalid_total[lane] = 0;
      for (int slot = 0; slot < LOG_SIZE; slot++) begin
        sent_seq[lane][slot] = -1;
        sent_valid[lane][slot] = 1'b0;
        sent_cycle[lane][slot] = 0.0;
      end
      for (int slot = 0; slot < COMPENSATOR_LATENCY; slot++) begin
        comp_data[lane][slot] = '0;
        comp_valid[lane][slot] = 1'b0;
        comp_sob[lane][slot] = 1'b0;
      end
      path_set[lane] = 3'(1 << PATH_BLOCK);
      request_open[lane] = 1'b0;
      bypass_after[lane] = 0;
      quiet_until[lane] = -1;
      delay_now[lane] = DELAY_MIN;
      delay_pending[lane] = 1'b0;
      prev_valid[lane] = 1'b0;
      raw_latency_known[lane] = 1'b0;
      steady[lane] = 1'b0;
      ignore_lane[lane] = 1'b0;
      b1_jump_active[lane] = 1'b0;
      config_reset_to(lane, LANE_CONFIG_RESET);
      measure_latency[lane] = 1'b0;
      release_latency_worst[lane] = 0.0;
      valid_words[lane] = 0;
      drain_prev_valid[lane] = 1'b0;
      lane_reset_low_edges[lane] = 0;
      lane_reset_high_edges[lane] = 0;
      lane_reset_fall_time[lane] = 0.0;
      compensator_held[lane] = 1'b0;
      set_lane_clock(lane, period_a, 0);
    end

    fork
      run_pll_a();
      run_pll_b();
      run_scan_clk();
      run_ring_clk();
    join_none
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int index = lane;
      fork
        lane_source(index);
      join_none
    end
    fork
      begin
        #(test_name == "workload" ? 600000.0 : 200000.0);
        fail($sformatf("watchdog: run %s did not finish", test_name));
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "phase": run_phase();
      "corrections": run_corrections();
      "release": run_release();
      "delay": run_delay();
      "resets": run_resets();
      "slip": run_slip();
      "clockmux": run_clockmux();
      "ring": run_ring();
      "refresh": run_refresh();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    #100;
    $display("FIGURE cycles %0d", core_cycle);
    $display("run %s: %0d core cycles, %0d ring requests, shortest core_clk pulse %0.4f ns", test_name, core_cycle, ring_accepted, shortest_pulse);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
