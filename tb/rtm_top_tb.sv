// ------------------------------------------------------------------
// rtm_top_tb.sv    Self-checking testbench of the propagator top
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module rtm_top_tb;

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  // stream numbers, sources first
  localparam int WF_IN      = 0;
  localparam int AUX_IN     = 1;
  localparam int IMG_IN     = 2;
  localparam int RESTORE_IN = 3;
  localparam int WF_OUT     = 4;
  localparam int IMG_OUT    = 5;
  localparam int SAVE_OUT   = 6;
  localparam int STREAMS    = 7;
  localparam int SOURCES    = 4;

  // stall pattern slots beyond the streams
  localparam int RING_IN    = 7;
  localparam int RING_OUT   = 8;
  localparam int GATES      = 9;

  localparam int MAX_WORDS   = 16384;
  localparam int MAX_PASSES  = 16;
  localparam int MAX_JOBS    = 48;
  localparam int PLANE_WORDS = 768;
  localparam int PLANE_BEATS = 304;
  localparam int NO_LIMIT    = 32'h7fff_ffff;

  localparam int FORWARD  = 0;
  localparam int REBUILD  = 1;
  localparam int RECEIVER = 2;

  localparam logic [3:0] REG_START      = 4'h0;
  localparam logic [3:0] REG_PASS_TYPE  = 4'h1;
  localparam logic [3:0] REG_PLANES     = 4'h2;
  localparam logic [3:0] REG_WF_SCALE   = 4'h3;
  localparam logic [3:0] REG_IMG_SCALE  = 4'h4;
  localparam logic [3:0] REG_STATUS     = 4'h5;
  localparam logic [3:0] REG_DONE_COUNT = 4'h6;
  localparam logic [3:0] REG_IDENT      = 4'h7;

  localparam logic [31:0] IDENT_VALUE = 32'h5254_4D31;

  localparam logic [31:0] BUSY       = 32'h1;
  localparam logic [31:0] QUEUE_FULL = 32'h2;
  localparam logic [31:0] DONE       = 32'h4;
  localparam logic [31:0] ERROR      = 32'h8;

  // Ports are judged only once the two-stage reset synchroniser and
  // the synchronous reset of the port registers have acted.
  localparam int RESET_SETTLE = 4;

  // a word offered at reset release must be taken within this many edges
  localparam int RELEASE_LIMIT = 6;

  localparam int STALL_LIMIT  = 8000;
  localparam int ERROR_LIMIT  = 10;
  localparam int RING_TIMEOUT = 600;

  localparam real SLOW_PERIOD_NS = 400.0;

  // ring reset sweep
  localparam int  SWEEP_FIRST          = -40;
  localparam int  SWEEP_LAST           = 40;
  localparam int  SWEEP_STEP           = 2;
  localparam int  SWEEP_LEAD           = 96;
  localparam int  SWEEP_HOLD           = 8;
  localparam int  SWEEP_WINDOW         = 30;
  localparam real SWEEP_RING_PERIOD_NS = 9.892;

  localparam logic [511:0] JUNK = {16{32'hDEAD_BEEF}};

  typedef enum int {ON, OFF, RANDOM, ALTERNATE, SINGLE, BURST, MIXED} pattern_t;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         wf_in_valid;
  logic         wf_in_ready;
  logic [255:0] wf_in_data;
  logic         aux_in_valid;
  logic         aux_in_ready;
  logic [511:0] aux_in_data;
  logic         img_in_valid;
  logic         img_in_ready;
  logic [511:0] img_in_data;
  logic         restore_in_valid;
  logic         restore_in_ready;
  logic [127:0] restore_in_data;
  logic         wf_out_valid;
  logic         wf_out_ready;
  logic [255:0] wf_out_data;
  logic         img_out_valid;
  logic         img_out_ready;
  logic [255:0] img_out_data;
  logic         save_out_valid;
  logic         save_out_ready;
  logic [127:0] save_out_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  rtm_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .wf_in_valid      (wf_in_valid),
    .wf_in_ready      (wf_in_ready),
    .wf_in_data       (wf_in_data),
    .aux_in_valid     (aux_in_valid),
    .aux_in_ready     (aux_in_ready),
    .aux_in_data      (aux_in_data),
    .img_in_valid     (img_in_valid),
    .img_in_ready     (img_in_ready),
    .img_in_data      (img_in_data),
    .restore_in_valid (restore_in_valid),
    .restore_in_ready (restore_in_ready),
    .restore_in_data  (restore_in_data),
    .wf_out_valid     (wf_out_valid),
    .wf_out_ready     (wf_out_ready),
    .wf_out_data      (wf_out_data),
    .img_out_valid    (img_out_valid),
    .img_out_ready    (img_out_ready),
    .img_out_data     (img_out_data),
    .save_out_valid   (save_out_valid),
    .save_out_ready   (save_out_ready),
    .save_out_data    (save_out_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  string  test_name = "workload";
  string  scenario = "";
  int     seed = 1;
  real    period_ns = 0.909;
  real    clk_period_ns = 0.909;
  real    ring_period_ns = 10.0;
  longint cycle = 0;
  longint watchdog_cycle = 200000;
  int     errors = 0;

  // scenario vectors
  logic [255:0] wf_in_mem      [MAX_WORDS];
  logic [511:0] aux_in_mem     [MAX_WORDS];
  logic [511:0] img_in_mem     [MAX_WORDS];
  logic [127:0] restore_in_mem [MAX_WORDS];
  logic [255:0] wf_out_mem     [MAX_WORDS];
  logic [255:0] img_out_mem    [MAX_WORDS];
  logic [127:0] save_out_mem   [MAX_WORDS];
  logic [47:0]  pass_words     [MAX_PASSES];
  logic [31:0]  counts         [8];

  int pass_count = 0;
  int pass_type      [MAX_PASSES];
  int pass_planes    [MAX_PASSES];
  int pass_wf_scale  [MAX_PASSES];
  int pass_img_scale [MAX_PASSES];
  int pass_base      [STREAMS][MAX_PASSES];

  // jobs are scenario passes in the order that this run starts them
  int      job_count = 0;
  int      job_pass       [MAX_JOBS];
  bit      job_started    [MAX_JOBS];
  realtime job_start_time [MAX_JOBS];
  bit      job_save_done  [MAX_JOBS];
  realtime job_save_time  [MAX_JOBS];
  realtime job_out_time   [MAX_JOBS];
  int      job_first      [STREAMS][MAX_JOBS];
  int      job_end        [STREAMS][MAX_JOBS];
  int      jobs_started = 0;
  int      jobs_completed = 0;

  // DONE_COUNT expected = done_offset + jobs_completed
  int      done_offset = 0;
  int      done_mark = 0;

  int      stream_total [STREAMS];
  int      position     [STREAMS];
  int      source_limit [SOURCES];
  logic         source_valid [SOURCES];
  logic [511:0] source_data  [SOURCES];
  logic         sink_ready   [STREAMS];
  logic         held         [STREAMS];
  logic [511:0] held_data    [STREAMS];
  longint  last_progress = 0;
  longint  first_out_cycle = -1;
  longint  last_out_cycle = -1;
  longint  bubble_cycles = 0;
  longint  longest_gap = 0;
  int      longest_gap_word = 0;

  pattern_t pattern    [GATES];
  int       percent    [GATES];
  bit       gate       [GATES];
  int       run_left   [GATES];
  pattern_t mixed_now  [GATES];
  int       mixed_left [GATES];

  int  core_reset_cycles = 0;
  bit  core_reset_done = 1'b0;
  int  ring_reset_cycles = 0;
  bit  ring_reset_done = 1'b0;
  bit  last_rst_n = 1'b0;
  bit  last_ring_rst_n = 1'b0;

  // ring traffic
  logic [31:0] ring_tx     [$];
  int          ring_tx_tag [$];
  logic [31:0] ring_rx     [$];
  int          ring_expected_words = 0;
  int          ring_words_sent = 0;
  bit          ring_held = 1'b0;
  logic [31:0] ring_held_data = '0;

  // STATUS expectations
  bit  error_known = 1'b1;
  bit  error_expected = 1'b0;
  bit  ring_reset_seen = 1'b0;

  assign wf_in_valid      = source_valid[WF_IN];
  assign wf_in_data       = source_data[WF_IN][255:0];
  assign aux_in_valid     = source_valid[AUX_IN];
  assign aux_in_data      = source_data[AUX_IN];
  assign img_in_valid     = source_valid[IMG_IN];
  assign img_in_data      = source_data[IMG_IN];
  assign restore_in_valid = source_valid[RESTORE_IN];
  assign restore_in_data  = source_data[RESTORE_IN][127:0];
  assign wf_out_ready     = sink_ready[WF_OUT];
  assign img_out_ready    = sink_ready[IMG_OUT];
  assign save_out_ready   = sink_ready[SAVE_OUT];

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // The core period is split into whole picoseconds so that the
  // average period is exact (0.454 + 0.455 ns at 0.909 ns).
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ns = period_ns;
    forever begin
      high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
      low_ns = clk_period_ns - high_ns;
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ring clock, offset so that its edges drift against clk
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  function automatic string stream_name(int s);
    case (s)
      WF_IN:      return "wf_in";
      AUX_IN:     return "aux_in";
      IMG_IN:     return "img_in";
      RESTORE_IN: return "restore_in";
      WF_OUT:     return "wf_out";
      IMG_OUT:    return "img_out";
      SAVE_OUT:   return "save_out";
      default:    return "?";
    endcase
  endfunction

  function automatic void summary();
    $display("words: wf_in %0d/%0d aux_in %0d/%0d img_in %0d/%0d restore_in %0d/%0d",
             position[WF_IN], stream_total[WF_IN], position[AUX_IN], stream_total[AUX_IN],
             position[IMG_IN], stream_total[IMG_IN], position[RESTORE_IN], stream_total[RESTORE_IN]);
    $display("words: wf_out %0d/%0d img_out %0d/%0d save_out %0d/%0d, passes %0d started %0d finished",
             position[WF_OUT], stream_total[WF_OUT], position[IMG_OUT], stream_total[IMG_OUT],
             position[SAVE_OUT], stream_total[SAVE_OUT], jobs_started, jobs_completed);
  endfunction

  function automatic void fatal(string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    summary();
    $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors + 1);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors >= ERROR_LIMIT) begin
      summary();
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // Scenario vectors
  // ------------------------------------------------------------------

  function automatic int segment_length(int s, int kind, int planes);
    case (s)
      WF_IN, AUX_IN, WF_OUT: return planes * PLANE_WORDS;
      IMG_IN, IMG_OUT:       return (kind == RECEIVER) ? planes * PLANE_WORDS : 0;
      RESTORE_IN:            return (kind == REBUILD) ? planes * PLANE_BEATS : 0;
      SAVE_OUT:              return (kind == FORWARD) ? planes * PLANE_BEATS : 0;
      default:               return 0;
    endcase
  endfunction

  function automatic logic [511:0] memory_word(int s, int index);
    case (s)
      WF_IN:      return 512'(wf_in_mem[index]);
      AUX_IN:     return aux_in_mem[index];
      IMG_IN:     return img_in_mem[index];
      RESTORE_IN: return 512'(restore_in_mem[index]);
      WF_OUT:     return 512'(wf_out_mem[index]);
      IMG_OUT:    return 512'(img_out_mem[index]);
      SAVE_OUT:   return 512'(save_out_mem[index]);
      default:    return '0;
    endcase
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // A sentinel in the last word shows a file shorter than its count.
  task automatic read_stream(string folder, int s, int total);
    string        path;
    logic [511:0] sentinel;
    path = {folder, stream_name(s), ".hex"};
    if (total == 0)
      return;
    if (!file_exists(path))
      fatal($sformatf("vector file %s is missing", path));
    sentinel = {16{32'h5A5A_0F0F}};
    case (s)
      WF_IN:      wf_in_mem[total - 1] = sentinel[255:0];
      AUX_IN:     aux_in_mem[total - 1] = sentinel;
      IMG_IN:     img_in_mem[total - 1] = sentinel;
      RESTORE_IN: restore_in_mem[total - 1] = sentinel[127:0];
      WF_OUT:     wf_out_mem[total - 1] = sentinel[255:0];
      IMG_OUT:    img_out_mem[total - 1] = sentinel[255:0];
      SAVE_OUT:   save_out_mem[total - 1] = sentinel[127:0];
      default:    ;
    endcase
    sentinel = memory_word(s, total - 1);
    case (s)
      WF_IN:      $readmemh(path, wf_in_mem, 0, total - 1);
      AUX_IN:     $readmemh(path, aux_in_mem, 0, total - 1);
      IMG_IN:     $readmemh(path, img_in_mem, 0, total - 1);
      RESTORE_IN: $readmemh(path, restore_in_mem, 0, total - 1);
      WF_OUT:     $readmemh(path, wf_out_mem, 0, total - 1);
      IMG_OUT:    $readmemh(path, img_out_mem, 0, total - 1);
      SAVE_OUT:   $readmemh(path, save_out_mem, 0, total - 1);
      default:    ;
    endcase
    if (memory_word(s, total - 1) == sentinel)
      fatal($sformatf("%s holds fewer than %0d words", path, total));
  endtask

  task automatic load_scenario(string name);
    string folder;
    int    total [STREAMS];
    scenario = name;
    folder = {"tests/cases/top/", name, "/"};
    if (!file_exists({folder, "counts.hex"}))
      fatal($sformatf("scenario %s has no counts.hex", name));
    for (int i = 0; i < 8; i++)
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    pass_count = int'(counts[0]);
    if (pass_count < 1 || pass_count > MAX_PASSES)
      fatal($sformatf("scenario %s: %0d passes, the bench holds 1 to %0d", name, pass_count, MAX_PASSES));
    $readmemh({folder, "passes.hex"}, pass_words, 0, pass_count - 1);

    for (int s = 0; s < STREAMS; s++)
      total[s] = 0;
    for (int p = 0; p < pass_count; p++) begin
      pass_type[p]      = int'(pass_words[p][47:40]);
      pass_planes[p]    = int'(pass_words[p][39:24]);
      pass_wf_scale[p]  = int'(pass_words[p][23:16]);
      pass_img_scale[p] = int'(pass_words[p][15:8]);
      if (pass_type[p] > RECEIVER || pass_planes[p] < 1)
        fatal($sformatf("scenario %s pass %0d: type %0d N %0d", name, p, pass_type[p], pass_planes[p]));
      for (int s = 0; s < STREAMS; s++) begin
        pass_base[s][p] = total[s];
        total[s] += segment_length(s, pass_type[p], pass_planes[p]);
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      if (total[s] != int'(counts[s + 1]))
        fatal($sformatf("scenario %s: %s has %0d words, its passes need %0d",
                        name, stream_name(s), counts[s + 1], total[s]));
      if (total[s] > MAX_WORDS)
        fatal($sformatf("scenario %s: %s has %0d words, the bench holds %0d",
                        name, stream_name(s), total[s], MAX_WORDS));
      read_stream(folder, s, total[s]);
    end
    $display("scenario %s: %0d passes, %0d result words", name, pass_count, total[WF_OUT]);
  endtask

  function automatic void clear_word(int s, int index);
    case (s)
      WF_IN:      wf_in_mem[index] = '0;
      AUX_IN:     aux_in_mem[index] = '0;
      IMG_IN:     img_in_mem[index] = '0;
      RESTORE_IN: restore_in_mem[index] = '0;
      WF_OUT:     wf_out_mem[index] = '0;
      IMG_OUT:    img_out_mem[index] = '0;
      SAVE_OUT:   save_out_mem[index] = '0;
      default:    ;
    endcase
  endfunction

  // Zero fields, previous values and strips give zero results, so a
  // pass of this kind needs no vector files.
  function automatic int add_zero_pass(int kind, int planes);
    int p;
    p = pass_count;
    if (p >= MAX_PASSES)
      fatal($sformatf("scenario %s leaves no room for another pass", scenario));
    pass_count++;
    pass_type[p] = kind;
    pass_planes[p] = planes;
    pass_wf_scale[p] = 0;
    pass_img_scale[p] = 0;
    for (int s = 0; s < STREAMS; s++) begin
      int first;
      int length;
      first = pass_base[s][p - 1] + segment_length(s, pass_type[p - 1], pass_planes[p - 1]);
      length = segment_length(s, kind, planes);
      if (first + length > MAX_WORDS)
        fatal($sformatf("%s has no room for %0d more words", stream_name(s), length));
      pass_base[s][p] = first;
      for (int i = first; i < first + length; i++)
        clear_word(s, i);
    end
    return p;
  endfunction

  // ------------------------------------------------------------------
  // Run plan
  // ------------------------------------------------------------------

  function automatic void clear_plan();
    done_offset += jobs_completed;
    job_count = 0;
    jobs_started = 0;
    jobs_completed = 0;
    for (int s = 0; s < STREAMS; s++) begin
      stream_total[s] = 0;
      position[s] = 0;
    end
    for (int s = 0; s < SOURCES; s++)
      source_limit[s] = NO_LIMIT;
  endfunction

  function automatic int add_job(int p);
    int j;
    j = job_count;
    if (j >= MAX_JOBS)
      fatal("too many passes in the run plan");
    job_count++;
    job_pass[j] = p;
    job_started[j] = 1'b0;
    job_save_done[j] = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      job_first[s][j] = stream_total[s];
      stream_total[s] += segment_length(s, pass_type[p], pass_planes[p]);
      job_end[s][j] = stream_total[s];
    end
    return j;
  endfunction

  function automatic void plan_scenario(int repeats);
    for (int r = 0; r < repeats; r++)
      for (int p = 0; p < pass_count; p++)
        void'(add_job(p));
  endfunction

  function automatic int job_of(int s, int pos);
    for (int j = 0; j < job_count; j++)
      if (pos >= job_first[s][j] && pos < job_end[s][j])
        return j;
    return -1;
  endfunction

  function automatic logic [511:0] stream_word(int s, int pos);
    int j;
    j = job_of(s, pos);
    if (j < 0)
      return JUNK;
    return memory_word(s, pass_base[s][job_pass[j]] + pos - job_first[s][j]);
  endfunction

  function automatic int job_type(int j);
    return pass_type[job_pass[j]];
  endfunction

  function automatic string locate(int s, int pos);
    int j;
    int k;
    j = job_of(s, pos);
    if (j < 0)
      return "beyond the run plan";
    k = pos - job_first[s][j];
    if (s == SAVE_OUT || s == RESTORE_IN)
      return $sformatf("pass %0d plane %0d beat %0d", j, k / PLANE_BEATS, k % PLANE_BEATS);
    return $sformatf("pass %0d plane %0d row %0d x %0d", j, k / PLANE_WORDS, (k % PLANE_WORDS) / 64, k % 64);
  endfunction

  function automatic void update_completion();
    while (jobs_completed < job_count && job_started[jobs_completed]) begin
      for (int s = WF_OUT; s <= SAVE_OUT; s++)
        if (position[s] < job_end[s][jobs_completed])
          return;
      jobs_completed++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Stall patterns
  // ------------------------------------------------------------------

  function automatic void set_pattern(int s, pattern_t p, int chance = 50);
    pattern[s] = p;
    percent[s] = chance;
    run_left[s] = 0;
    mixed_left[s] = 0;
  endfunction

  function automatic void set_stream_patterns(pattern_t p, int chance = 50);
    for (int s = 0; s < STREAMS; s++)
      set_pattern(s, p, chance);
  endfunction

  function automatic bit next_gate(int s);
    pattern_t now;
    now = pattern[s];
    if (now == MIXED) begin
      if (mixed_left[s] == 0) begin
        case ($urandom_range(5))
          0:       mixed_now[s] = ON;
          1:       mixed_now[s] = ALTERNATE;
          2:       mixed_now[s] = SINGLE;
          3:       mixed_now[s] = BURST;
          default: mixed_now[s] = RANDOM;
        endcase
        percent[s] = $urandom_range(90, 30);
        mixed_left[s] = $urandom_range(600, 60);
      end
      mixed_left[s]--;
      now = mixed_now[s];
    end
    case (now)
      ON:        return 1'b1;
      OFF:       return 1'b0;
      RANDOM:    return $urandom_range(99) < percent[s];
      ALTERNATE: return !gate[s];
      SINGLE:    return !gate[s] || ($urandom_range(4) != 0);
      BURST: begin
        if (run_left[s] > 0) begin
          run_left[s]--;
          return gate[s];
        end
        run_left[s] = $urandom_range(24);
        return !gate[s];
      end
      default:   return 1'b1;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Core domain: sources, sinks and port checks
  // ------------------------------------------------------------------

  function automatic logic source_ready(int s);
    case (s)
      WF_IN:      return wf_in_ready;
      AUX_IN:     return aux_in_ready;
      IMG_IN:     return img_in_ready;
      RESTORE_IN: return restore_in_ready;
      default:    return 1'b0;
    endcase
  endfunction

  function automatic logic sink_valid(int s);
    case (s)
      WF_OUT:   return wf_out_valid;
      IMG_OUT:  return img_out_valid;
      SAVE_OUT: return save_out_valid;
      default:  return 1'b0;
    endcase
  endfunction

  function automatic logic [511:0] sink_data(int s);
    case (s)
      WF_OUT:   return 512'(wf_out_data);
      IMG_OUT:  return 512'(img_out_data);
      SAVE_OUT: return 512'(save_out_data);
      default:  return '0;
    endcase
  endfunction

  function automatic bit started_before_now(int j);
    return job_started[j] && job_start_time[j] < $realtime;
  endfunction

  // wf_in and restore_in offer one word past the plan, which must stay
  function automatic bit source_has_word(int s);
    if (position[s] >= source_limit[s])
      return 1'b0;
    if (position[s] < stream_total[s])
      return 1'b1;
    return position[s] == stream_total[s] && (s == WF_IN || s == RESTORE_IN);
  endfunction

  // wf_in and restore_in may take a word only for a started pass, and
  // restore_in only once no forward pass ahead of it is outstanding
  function automatic string refusal(int s);
    int j;
    j = job_of(s, position[s]);
    if (j < 0)
      return "beyond the passes started";
    if (!started_before_now(j))
      return $sformatf("(%s) before its pass was started", locate(s, position[s]));
    if (s == RESTORE_IN)
      for (int i = 0; i < j; i++)
        if (job_type(i) == FORWARD && !(job_save_done[i] && job_save_time[i] < $realtime))
          return $sformatf("while forward pass %0d was outstanding", i);
    return "";
  endfunction

  function automatic void source_transfer(int s);
    string reason;
    reason = "";
    if (s == WF_IN || s == RESTORE_IN)
      reason = refusal(s);
    else if (position[s] >= stream_total[s])
      reason = "beyond the run plan";
    if (reason != "")
      fail($sformatf("%s accepted word %0d %s", stream_name(s), position[s], reason));
    position[s]++;
    last_progress = cycle;
  endfunction

  function automatic void report_mismatch(int s, int pos, logic [511:0] expected, logic [511:0] got);
    int lanes;
    lanes = (s == SAVE_OUT) ? 4 : 8;
    fail($sformatf("%s word %0d (%s) mismatch", stream_name(s), pos, locate(s, pos)));
    for (int lane = 0; lane < lanes; lane++) begin
      if (expected[lane * 32 +: 32] != got[lane * 32 +: 32]) begin
        string note;
        note = "";
        for (int d = -4; d <= 4; d++) begin
          if (d != 0 && pos + d >= 0 && pos + d < stream_total[s] && note == "")
            if (stream_word(s, pos + d) [lane * 32 +: 32] == got[lane * 32 +: 32])
              note = $sformatf(", the lane of word %0d", pos + d);
        end
        $display("  lane %0d expected %08h got %08h%s", lane, expected[lane * 32 +: 32], got[lane * 32 +: 32], note);
      end
    end
  endfunction

  function automatic void sink_transfer(int s, logic [511:0] got);
    int j;
    int pos;
    logic [511:0] expected;
    pos = position[s];
    j = job_of(s, pos);
    if (j < 0) begin
      fail($sformatf("%s sent extra word %0d: %h", stream_name(s), pos, got[255:0]));
    end else begin
      if (!started_before_now(j))
        fail($sformatf("%s sent word %0d (%s) before its pass was started", stream_name(s), pos, locate(s, pos)));
      expected = stream_word(s, pos);
      if (got != expected)
        report_mismatch(s, pos, expected, got);
    end
    position[s]++;
    last_progress = cycle;
    if (s == WF_OUT) begin
      if (first_out_cycle < 0)
        first_out_cycle = cycle;
      else if (cycle - last_out_cycle > 1)
        bubble_cycles += cycle - last_out_cycle - 1;
      if (first_out_cycle >= 0 && cycle - last_out_cycle > longest_gap && last_out_cycle >= 0) begin
        longest_gap = cycle - last_out_cycle;
        longest_gap_word = pos;
      end
      last_out_cycle = cycle;
    end
    if (j >= 0 && position[s] == job_end[s][j]) begin
      if (s == SAVE_OUT) begin
        job_save_done[j] = 1'b1;
        job_save_time[j] = $realtime;
      end
      if (s == WF_OUT)
        job_out_time[j] = $realtime;
      update_completion();
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n)
      core_reset_cycles = 0;
    else
      core_reset_cycles++;

    // ports idle in reset
    if (core_reset_cycles > RESET_SETTLE) begin
      core_reset_done = 1'b1;
      if (wf_in_ready || aux_in_ready || img_in_ready || restore_in_ready)
        fail($sformatf("a ready is high in core reset (wf_in %b aux_in %b img_in %b restore_in %b)",
                       wf_in_ready, aux_in_ready, img_in_ready, restore_in_ready));
      if (wf_out_valid || img_out_valid || save_out_valid)
        fail($sformatf("an output valid is high in core reset (wf_out %b img_out %b save_out %b)",
                       wf_out_valid, img_out_valid, save_out_valid));
    end

    // a ready with no word owed
    if (core_reset_done && rst_n && last_rst_n) begin
      if (wf_in_ready && refusal(WF_IN) != "")
        fail($sformatf("wf_in_ready is high for word %0d %s", position[WF_IN], refusal(WF_IN)));
      if (restore_in_ready && refusal(RESTORE_IN) != "")
        fail($sformatf("restore_in_ready is high for beat %0d %s", position[RESTORE_IN], refusal(RESTORE_IN)));
    end

    // sources
    for (int s = 0; s < SOURCES; s++) begin
      bit moved;
      moved = source_valid[s] && source_ready(s);
      if (moved)
        source_transfer(s);
      gate[s] = next_gate(s);
      if (!rst_n) begin
        source_valid[s] <= 1'b0;
      end else if (source_valid[s] && !moved) begin
        source_valid[s] <= 1'b1;
      end else if (gate[s] && source_has_word(s)) begin
        source_valid[s] <= 1'b1;
        source_data[s] <= stream_word(s, position[s]);
      end else begin
        source_valid[s] <= 1'b0;
      end
    end

    // sinks
    for (int s = WF_OUT; s <= SAVE_OUT; s++) begin
      logic         valid;
      logic [511:0] data;
      valid = sink_valid(s);
      data = sink_data(s);
      if (valid && sink_ready[s] && core_reset_done)
        sink_transfer(s, data);
      if (held[s] && rst_n && last_rst_n) begin
        if (!valid)
          fail($sformatf("%s dropped valid before word %0d was taken", stream_name(s), position[s]));
        else if (data != held_data[s])
          fail($sformatf("%s changed word %0d before it was taken", stream_name(s), position[s]));
      end
      held[s] = valid && !sink_ready[s];
      held_data[s] = data;
      gate[s] = next_gate(s);
      sink_ready[s] <= gate[s];
    end
    last_rst_n = rst_n;

    // watchdogs
    if (jobs_started > jobs_completed && cycle - last_progress > longint'(STALL_LIMIT))
      fatal($sformatf("no stream moved for %0d cycles with %0d passes outstanding",
                      STALL_LIMIT, jobs_started - jobs_completed));
    if (cycle > watchdog_cycle)
      fatal($sformatf("watchdog: run longer than %0d cycles", watchdog_cycle));
  end

  // ------------------------------------------------------------------
  // Ring domain: packet driver and monitor
  // ------------------------------------------------------------------

  always @(posedge ring_clk) begin
    bit moved;
    if (ring_rst_n)
      ring_reset_cycles = 0;
    else
      ring_reset_cycles++;

    // ports idle in reset
    if (ring_reset_cycles > RESET_SETTLE) begin
      ring_reset_done = 1'b1;
      if (ring_in_ready)
        fail("ring_in_ready is high in ring reset");
      if (ring_out_valid)
        fail("ring_out_valid is high in ring reset");
    end

    // transmit, the START data word marks its pass started
    moved = ring_in_valid && ring_in_ready;
    if (moved) begin
      if (ring_tx_tag[0] >= 0) begin
        job_started[ring_tx_tag[0]] = 1'b1;
        job_start_time[ring_tx_tag[0]] = $realtime;
        jobs_started++;
        last_progress = cycle;
      end
      void'(ring_tx.pop_front());
      void'(ring_tx_tag.pop_front());
      ring_words_sent++;
    end
    gate[RING_IN] = next_gate(RING_IN);
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
    end else if (ring_in_valid && !moved) begin
      ring_in_valid <= 1'b1;
    end else if (gate[RING_IN] && ring_tx.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_tx[0];
    end else begin
      ring_in_valid <= 1'b0;
    end

    // receive
    if (ring_out_valid && ring_out_ready && ring_rst_n && ring_reset_done) begin
      if (ring_expected_words == 0) begin
        fail($sformatf("unexpected word %h on ring_out", ring_out_data));
      end else begin
        ring_rx.push_back(ring_out_data);
        ring_expected_words--;
      end
    end
    if (ring_held && ring_rst_n && last_ring_rst_n) begin
      if (!ring_out_valid)
        fail("ring_out dropped valid before its word was taken");
      else if (ring_out_data != ring_held_data)
        fail("ring_out changed its word before it was taken");
    end
    ring_held = ring_out_valid && !ring_out_ready;
    ring_held_data = ring_out_data;
    gate[RING_OUT] = next_gate(RING_OUT);
    ring_out_ready <= gate[RING_OUT];
    last_ring_rst_n = ring_rst_n;
  end

  // ------------------------------------------------------------------
  // Ring agent
  // ------------------------------------------------------------------

  // Every ring transaction runs in this one process, so that the
  // simulator inlines its code once rather than at every call site.
  localparam logic [3:0] CMD_WRITE   = 4'd0;
  localparam logic [3:0] CMD_EXPECT  = 4'd1;
  localparam logic [3:0] CMD_POLL    = 4'd2;
  localparam logic [3:0] CMD_SEND    = 4'd3;
  localparam logic [3:0] CMD_TAKE    = 4'd4;
  localparam logic [3:0] CMD_FORWARD = 4'd5;
  localparam logic [3:0] CMD_PAUSE   = 4'd6;

  typedef struct packed {
    logic [3:0]  kind;
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] count;
  } command_t;

  command_t    commands [$];
  bit          agent_busy = 1'b0;
  logic [31:0] read_value = '0;

  function automatic logic [31:0] ring_header(bit write, bit response, logic [3:0] register, logic [7:0] hop);
    return {write, response, 2'b00, register, hop, 16'h0000};
  endfunction

  function automatic void ring_send(logic [31:0] header, logic [31:0] data, int tag, int replies);
    ring_expected_words += 2 * replies;
    ring_tx.push_back(header);
    ring_tx_tag.push_back(-1);
    ring_tx.push_back(data);
    ring_tx_tag.push_back(tag);
  endfunction

  // STATUS and DONE_COUNT move with the passes, so every read is held
  // against what the streams have shown so far.
  function automatic void check_status(logic [31:0] value, int started);
    if (value[31:4] != '0)
      fail($sformatf("STATUS %h has bits above [3] set", value));
    if (error_known && value[3] != error_expected)
      fail($sformatf("STATUS %h: error flag %b, expected %b", value, value[3], error_expected));
    if (!value[0] && started > jobs_completed)
      fail($sformatf("STATUS %h: busy 0 while pass %0d is outstanding", value, jobs_completed));
    if (!value[1] && !ring_reset_seen && started - jobs_completed > 1)
      fail($sformatf("STATUS %h: queue full 0 with passes %0d and %0d outstanding",
                     value, jobs_completed, jobs_completed + 1));
    if (value[1] && !value[0])
      fail($sformatf("STATUS %h: queue full without busy", value));
    if (value[2] && done_offset + jobs_completed == done_mark)
      fail($sformatf("STATUS %h: done set with no pass finished since it was cleared", value));
  endfunction

  function automatic void check_done_count(logic [31:0] value);
    if (value[31:16] != '0)
      fail($sformatf("DONE_COUNT %h has bits above [15] set", value));
    if (int'(value) > done_offset + jobs_completed)
      fail($sformatf("DONE_COUNT %0d, but only %0d passes have left every output",
                     value, done_offset + jobs_completed));
  endfunction

  task automatic ring_flush();
    int waited;
    waited = 0;
    while (ring_tx.size() > 0 || ring_in_valid) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT)
        fatal($sformatf("ring_in took no word for %0d ring cycles", RING_TIMEOUT));
    end
  endtask

  task automatic ring_take(output logic [31:0] header, output logic [31:0] data);
    int waited;
    waited = 0;
    while (ring_rx.size() < 2) begin
      @(posedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT)
        fatal($sformatf("no packet on ring_out for %0d ring cycles", RING_TIMEOUT));
    end
    header = ring_rx.pop_front();
    data = ring_rx.pop_front();
  endtask

  task automatic ring_read(logic [31:0] request, output logic [31:0] value);
    logic [31:0] header;
    int          started;
    started = jobs_started;
    ring_send(request, $urandom(), -1, 1);
    ring_take(header, value);
    if (header != (request | ring_header(1'b0, 1'b1, 4'h0, 8'd0)))
      fail($sformatf("read of register %0d answered with header %h", request[27:24], header));
    if (request[27:24] == REG_STATUS)
      check_status(value, started);
    if (request[27:24] == REG_DONE_COUNT)
      check_done_count(value);
  endtask

  initial begin
    forever begin
      command_t    command;
      logic [31:0] header;
      logic [31:0] data;
      int          polls;
      while (commands.size() == 0)
        @(posedge ring_clk);
      agent_busy = 1'b1;
      command = commands.pop_front();
      case (command.kind)
        CMD_WRITE: begin
          ring_send(command.header, command.data, int'(command.count), 0);
          ring_flush();
        end
        CMD_EXPECT: begin
          ring_read(command.header, data);
          read_value = data;
          if ((data & command.mask) != command.data)
            fail($sformatf("register %0d reads %h, expected %h", command.header[27:24], data, command.data));
        end
        CMD_POLL: begin
          polls = 0;
          forever begin
            ring_read(command.header, data);
            if ((data & command.mask) == command.data)
              break;
            polls++;
            if (polls >= int'(command.count))
              fatal($sformatf("register %0d still reads %h after %0d reads, waiting for %h",
                              command.header[27:24], data, polls, command.data));
            repeat (3) @(posedge ring_clk);
          end
        end
        CMD_SEND:
          ring_send(command.header, command.data, -1, int'(command.count));
        CMD_TAKE: begin
          ring_take(header, data);
          if (header != command.header || data != command.data)
            fail($sformatf("ring_out gave %h %h, expected %h %h", header, data, command.header, command.data));
        end
        CMD_FORWARD: begin
          ring_send(command.header, command.data, -1, 1);
          ring_take(header, data);
          if (header != command.mask || data != command.data)
            fail($sformatf("packet %h %h passed on as %h %h, expected %h %h",
                           command.header, command.data, header, data, command.mask, command.data));
        end
        CMD_PAUSE:
          repeat (int'(command.count)) @(posedge ring_clk);
        default: ;
      endcase
      agent_busy = 1'b0;
    end
  end

  function automatic void post(logic [3:0] kind, logic [31:0] header, logic [31:0] data,
                               logic [31:0] mask, int count);
    commands.push_back({kind, header, data, mask, 32'(count)});
  endfunction

  task automatic ring_wait();
    while (commands.size() > 0 || agent_busy)
      @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // Ring transactions
  // ------------------------------------------------------------------

  function automatic void post_write(logic [3:0] register, logic [31:0] value, int tag = -1);
    post(CMD_WRITE, ring_header(1'b1, 1'b0, register, 8'd0), value, '1, tag);
  endfunction

  task automatic ring_write(logic [3:0] register, logic [31:0] value);
    post_write(register, value);
    ring_wait();
  endtask

  task automatic expect_register(logic [3:0] register, logic [31:0] expected);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, register, 8'd0), expected, '1, 0);
    ring_wait();
  endtask

  task automatic read_register(logic [3:0] register, output logic [31:0] value);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, register, 8'd0), 32'h0, 32'h0, 0);
    ring_wait();
    value = read_value;
  endtask

  // read until the masked value appears
  task automatic poll_register(logic [3:0] register, logic [31:0] expected, logic [31:0] mask, int limit);
    post(CMD_POLL, ring_header(1'b0, 1'b0, register, 8'd0), expected, mask, limit);
    ring_wait();
  endtask

  // packets for other nodes keep their words, less one hop
  function automatic void post_forward(bit write, bit response, logic [3:0] register, logic [7:0] hop);
    post(CMD_FORWARD, ring_header(write, response, register, hop), $urandom(),
         ring_header(write, response, register, response ? hop : hop - 8'd1), 0);
  endfunction

  task automatic clear_status(logic [31:0] bits);
    ring_write(REG_STATUS, bits);
    if ((bits & ERROR) != 0)
      error_expected = 1'b0;
    if ((bits & DONE) != 0)
      done_mark = done_offset + jobs_completed;
  endtask

  // ------------------------------------------------------------------
  // Pass control
  // ------------------------------------------------------------------

  // Starts are spaced by six ring cycles, more than the four that the
  // core needs to see the previous one.
  function automatic void post_start(int kind, int planes, int wf_scale, int img_scale, int tag);
    post_write(REG_PASS_TYPE, 32'(kind));
    post_write(REG_PLANES, 32'(planes));
    post_write(REG_WF_SCALE, 32'(wf_scale));
    post_write(REG_IMG_SCALE, 32'(img_scale));
    post_write(REG_START, $urandom(), tag);
    post(CMD_PAUSE, '0, '0, '0, 6);
  endfunction

  task automatic start_job(int j);
    int p;
    p = job_pass[j];
    post_start(pass_type[p], pass_planes[p], pass_wf_scale[p], pass_img_scale[p], j);
    ring_wait();
  endtask

  // The core clock is slowed to SLOW_PERIOD_NS while the settings are
  // rewritten right behind a START, so that the ring registers change
  // before the core copies the start register. At the rated clocks the
  // copy always comes first, and a start register that followed the
  // ring registers would go unseen.
  task automatic start_then_rewrite(int j);
    int p;
    p = job_pass[j];
    post_write(REG_PASS_TYPE, 32'(pass_type[p]));
    post_write(REG_PLANES, 32'(pass_planes[p]));
    post_write(REG_WF_SCALE, 32'(pass_wf_scale[p]));
    post_write(REG_IMG_SCALE, 32'(pass_img_scale[p]));
    ring_wait();
    clk_period_ns = SLOW_PERIOD_NS;
    @(posedge clk);

    post_write(REG_START, $urandom(), j);
    post_write(REG_IMG_SCALE, 32'(pass_img_scale[p] ^ 2));
    post_write(REG_WF_SCALE, 32'(pass_wf_scale[p] + 2));
    post_write(REG_PASS_TYPE, 32'((pass_type[p] + 1) % 3));
    post_write(REG_PLANES, 32'(pass_planes[p] + 1));
    ring_wait();
    repeat (3) @(posedge clk);
    clk_period_ns = period_ns;
  endtask

  task automatic refused_start(int kind, int planes, int wf_scale, int img_scale);
    post_start(kind, planes, wf_scale, img_scale, -1);
    ring_wait();
    error_expected = 1'b1;
  endtask

  task automatic wait_queue_room();
    poll_register(REG_STATUS, 32'h0, QUEUE_FULL, 5000);
  endtask

  task automatic wait_idle();
    poll_register(REG_STATUS, 32'h0, BUSY, 100);
  endtask

  task automatic wait_position(int s, int target);
    while (position[s] < target)
      @(posedge clk);
  endtask

  // DONE_COUNT must follow the streams within a few ring cycles
  task automatic wait_done(int jobs);
    while (jobs_completed < jobs)
      @(posedge clk);
    poll_register(REG_DONE_COUNT, 32'(done_offset + jobs), '1, 40);
  endtask

  task automatic run_jobs(int first, int last, int gap);
    for (int j = first; j <= last; j++) begin
      wait_queue_room();
      if (gap > 0)
        repeat ($urandom_range(gap)) @(posedge clk);
      start_job(j);
    end
  endtask

  function automatic void arm_watchdog();
    watchdog_cycle = cycle + 60000 + 12 * longint'(stream_total[WF_OUT]);
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // An IDENT read waits at ring_in and must be taken right after release.
  task automatic ring_release_check();
    int sent;
    sent = ring_words_sent;
    post(CMD_SEND, ring_header(1'b0, 1'b0, REG_IDENT, 8'd0), $urandom(), '0, 1);
    ring_wait();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RELEASE_LIMIT) @(posedge ring_clk);
    if (ring_words_sent == sent)
      fail($sformatf("ring_in took no word in the %0d ring cycles after ring reset", RELEASE_LIMIT));
    post(CMD_TAKE, ring_header(1'b0, 1'b1, REG_IDENT, 8'd0), IDENT_VALUE, '0, 0);
    ring_wait();
  endtask

  // The core is released first, so the ring domain never sees it in
  // reset after its own release.
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_release_check();
    wait_idle();
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_DONE_COUNT, 32'h0);
    expect_register(REG_PASS_TYPE, 32'h0);
    expect_register(REG_PLANES, 32'h1);
    expect_register(REG_WF_SCALE, 32'h0);
    expect_register(REG_IMG_SCALE, 32'h0);
  endtask

  task automatic ring_reset();
    ring_wait();
    while (ring_expected_words > 0)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (12) @(posedge ring_clk);
    done_offset = -jobs_completed;
    done_mark = 0;
    error_expected = 1'b0;
    ring_reset_seen = 1'b1;
    ring_release_check();
  endtask

  // ------------------------------------------------------------------
  // Ring register checks
  // ------------------------------------------------------------------

  task automatic register_checks();
    pattern_t saved_pattern;
    int       saved_percent;

    // identification and unused addresses
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_IDENT, 8'd0), IDENT_VALUE, '1, 0);
    for (int a = 8; a < 16; a++) begin
      post_write(4'(a), 32'hFFFF_FFFF);
      post(CMD_EXPECT, ring_header(1'b0, 1'b0, 4'(a), 8'd0), 32'h0, '1, 0);
    end
    post_write(REG_IDENT, 32'h0);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_IDENT, 8'd0), IDENT_VALUE, '1, 0);
    post_write(REG_DONE_COUNT, 32'h0000_FFFF);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_DONE_COUNT, 8'd0), 32'h0, '1, 0);
    ring_wait();

    // every field bit both ways
    for (int round = 0; round < 2; round++) begin
      logic [31:0] values [4];
      values[0] = round == 0 ? 32'h3 : 32'h2;
      values[1] = round == 0 ? 32'hA5C3 : 32'h5A3C;
      values[2] = round == 0 ? 32'h2A : 32'h15;
      values[3] = round == 0 ? 32'h15 : 32'h2A;
      for (int r = 0; r < 4; r++)
        post_write(REG_PASS_TYPE + 4'(r), values[r]);
      for (int r = 0; r < 4; r++)
        post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_PASS_TYPE + 4'(r), 8'd0), values[r], '1, 0);
    end
    post_write(REG_PASS_TYPE, 32'h1);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_PASS_TYPE, 8'd0), 32'h1, '1, 0);

    // busy and queue full are read-only
    post_write(REG_STATUS, 32'h3);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_STATUS, 8'd0), 32'h0, '1, 0);
    ring_wait();

    // packets for other nodes
    post_forward(1'b1, 1'b0, REG_PLANES, 8'd1);
    post_forward(1'b1, 1'b0, REG_START, 8'd2);
    post_forward(1'b0, 1'b0, REG_IDENT, 8'd1);
    post_forward(1'b0, 1'b0, REG_STATUS, 8'd255);
    post_forward(1'b0, 1'b1, REG_PLANES, 8'd0);
    post_forward(1'b0, 1'b1, REG_IDENT, 8'd7);
    post_forward(1'b1, 1'b1, REG_PASS_TYPE, 8'd3);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_PASS_TYPE, 8'd0), 32'h1, '1, 0);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_PLANES, 8'd0), 32'h5A3C, '1, 0);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_STATUS, 8'd0), 32'h0, '1, 0);

    // three packets in flight keep their order
    post(CMD_SEND, ring_header(1'b1, 1'b0, REG_WF_SCALE, 8'd4), 32'h0000_1234, '0, 1);
    post(CMD_SEND, ring_header(1'b0, 1'b0, REG_PLANES, 8'd0), 32'h0000_5678, '0, 1);
    post(CMD_SEND, ring_header(1'b0, 1'b1, REG_START, 8'd9), 32'h0000_9ABC, '0, 1);
    post(CMD_TAKE, ring_header(1'b1, 1'b0, REG_WF_SCALE, 8'd3), 32'h0000_1234, '0, 0);
    post(CMD_TAKE, ring_header(1'b0, 1'b1, REG_PLANES, 8'd0), 32'h0000_5A3C, '0, 0);
    post(CMD_TAKE, ring_header(1'b0, 1'b1, REG_START, 8'd9), 32'h0000_9ABC, '0, 0);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_WF_SCALE, 8'd0), 32'h15, '1, 0);
    ring_wait();

    // packets wait behind a stopped ring_out, the next one at ring_in
    saved_pattern = pattern[RING_OUT];
    saved_percent = percent[RING_OUT];
    set_pattern(RING_OUT, OFF);
    post(CMD_SEND, ring_header(1'b1, 1'b0, REG_PLANES, 8'd2), 32'h0000_1111, '0, 1);
    post(CMD_SEND, ring_header(1'b0, 1'b1, REG_IDENT, 8'd0), 32'h0000_2222, '0, 1);
    post(CMD_SEND, ring_header(1'b1, 1'b0, REG_STATUS, 8'd6), 32'h0000_3333, '0, 1);
    post(CMD_SEND, ring_header(1'b0, 1'b1, REG_DONE_COUNT, 8'd4), 32'h0000_4444, '0, 1);
    post(CMD_PAUSE, '0, '0, '0, 20);
    ring_wait();
    set_pattern(RING_OUT, saved_pattern, saved_percent);
    post(CMD_TAKE, ring_header(1'b1, 1'b0, REG_PLANES, 8'd1), 32'h0000_1111, '0, 0);
    post(CMD_TAKE, ring_header(1'b0, 1'b1, REG_IDENT, 8'd0), 32'h0000_2222, '0, 0);
    post(CMD_TAKE, ring_header(1'b1, 1'b0, REG_STATUS, 8'd5), 32'h0000_3333, '0, 0);
    post(CMD_TAKE, ring_header(1'b0, 1'b1, REG_DONE_COUNT, 8'd4), 32'h0000_4444, '0, 0);
    post(CMD_EXPECT, ring_header(1'b0, 1'b0, REG_PLANES, 8'd0), 32'h5A3C, '1, 0);
    ring_wait();
  endtask

  // ------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------

  task automatic finish_run(bit figure);
    logic [31:0] expected;

    wait_done(job_count);

    // late or extra words
    repeat (400) @(posedge clk);
    for (int s = 0; s < SOURCES; s++)
      if (position[s] != stream_total[s])
        fail($sformatf("%s delivered %0d of %0d words", stream_name(s), position[s], stream_total[s]));
    expect_register(REG_DONE_COUNT, 32'(done_offset + job_count));
    expected = (done_offset + jobs_completed > done_mark) ? DONE : 32'h0;
    if (error_expected)
      expected |= ERROR;
    expect_register(REG_STATUS, expected);
    repeat (20) @(posedge ring_clk);
    if (ring_rx.size() != 0 || ring_expected_words != 0)
      fail("ring_out still owes or holds words at the end");

    if (figure) begin
      real points;
      points = 8.0 * real'(position[WF_OUT]) / real'(last_out_cycle - first_out_cycle + 1);
      $display("result words %0d from cycle %0d to %0d, %0d empty cycles, longest gap %0d cycles before word %0d (%s)",
               position[WF_OUT], first_out_cycle, last_out_cycle, bubble_cycles, longest_gap,
               longest_gap_word, locate(WF_OUT, longest_gap_word));
      $display("FIGURE points_per_cycle %0.4f", points);
      if (bubble_cycles > 0)
        fail($sformatf("wf_out missed %0d cycles in the workload, which must stream one word per cycle",
                       bubble_cycles));
    end
    summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // all passes back to back, sources always valid and sinks always ready
  task automatic run_workload();
    plan_scenario(1);
    arm_watchdog();
    power_up();
    run_jobs(0, job_count - 1, 0);
    finish_run(1'b1);
  endtask

  // the rebuild gives back the forward pass's previous field exactly
  task automatic check_reversal();
    for (int j = 1; j < job_count; j++) begin
      if (job_type(j) == REBUILD && job_type(j - 1) == FORWARD) begin
        for (int k = 0; k < job_end[WF_OUT][j] - job_first[WF_OUT][j]; k++) begin
          logic [511:0] aux;
          logic [511:0] result;
          aux = stream_word(AUX_IN, job_first[AUX_IN][j - 1] + k);
          result = stream_word(WF_OUT, job_first[WF_OUT][j] + k);
          for (int lane = 0; lane < 8; lane++)
            if (result[lane * 32 +: 32] != aux[lane * 64 +: 32])
              fatal($sformatf("vectors: rebuild pass %0d word %0d lane %0d gives %08h, the forward field is %08h",
                              j, k, lane, result[lane * 32 +: 32], aux[lane * 64 +: 32]));
        end
        $display("rebuild pass %0d reproduces the previous field of forward pass %0d", j, j - 1);
      end
    end
  endtask

  task automatic run_fwd_rebuild();
    plan_scenario(1);
    check_reversal();
    arm_watchdog();
    power_up();
    run_jobs(0, job_count - 1, 0);
    finish_run(1'b0);
  endtask

  // every source and sink stalls, pattern changing as the run goes
  task automatic run_random();
    int repeats = 1;
    void'($value$plusargs("repeats=%d", repeats));
    plan_scenario(repeats);
    arm_watchdog();
    set_stream_patterns(MIXED);
    set_pattern(RING_IN, RANDOM, 60);
    set_pattern(RING_OUT, RANDOM, 60);
    power_up();
    run_jobs(0, job_count - 1, 800);
    finish_run(1'b0);
  endtask

  task automatic starve(int s, int at, int length);
    source_limit[s] = at;
    wait_position(s, at);
    repeat (length) @(posedge clk);
    source_limit[s] = NO_LIMIT;
  endtask

  task automatic hold_sink(int s, int at, int length);
    wait_position(s, at);
    set_pattern(s, OFF);
    repeat (length) @(posedge clk);
    set_pattern(s, ON);
  endtask

  // wf_in dries up inside and between passes, sinks stop at plane ends
  task automatic run_starve();
    plan_scenario(1);
    arm_watchdog();
    power_up();
    fork
      run_jobs(0, job_count - 1, 0);
      begin
        starve(WF_IN, 5 * PLANE_WORDS + 10, 800);
        starve(WF_IN, 9 * PLANE_WORDS + 11 * 64 + 8, 780);
        starve(WF_IN, job_first[WF_IN][job_count - 1] + 10, 900);
        starve(WF_IN, job_first[WF_IN][job_count - 1] + 3 * PLANE_WORDS + 11 * 64 + 60, 760);
      end
      begin
        hold_sink(WF_OUT, job_end[WF_OUT][0] - 2, 150);
        hold_sink(WF_OUT, job_end[WF_OUT][0] + 2 * PLANE_WORDS - 3, 300);
        hold_sink(WF_OUT, job_first[WF_OUT][job_count - 1] + 2 * PLANE_WORDS - 1, 400);
      end
      begin
        hold_sink(IMG_OUT, 3 * PLANE_WORDS - 1, 200);
        hold_sink(IMG_OUT, job_first[IMG_OUT][job_count - 1] + PLANE_WORDS - 64, 100);
      end
      begin
        starve(AUX_IN, 4 * PLANE_WORDS - 1, 120);
        starve(AUX_IN, job_first[AUX_IN][1] + 3 * PLANE_WORDS + 63, 300);
      end
      starve(IMG_IN, job_first[IMG_IN][job_count - 1] + 5, 200);
      starve(RESTORE_IN, job_first[RESTORE_IN][1] + PLANE_BEATS, 700);
    join
    finish_run(1'b0);
  endtask

  // core reset in mid-pass, then the same passes again
  task automatic run_core_reset();
    plan_scenario(1);
    arm_watchdog();
    power_up();
    run_jobs(0, 1, 0);
    expect_register(REG_STATUS, BUSY | QUEUE_FULL);
    wait_position(WF_OUT, PLANE_WORDS + 300);

    @(negedge clk);
    rst_n = 1'b0;
    error_known = 1'b0;
    repeat (RESET_SETTLE + 2) @(negedge clk);
    clear_plan();
    plan_scenario(1);
    arm_watchdog();

    // the ring sees the reset, and refuses a start meanwhile
    repeat (6) @(posedge ring_clk);
    error_known = 1'b1;
    error_expected = 1'b1;
    expect_register(REG_STATUS, ERROR);
    refused_start(FORWARD, 1, 0, 0);
    expect_register(REG_STATUS, ERROR);
    expect_register(REG_DONE_COUNT, 32'h0);
    repeat (4) @(posedge ring_clk);

    // a word offered in the first cycle after release is taken
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RELEASE_LIMIT) @(posedge clk);
    if (position[AUX_IN] == 0)
      fail($sformatf("aux_in took no word in the %0d cycles after core reset", RELEASE_LIMIT));

    repeat (10) @(posedge ring_clk);
    expect_register(REG_STATUS, ERROR);
    clear_status(ERROR);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_DONE_COUNT, 32'h0);
    run_jobs(0, job_count - 1, 0);
    finish_run(1'b0);
  endtask

  // ring reset in mid-pass, passes finish and report, then one more
  task automatic run_ring_reset();
    plan_scenario(1);
    void'(add_job(0));
    arm_watchdog();
    power_up();
    run_jobs(0, 1, 0);
    wait_position(WF_OUT, PLANE_WORDS + 200);
    ring_reset();

    expect_register(REG_PASS_TYPE, 32'h0);
    expect_register(REG_PLANES, 32'h1);
    expect_register(REG_WF_SCALE, 32'h0);
    expect_register(REG_IMG_SCALE, 32'h0);
    expect_register(REG_DONE_COUNT, 32'h0);
    expect_register(REG_STATUS, BUSY);

    // no start until the core has been seen idle
    refused_start(FORWARD, 6, 18, 20);
    expect_register(REG_STATUS, BUSY | ERROR);
    clear_status(ERROR);
    expect_register(REG_STATUS, BUSY);

    wait_done(2);
    wait_idle();
    expect_register(REG_STATUS, DONE);
    expect_register(REG_DONE_COUNT, 32'h2);
    run_jobs(2, 2, 0);
    finish_run(1'b0);
  endtask

  // One ring reset near the end of each pass, its fall stepped across
  // the last wf_out word. The pass that ended after the fall must show
  // its event. One that ended before it may show 0, as its event can be
  // counted and then reset with the status, or 1, as it can land in the
  // reset and be counted at release.
  task automatic run_ring_reset_sweep();
    int      p;
    int      depth;
    int      required;
    int      missed;
    string   missed_offsets;
    realtime reference;

    ring_period_ns = SWEEP_RING_PERIOD_NS;
    p = add_zero_pass(REBUILD, 1);
    for (int j = 0; j <= (SWEEP_LAST - SWEEP_FIRST) / SWEEP_STEP + 1; j++)
      void'(add_job(p));
    arm_watchdog();
    power_up();

    // distance from the reference word to the last word
    start_job(0);
    wait_position(WF_OUT, job_end[WF_OUT][0] - SWEEP_LEAD);
    @(negedge clk);
    reference = $realtime;
    wait_done(1);
    depth = int'($ceil((job_out_time[0] - reference) / clk_period_ns));
    $display("last wf_out word %0d cycles after word %0d of the pass", depth,
             job_end[WF_OUT][0] - job_first[WF_OUT][0] - SWEEP_LEAD - 1);
    if (depth <= SWEEP_LAST)
      fatal($sformatf("the reference word is only %0d cycles before the last, the sweep needs %0d",
                      depth, SWEEP_LAST + 1));

    required = 0;
    missed = 0;
    missed_offsets = "";
    $display("offset  ns       DONE_COUNT  done");
    for (int j = 1; j < job_count; j++) begin
      int          sent;
      int          offset;
      int          previous;
      bit          after;
      string       note;
      realtime     fall;
      realtime     rise;
      logic [31:0] count;
      logic [31:0] status;

      wait_idle();
      start_job(j);
      wait_position(WF_OUT, job_end[WF_OUT][j] - SWEEP_LEAD);
      @(negedge clk);
      repeat (depth - SWEEP_FIRST - (j - 1) * SWEEP_STEP) @(negedge clk);

      // ring reset, with an IDENT read waiting at ring_in
      ring_rst_n = 1'b0;
      fall = $realtime;
      done_offset = -j;
      done_mark = 0;
      error_expected = 1'b0;
      ring_reset_seen = 1'b1;
      sent = ring_words_sent;
      post(CMD_SEND, ring_header(1'b0, 1'b0, REG_IDENT, 8'd0), $urandom(), '0, 1);
      repeat (SWEEP_HOLD) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      rise = $realtime;
      repeat (RELEASE_LIMIT) @(posedge ring_clk);
      if (ring_words_sent == sent)
        fail($sformatf("ring_in took no word in the %0d ring cycles after ring reset", RELEASE_LIMIT));
      post(CMD_TAKE, ring_header(1'b0, 1'b1, REG_IDENT, 8'd0), IDENT_VALUE, '0, 0);
      ring_wait();

      // reads over the window after release
      previous = 0;
      while ($realtime - rise < SWEEP_WINDOW * ring_period_ns) begin
        read_register(REG_DONE_COUNT, count);
        read_register(REG_STATUS, status);
        if (int'(count) < previous)
          fail($sformatf("DONE_COUNT fell from %0d to %0d after ring reset", previous, count));
        previous = int'(count);
      end

      // last reads
      if (jobs_completed <= j)
        fatal($sformatf("pass %0d has not sent its last wf_out word", j));
      after = job_out_time[j] > fall;
      offset = int'($ceil((job_out_time[j] - fall) / clk_period_ns));
      note = "";
      if (after) begin
        required++;
        if (count != 1 || !status[2]) begin
          missed++;
          missed_offsets = {missed_offsets, $sformatf(" %0d", offset)};
          note = "  event lost";
        end
      end else if (status[2] != (count != 0)) begin
        fail($sformatf("offset %0d: done flag %b with DONE_COUNT %0d", offset, status[2], count));
      end
      $display("%6d  %7.3f  %10d  %4d%s", offset, job_out_time[j] - fall, count, status[2], note);
    end

    if (missed > 0)
      fail($sformatf("%0d of %0d passes that ended after ring_rst_n fell lost their done event (offsets%s)",
                     missed, required, missed_offsets));
    finish_run(1'b0);
  endtask

  // short passes back to back, then three more whose wavefields are
  // each sent only after the done of the pass before
  task automatic run_small();
    int first;
    plan_scenario(1);
    first = job_count;
    void'(add_job(find_pass(REBUILD)));
    void'(add_job(find_pass(RECEIVER)));
    void'(add_job(pass_count - 1));
    arm_watchdog();
    power_up();
    run_jobs(0, first - 1, 0);
    wait_done(first);

    source_limit[WF_IN] = job_end[WF_IN][first];
    run_jobs(first, first, 0);
    for (int j = first + 1; j < job_count; j++) begin
      wait_queue_room();
      start_job(j);
      wait_done(j);
      source_limit[WF_IN] = job_end[WF_IN][j];
    end
    source_limit[WF_IN] = NO_LIMIT;
    finish_run(1'b0);
  endtask

  function automatic int find_pass(int kind);
    for (int p = 0; p < pass_count; p++)
      if (pass_type[p] == kind)
        return p;
    fatal($sformatf("scenario %s has no pass of type %0d", scenario, kind));
    return 0;
  endfunction

  // Holds save_out from 600 beats before the end of forward pass j
  // until the last result word of pass last has left, and then for
  // a while longer, reading STATUS and DONE_COUNT meanwhile.
  task automatic hold_save_tail(int j, int last, logic [31:0] status);
    wait_position(SAVE_OUT, job_end[SAVE_OUT][j] - 600);
    set_pattern(SAVE_OUT, OFF);
    wait_position(WF_OUT, job_end[WF_OUT][last]);
    for (int poll = 0; poll < 5; poll++) begin
      expect_register(REG_STATUS, status);
      expect_register(REG_DONE_COUNT, 32'(done_offset + j));
      repeat (40) @(posedge clk);
    end
    if (position[WF_OUT] != job_end[WF_OUT][last])
      fail($sformatf("wf_out sent word %0d while the save staging of pass %0d still held beats",
                     position[WF_OUT], j));
    set_pattern(SAVE_OUT, ON);
  endtask

  // save_out stops at the end of a forward pass, first with a short
  // receiver behind it, whose done then follows at once, then with a
  // rebuild, which must wait for the staging to empty
  task automatic run_save_stall();
    void'(add_job(find_pass(FORWARD)));
    void'(add_job(find_pass(RECEIVER)));
    void'(add_job(find_pass(FORWARD)));
    void'(add_job(find_pass(REBUILD)));
    arm_watchdog();
    power_up();
    run_jobs(0, 1, 0);
    hold_save_tail(0, 1, BUSY | QUEUE_FULL);
    wait_done(2);
    run_jobs(2, 3, 0);
    hold_save_tail(2, 2, BUSY | QUEUE_FULL | DONE);
    finish_run(1'b0);
  endtask

  // a third start is refused, bad starts are refused, writes leave passes alone
  task automatic run_queue();
    plan_scenario(1);
    arm_watchdog();
    set_pattern(RING_OUT, RANDOM, 40);
    power_up();
    register_checks();

    start_then_rewrite(0);
    start_job(1);
    expect_register(REG_STATUS, BUSY | QUEUE_FULL);
    refused_start(pass_type[2], pass_planes[2], pass_wf_scale[2], pass_img_scale[2]);
    expect_register(REG_STATUS, BUSY | QUEUE_FULL | ERROR);
    expect_register(REG_DONE_COUNT, 32'h0);
    clear_status(ERROR);
    expect_register(REG_STATUS, BUSY | QUEUE_FULL);

    // writes while passes run
    ring_write(REG_PLANES, 32'h3);
    ring_write(REG_PASS_TYPE, 32'h0);
    ring_write(REG_WF_SCALE, 32'h9);
    ring_write(REG_IMG_SCALE, 32'h2);
    expect_register(REG_PLANES, 32'h3);

    // starts refused with room in the queue
    wait_queue_room();
    refused_start(RECEIVER, 0, 16, 20);
    expect_register(REG_STATUS, BUSY | DONE | ERROR);
    clear_status(ERROR);
    refused_start(3, 1, 16, 20);
    expect_register(REG_STATUS, BUSY | DONE | ERROR);
    clear_status(ERROR);
    refused_start(RECEIVER, 1, 0, 1);
    expect_register(REG_STATUS, BUSY | DONE | ERROR);
    clear_status(ERROR);
    refused_start(RECEIVER, 1, 32, 0);
    expect_register(REG_STATUS, BUSY | DONE | ERROR);
    clear_status(ERROR | DONE);
    expect_register(REG_STATUS, BUSY);

    start_job(2);
    finish_run(1'b0);
  endtask

  // The short pass runs before and after the longer one. Its second
  // start waits for the first to finish, and its wavefield is then
  // taken in full while the longer pass is still running.
  task automatic run_converters();
    if (pass_count != 2 || pass_planes[1] >= pass_planes[0])
      fatal($sformatf("scenario %s must hold a pass and a shorter one after it", scenario));
    void'(add_job(1));
    void'(add_job(0));
    void'(add_job(1));
    arm_watchdog();
    power_up();
    run_jobs(0, job_count - 1, 0);
    finish_run(1'b0);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  function automatic string scenario_of(string test);
    case (test)
      "fwd_rebuild", "core_reset", "ring_reset":             return "fwd_rebuild";
      "small", "save_stall":                                 return "small";
      "converters", "ring_reset_sweep":                      return "converters";
      "random": begin
        if (seed % 3 == 1)
          return "fwd_rebuild";
        if (seed % 3 == 2)
          return "workload";
        return "small";
      end
      default:                                               return "workload";
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < SOURCES; s++) begin
      source_valid[s] = 1'b0;
      source_data[s] = '0;
      source_limit[s] = NO_LIMIT;
    end
    for (int s = 0; s < STREAMS; s++) begin
      sink_ready[s] = 1'b0;
      held[s] = 1'b0;
      held_data[s] = '0;
      stream_total[s] = 0;
      position[s] = 0;
    end
    for (int s = 0; s < GATES; s++) begin
      set_pattern(s, ON);
      gate[s] = 1'b1;
      mixed_now[s] = ON;
    end
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    scenario = scenario_of(test_name);
    void'($value$plusargs("scenario=%s", scenario));
    load_scenario(scenario);

    case (test_name)
      "workload":         run_workload();
      "fwd_rebuild":      run_fwd_rebuild();
      "random":           run_random();
      "starve":           run_starve();
      "core_reset":       run_core_reset();
      "ring_reset":       run_ring_reset();
      "ring_reset_sweep": run_ring_reset_sweep();
      "small":            run_small();
      "save_stall":       run_save_stall();
      "queue":            run_queue();
      "converters":       run_converters();
      default:            fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
