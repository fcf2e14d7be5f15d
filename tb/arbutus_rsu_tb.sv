// Arbutus-RSU top-level testbench

`timescale 1ns/1ps

module arbutus_rsu_tb;

  // table sizes
  localparam int CMD_DEPTH = 8192;
  localparam int RAY_DEPTH = 1024;
  localparam int ALT_DEPTH = 9 * 1024;
  localparam int BOUND_DEPTH = 1024;
  localparam int QUEUE_DEPTH = 8192;
  localparam int FILL_DEPTH = 8192;
  localparam int TAGS = 16384;

  // command opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_JOB = 8'h01;
  localparam logic [7:0] OP_FILL = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_GAP = 8'h05;
  localparam logic [7:0] OP_REGS = 8'h06;
  localparam logic [7:0] OP_CORE_RESET_ON = 8'h08;
  localparam logic [7:0] OP_CORE_RESET_OFF = 8'h09;
  localparam logic [7:0] OP_CFG_RESET_ON = 8'h0A;
  localparam logic [7:0] OP_CFG_RESET_OFF = 8'h0B;
  localparam logic [7:0] OP_READ = 8'h0C;
  localparam logic [7:0] OP_WRITE = 8'h0D;
  localparam logic [7:0] OP_MODE = 8'h0E;
  localparam logic [7:0] OP_PENDING = 8'h0F;
  localparam logic [7:0] OP_READ_CORE_RESET = 8'h10;
  localparam logic [7:0] OP_READ_CFG_RESET = 8'h11;
  localparam logic [7:0] OP_MARK = 8'h12;

  // ray states
  localparam int WAITING = 0;
  localparam int OPEN = 1;
  localparam int CLOSED = 2;
  localparam int LEAVING = 3;
  localparam int DONE = 4;
  localparam int DROPPED = 5;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_ERROR = 8'h10;
  localparam logic [7:0] REG_JOBS = 8'h14;
  localparam logic [7:0] REG_TESTS = 8'h18;
  localparam logic [7:0] REG_HITS = 8'h1C;
  localparam logic [7:0] REG_LISTS = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h52535501;

  // Bounds the specification leaves to the implementation, taken generously.
  localparam int READY_BOUND = 64;
  localparam int CONTROL_SETTLE = 12;
  localparam int ERROR_LATENCY = 64;
  localparam int CFG_TIMEOUT = 300;
  localparam int PROGRESS_LIMIT = 5000;
  localparam real RUN_LIMIT_NS = 50000.0;
  localparam real RESET_MIN_NS = 24.0;
  localparam int RESET_MIN_CORE = 16;
  localparam int RESET_MIN_CFG = 6;

  // Edge after a core reset release at which fill_ready and job_ready rise,
  // counted from the first edge that samples rst_core_n = 1
  localparam int OPEN_EDGE = 6;

  // ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic job_valid = 1'b0;
  logic [255:0] job_data = '0;
  logic job_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [10:0] fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic fill_ready;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  arbutus_rsu dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_ready(job_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  arbutus_rsu_port_rules rules (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_ready(job_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  real period_core = 0.98;
  longint cyc = 0;
  longint last_activity = 0;
  int pc = 0;

  // vector tables
  logic [319:0] cmd_mem [CMD_DEPTH];
  logic [63:0] ray_mem [RAY_DEPTH];
  logic [63:0] alt_mem [ALT_DEPTH];

  // Distance bounds from the geometric reference: [127] valid, [95:80] ray,
  // [75:64] primitive, [63:32] highest and [31:0] lowest distance pattern
  logic [127:0] bound_mem [BOUND_DEPTH];
  int bound_first [RAY_DEPTH];
  int bound_count [RAY_DEPTH];
  int bounds = 0;
  int bounds_checked = 0;
  int bounds_missed = 0;
  string first_bound_miss = "";

  // rays
  int ray_count = 0;
  int ray_state [RAY_DEPTH];
  longint ray_open_cycle [RAY_DEPTH];
  longint ray_race_cycle [RAY_DEPTH];
  longint ray_tests [RAY_DEPTH];
  longint ray_hits_bound [RAY_DEPTH];
  int tag_open [TAGS];
  int tag_closed [TAGS];
  longint fill_cycle [FILL_DEPTH];
  int count_open = 0;
  int count_closed = 0;
  int count_leaving = 0;
  int rays_checked = 0;
  int rays_dropped = 0;
  longint beats_checked = 0;

  // list being received
  int current_ray = -1;
  int current_beat = 0;
  int current_viable = 0;
  logic current_any = 1'b0;
  logic [63:0] current_last_word = '0;
  logic [63:0] current_words [8];

  // port queues
  int job_queue [QUEUE_DEPTH];
  longint job_not_before [QUEUE_DEPTH];
  int job_head = 0;
  int job_tail = 0;
  int job_current = -1;
  int fill_queue [QUEUE_DEPTH];
  longint fill_not_before [QUEUE_DEPTH];
  int fill_head = 0;
  int fill_tail = 0;
  int fill_current = -1;

  // counts since the last core reset
  longint count_jobs = 0;
  longint count_lists = 0;
  longint count_rays_opened = 0;
  longint count_closes = 0;
  longint tests_accepted = 0;
  longint tests_done = 0;
  longint hits_accepted = 0;
  longint hits_done = 0;
  longint hit_adjust = 0;
  logic hits_unknown = 1'b0;
  longint error_first [2];

  // reset and register-port state
  logic core_reset_handled = 1'b0;
  int core_epoch = 0;
  int error_epoch = 0;
  int control_epoch = 0;
  longint release_cycle = 0;
  longint control_changed = 0;
  logic [2:0] control = 3'b111;
  logic cfg_busy = 1'b0;
  real core_reset_since = 0.0;
  real cfg_reset_since = 0.0;
  int core_reset_core_edges = 0;
  int core_reset_cfg_edges = 0;
  int cfg_reset_core_edges = 0;
  int cfg_reset_cfg_edges = 0;
  longint result_wait_since = -1;
  logic open_watch = 1'b0;
  logic open_job = 1'b0;
  int open_edges = 0;
  int opens_checked = 0;

  // modes
  int result_mode = 0;
  logic job_gaps = 1'b0;
  logic fill_gaps = 1'b0;
  logic poll_on = 1'b0;
  logic poll_hold = 1'b0;
  int polls = 0;
  logic trace = 1'b0;

  // throughput window
  logic window_on = 1'b0;
  int multipliers = 0;
  longint window_start = 0;
  longint window_tests = 0;

  typedef struct {
    longint cycle;
    int core_epoch;
    int error_epoch;
    int control_epoch;
    logic [2:0] control;
    longint jobs;
    longint lists;
    longint rays_opened;
    longint closes;
    longint tests_accepted;
    longint tests_done;
    longint hits_accepted;
    longint hits_done;
    logic hits_unknown;
    int open;
    int closed;
    int leaving;
    longint error_first0;
    longint error_first1;
    longint result_wait_since;
    logic core_in_reset;
    longint release_cycle;
  } snapshot_t;

  // The simulator lets the calling block run on to its next wait after
  // $finish, so a failure is also flagged to keep BENCH PASS from following it.
  logic failed = 1'b0;

  task automatic fail(input string text);
    $display("BENCH FAIL [%s] cycle %0d, %0t ps: %s", test_name, cyc, $time, text);
    failed = 1'b1;
    $finish;
  endtask

  function automatic snapshot_t snapshot();
    snapshot_t s;
    s.cycle = cyc;
    s.core_epoch = core_epoch;
    s.error_epoch = error_epoch;
    s.control_epoch = control_epoch;
    s.control = control;
    s.jobs = count_jobs;
    s.lists = count_lists;
    s.rays_opened = count_rays_opened;
    s.closes = count_closes;
    s.tests_accepted = tests_accepted;
    s.tests_done = tests_done;
    s.hits_accepted = hits_accepted;
    s.hits_done = hits_done;
    s.hits_unknown = hits_unknown;
    s.open = count_open;
    s.closed = count_closed;
    s.leaving = count_leaving;
    s.error_first0 = error_first[0];
    s.error_first1 = error_first[1];
    s.result_wait_since = result_wait_since;
    s.core_in_reset = !rst_core_n;
    s.release_cycle = release_cycle;
    return s;
  endfunction

  // clocks: the cfg edges fall 13 ps off the 20 ps grid of clk_core edges
  initial begin
    if ($value$plusargs("period_ns=%f", period_core))
      $display("clk_core period %0.3f ns, clk_cfg period 4.000 ns", period_core);
    forever begin
      #(period_core / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.013;
    forever begin
      #2.0;
      clk_cfg = ~clk_cfg;
    end
  end

  // reset length counters
  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_reset_core_edges = core_reset_core_edges + 1;
    if (!rst_cfg_n)
      cfg_reset_core_edges = cfg_reset_core_edges + 1;
  end

  always @(posedge clk_cfg) begin
    if (!rst_core_n)
      core_reset_cfg_edges = core_reset_cfg_edges + 1;
    if (!rst_cfg_n)
      cfg_reset_cfg_edges = cfg_reset_cfg_edges + 1;
  end

  // field access
  function automatic int ray_tag(input int r);
    return int'(ray_mem[r][13:0]);
  endfunction

  function automatic int alt_words(input int line);
    return int'(alt_mem[line][3:0]);
  endfunction

  function automatic int alt_hits(input int line);
    return int'(alt_mem[line][15:8]);
  endfunction

  function automatic int alt_line(input int r, input int a);
    return 9 * (int'(ray_mem[r][47:32]) + a);
  endfunction

  function automatic int alt_count(input int r);
    return int'(ray_mem[r][16:14]) + 1;
  endfunction

  // a list that any records could give: entries sorted, flags consistent
  function automatic logic list_shape_ok(input logic [63:0] word, input int beat, input logic [63:0] previous, input int tag);
    if (int'(word[57:44]) != tag)
      return 1'b0;
    if (int'(word[60:58]) != beat)
      return 1'b0;
    if (beat == 0 && !word[62])
      return word[31:0] == 0 && word[43:32] == 0 && !word[61] && word[63];
    if (!word[62])
      return 1'b0;
    if (beat > 0) begin
      if (!previous[62] || previous[61] != word[61])
        return 1'b0;
      if ({word[31:0], word[43:32]} < {previous[31:0], previous[43:32]})
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // one result beat
  task automatic result_beat(input logic [63:0] word);
    int tag;
    int r;
    int race;
    int viable_before;
    int line;
    int expected_line;
    logic [63:0] expected;
    tag = int'(word[57:44]);
    if (current_ray < 0) begin
      r = tag_closed[tag];
      if (r < 0)
        fail($sformatf("result beat %h has tag %h, and no ray with that tag has closed", word, tag));
      if (ray_state[r] != CLOSED)
        fail($sformatf("result for ray %0d in state %0d", r, ray_state[r]));
      ray_state[r] = LEAVING;
      count_closed = count_closed - 1;
      count_leaving = count_leaving + 1;
      current_ray = r;
      current_beat = 0;
      if (ray_mem[r][31:24] != 0) begin
        for (int q = 0; q < ray_count; q++) begin
          if (ray_mem[q][31:24] != 0 && ray_mem[q][31:24] < ray_mem[r][31:24]
              && (ray_state[q] == OPEN || ray_state[q] == CLOSED))
            fail($sformatf("the list of ray %0d left before that of ray %0d, which finished earlier", r, q));
        end
      end
      current_viable = (1 << alt_count(r)) - 1;
      current_any = ray_mem[r][17];
      race = int'(ray_mem[r][63:48]);
      if (race != 0) begin
        if (fill_cycle[race - 1] >= 0 && ray_race_cycle[r] > fill_cycle[race - 1]) begin
          current_viable = 1;
          current_any = 1'b0;
        end
      end
    end else if (tag != ray_tag(current_ray)) begin
      fail($sformatf("beat %h with tag %h inside the list of ray %0d, tag %h", word, tag, current_ray, ray_tag(current_ray)));
    end
    r = current_ray;

    // compare with every outcome still possible
    viable_before = current_viable;
    for (int a = 0; a < alt_count(r); a++) begin
      line = alt_line(r, a);
      if (current_viable[a]) begin
        if (current_beat >= alt_words(line) || alt_mem[line + 1 + current_beat] !== word)
          current_viable[a] = 1'b0;
      end
    end
    if (current_any && (current_beat > 7 || !list_shape_ok(word, current_beat, current_last_word, ray_tag(r))))
      current_any = 1'b0;
    if (current_viable == 0 && !current_any) begin
      expected = '0;
      for (int a = alt_count(r) - 1; a >= 0; a--) begin
        expected_line = alt_line(r, a);
        if (viable_before[a] && current_beat < alt_words(expected_line))
          expected = alt_mem[expected_line + 1 + current_beat];
      end
      fail($sformatf("ray %0d tag %h beat %0d: expected %h, got %h", r, tag, current_beat, expected, word));
    end
    current_last_word = word;
    if (current_beat < 8)
      current_words[current_beat] = word;
    current_beat = current_beat + 1;
    beats_checked = beats_checked + 1;

    // end of the list
    if (word[63]) begin
      int matched;
      matched = -1;
      for (int a = alt_count(r) - 1; a >= 0; a--) begin
        if (current_viable[a] && alt_words(alt_line(r, a)) == current_beat)
          matched = a;
      end
      if (matched < 0 && !current_any)
        fail($sformatf("ray %0d tag %h: the list ended after %0d beats, expected %0d", r, tag, current_beat,
                       alt_words(alt_line(r, 0))));
      check_bounds(r, current_beat);
      if (matched < 0)
        hits_unknown = 1'b1;
      else
        hit_adjust = hit_adjust + alt_hits(alt_line(r, matched)) - alt_hits(alt_line(r, 0));
      ray_state[r] = DONE;
      count_leaving = count_leaving - 1;
      tag_closed[tag] = -1;
      count_lists = count_lists + 1;
      tests_done = tests_done + ray_tests[r];
      hits_done = hits_done + (matched < 0 ? 0 : alt_hits(alt_line(r, matched)));
      rays_checked = rays_checked + 1;
      current_ray = -1;
      window_step(r);
    end
  endtask

  // Check that every bounded primitive of the ray has a hit within its bounds.
  // A miss is printed and counted, and the run fails at its end, so that one
  // run shows every distance that is out of bounds.
  task automatic check_bounds(input int r, input int beats);
    logic [127:0] bound;
    logic found;
    string text;
    for (int k = bound_first[r]; k < bound_first[r] + bound_count[r]; k++) begin
      bound = bound_mem[k];
      found = 1'b0;
      for (int b = 0; b < beats && b < 8; b++) begin
        if (current_words[b][62] && current_words[b][43:32] == bound[75:64]
            && current_words[b][31:0] >= bound[31:0] && current_words[b][31:0] <= bound[63:32])
          found = 1'b1;
      end
      if (!found) begin
        for (int b = 0; b < beats && b < 8; b++)
          $display("ray %0d beat %0d: %h", r, b, current_words[b]);
        text = $sformatf("ray %0d tag %h: no hit of primitive %0d within %h..%h, 0.1 times the smaller radius around the geometric distance",
                         r, ray_tag(r), bound[75:64], bound[31:0], bound[63:32]);
        $display("bound miss [%s] cycle %0d: %s", test_name, cyc, text);
        if (bounds_missed == 0)
          first_bound_miss = text;
        bounds_missed = bounds_missed + 1;
      end
      bounds_checked = bounds_checked + 1;
    end
  endtask

  // throughput window between the lists of two marked rays
  task automatic window_step(input int r);
    real rate;
    if (window_on)
      window_tests = window_tests + ray_tests[r];
    if (window_on && ray_mem[r][19]) begin
      rate = 1000.0 * real'(window_tests) / real'(cyc - window_start);
      window_on = 1'b0;
      $display("throughput: %0d tests in %0d cycles", window_tests, cyc - window_start);
      if (test_name == "workload") begin
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        $display("FIGURE tests_per_kcycle %0.1f", rate);
        if (rate < 0.9 * 8000.0 * real'(multipliers) / 12.0)
          fail($sformatf("%0.1f tests per thousand cycles is below 90%% of the peak of %0d", rate, 8000 * multipliers / 12));
      end else begin
        $display("FIGURE %s_tests_per_kcycle %0.1f", test_name, rate);
      end
    end
    if (ray_mem[r][18]) begin
      window_on = 1'b1;
      window_start = cyc;
      window_tests = 0;
      if (test_name == "workload")
        $display("FIGURE workload_start_ns %0.1f", $realtime);
    end
  endtask

  // one accepted job
  task automatic job_accepted(input int c);
    logic [319:0] command;
    int r;
    int tag;
    logic [7:0] flags;
    command = cmd_mem[c];
    r = int'(command[287:272]);
    flags = command[295:288];
    tag = int'(command[237:224]);
    if (flags[0]) begin
      if (tag_closed[tag] >= 0)
        fail($sformatf("ray %0d with tag %h was accepted before the list of ray %0d with that tag left", r, tag, tag_closed[tag]));
      if (tag_open[tag] >= 0 || ray_state[r] != WAITING)
        fail($sformatf("vector error: ray %0d opens tag %h twice", r, tag));
      if (count_open + count_closed + count_leaving >= 5)
        fail($sformatf("ray %0d was accepted while four contexts and the output buffer were taken (%0d open, %0d closed, %0d leaving, beat %0d of the leaving list sent, res_valid %0d, res_data %h)", r, count_open, count_closed, count_leaving, current_beat, res_valid, res_data));
      if (count_leaving > 0 && count_open + count_closed >= 4)
        fail($sformatf("ray %0d was accepted while four rays held contexts and a list was leaving", r));
      ray_state[r] = OPEN;
      ray_open_cycle[r] = cyc;
      tag_open[tag] = r;
      count_open = count_open + 1;
      count_rays_opened = count_rays_opened + 1;
    end else if (tag_open[tag] != r) begin
      fail($sformatf("vector error: job of ray %0d with tag %h has no open ray", r, tag));
    end
    ray_tests[r] = ray_tests[r] + longint'(command[308:304]);
    ray_hits_bound[r] = ray_hits_bound[r] + longint'(command[313:309]);
    count_jobs = count_jobs + 1;
    tests_accepted = tests_accepted + longint'(command[308:304]);
    hits_accepted = hits_accepted + longint'(command[313:309]);
    if (flags[2])
      ray_race_cycle[r] = cyc;
    if (flags[3] && error_first[0] < 0)
      error_first[0] = cyc;
    if (flags[4] && error_first[1] < 0)
      error_first[1] = cyc;
    if (flags[1]) begin
      ray_state[r] = CLOSED;
      tag_open[tag] = -1;
      tag_closed[tag] = r;
      count_open = count_open - 1;
      count_closed = count_closed + 1;
      count_closes = count_closes + 1;
    end
  endtask

  // everything in flight is lost at a core reset
  task automatic core_reset_cleanup();
    int r;
    if (current_ray >= 0) begin
      $display("core reset cut the list of ray %0d after %0d beats", current_ray, current_beat);
      current_ray = -1;
    end
    for (int k = 0; k < ray_count; k++) begin
      if (ray_state[k] == OPEN || ray_state[k] == CLOSED || ray_state[k] == LEAVING) begin
        ray_state[k] = DROPPED;
        rays_dropped = rays_dropped + 1;
      end
    end
    for (int k = job_head; k != job_tail; k = (k + 1) % QUEUE_DEPTH) begin
      r = int'(cmd_mem[job_queue[k]][287:272]);
      if (ray_state[r] == WAITING) begin
        ray_state[r] = DROPPED;
        rays_dropped = rays_dropped + 1;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_open[t] = -1;
      tag_closed[t] = -1;
    end
    job_head = job_tail;
    fill_head = fill_tail;
    job_current = -1;
    fill_current = -1;
    count_open = 0;
    count_closed = 0;
    count_leaving = 0;
    count_jobs = 0;
    count_lists = 0;
    count_rays_opened = 0;
    count_closes = 0;
    tests_accepted = 0;
    tests_done = 0;
    hits_accepted = 0;
    hits_done = 0;
    hit_adjust = 0;
    hits_unknown = 1'b0;
    error_first[0] = -1;
    error_first[1] = -1;
    result_wait_since = -1;
  endtask

  // core links: results first, then jobs and fills, then the next offers
  always @(posedge clk_core) begin
    cyc = cyc + 1;
    if (!rst_core_n) begin
      if (!core_reset_handled) begin
        core_reset_handled = 1'b1;
        core_reset_cleanup();
        job_valid <= 1'b0;
        fill_valid <= 1'b0;
      end
    end else begin
      core_reset_handled = 1'b0;

      // transfers at this edge
      if (res_valid && res_ready) begin
        result_beat(res_data);
        last_activity = cyc;
      end
      if (job_valid && job_ready && job_current >= 0) begin
        job_accepted(job_current);
        job_current = -1;
        last_activity = cyc;
      end
      if (fill_valid && fill_ready && fill_current >= 0) begin
        fill_cycle[int'(cmd_mem[fill_current][287:272])] = cyc;
        fill_current = -1;
        last_activity = cyc;
      end

      // edges since the last core reset release
      if (open_watch)
        open_edges = open_edges + 1;

      // enables as CONTROL sets them
      if (cyc >= control_changed + CONTROL_SETTLE && rst_cfg_n) begin
        if (!control[0] && job_ready)
          fail("job_ready is 1 while CONTROL.job_enable is 0");
        if (!control[1] && fill_ready)
          fail("fill_ready is 1 while CONTROL.fill_enable is 0");
        if (control[1] && !fill_ready && cyc >= release_cycle + READY_BOUND)
          fail($sformatf("fill_ready is 0 with CONTROL.fill_enable set, %0d cycles after the core reset", cyc - release_cycle));
      end

      // a result beat that is not the last waits in the output buffer
      if (res_valid && !res_ready && !res_data[63]) begin
        if (result_wait_since < 0)
          result_wait_since = cyc;
      end else begin
        result_wait_since = -1;
      end
    end

    // next job
    if (job_current < 0) begin
      if (job_head != job_tail && cyc >= job_not_before[job_head] && !(job_gaps && $urandom_range(0, 3) == 0)) begin
        job_current = job_queue[job_head];
        job_head = (job_head + 1) % QUEUE_DEPTH;
        if (cmd_mem[job_current][288] && count_open >= 4)
          fail("the bench would send the first job of a fifth ray before a last leaf");
        job_valid <= 1'b1;
        job_data <= cmd_mem[job_current][255:0];
      end else begin
        job_valid <= 1'b0;
      end
    end

    // next fill beat
    if (fill_current < 0) begin
      if (fill_head != fill_tail && cyc >= fill_not_before[fill_head] && !(fill_gaps && $urandom_range(0, 2) == 0)) begin
        fill_current = fill_queue[fill_head];
        fill_head = (fill_head + 1) % QUEUE_DEPTH;
        fill_valid <= 1'b1;
        fill_addr <= cmd_mem[fill_current][266:256];
        fill_data <= cmd_mem[fill_current][255:0];
      end else begin
        fill_valid <= 1'b0;
      end
    end

    // result ready never depends on the job link
    case (result_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= $urandom_range(0, 9) < 6;
      default: res_ready <= 1'b0;
    endcase

    // watchdog
    if ((job_head != job_tail || job_current >= 0 || fill_head != fill_tail || fill_current >= 0
         || count_open + count_closed + count_leaving > 0) && cyc - last_activity > PROGRESS_LIMIT && rst_core_n
        && result_mode != 2)
      fail($sformatf("no transfer for %0d cycles: %0d jobs and %0d fill beats queued, %0d rays open, %0d closed, %0d leaving",
                     PROGRESS_LIMIT, (job_tail - job_head + QUEUE_DEPTH) % QUEUE_DEPTH + (job_current >= 0),
                     (fill_tail - fill_head + QUEUE_DEPTH) % QUEUE_DEPTH + (fill_current >= 0),
                     count_open, count_closed, count_leaving));
    if ($realtime > RUN_LIMIT_NS)
      fail("the run did not finish in time");
  end

  // ports closed until the 6th edge after a release, open at it
  // Sampled at the falling edge so that the outputs of the rising edge have settled.
  always @(negedge clk_core) begin
    if (open_watch && !rst_core_n)
      open_watch = 1'b0;
    if (open_watch) begin
      open_job = open_job && job_valid;
      if (open_edges < OPEN_EDGE) begin
        if (fill_ready !== 1'b0)
          fail($sformatf("fill_ready is %b after edge %0d from the core reset release, before edge %0d", fill_ready,
                         open_edges, OPEN_EDGE));
        if (job_ready !== 1'b0)
          fail($sformatf("job_ready is %b after edge %0d from the core reset release, before edge %0d", job_ready,
                         open_edges, OPEN_EDGE));
      end else begin
        open_watch = 1'b0;
        if (rst_cfg_n && cyc >= control_changed + CONTROL_SETTLE) begin
          if (control[1] && fill_ready !== 1'b1)
            fail($sformatf("fill_ready is %b after edge %0d from the core reset release, with CONTROL.fill_enable set",
                           fill_ready, open_edges));
          if (control[0] && open_job && job_ready !== 1'b1)
            fail($sformatf("job_ready is %b after edge %0d from the core reset release, with a job offered throughout",
                           job_ready, open_edges));
          opens_checked = opens_checked + 1;
          $display("ports open at edge %0d after the core reset release: fill_ready %b, job_ready %b, job offered %b",
                   open_edges, fill_ready, job_ready, open_job);
        end
      end
    end
  end

  // one register access in four phases
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic done, output snapshot_t start_state, output snapshot_t end_state);
    int wait_cycles;
    rdata = '0;
    done = 1'b0;
    start_state = snapshot();
    end_state = start_state;
    while (cfg_busy || !rst_cfg_n)
      @(posedge clk_cfg);
    cfg_busy = 1'b1;

    // request
    if (write && address == REG_CONTROL) begin
      control_epoch = control_epoch + 1;
      control_changed = cyc + 1000000;
    end
    if (write && address == REG_ERROR)
      error_epoch = error_epoch + 1;
    // Inputs change 50 ps after an edge, so that no process samples them in a race.
    #0.05;
    start_state = snapshot();
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;

    // acknowledge
    wait_cycles = 0;
    forever begin
      @(posedge clk_cfg);
      if (!rst_cfg_n)
        break;
      if (cfg_ack) begin
        rdata = cfg_rdata;
        end_state = snapshot();
        done = 1'b1;
        break;
      end
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > CFG_TIMEOUT)
        fail($sformatf("no cfg_ack for the access to %h", address));
    end
    if (done && write && address == REG_CONTROL) begin
      control = wdata[2:0];
      control_changed = cyc;
      control_epoch = control_epoch + 1;
    end
    if (done && write && address == REG_ERROR) begin
      for (int b = 0; b < 2; b++) begin
        if (wdata[b])
          error_first[b] = -1;
      end
      error_epoch = error_epoch + 1;
    end
    if (!done && write && address == REG_CONTROL)
      control_changed = cyc;
    #0.05;
    if (rst_cfg_n || !done)
      cfg_req = 1'b0;

    // release
    wait_cycles = 0;
    while (done && rst_cfg_n && cfg_ack) begin
      @(posedge clk_cfg);
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > CFG_TIMEOUT)
        fail($sformatf("cfg_ack stayed 1 after the access to %h", address));
    end
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    logic done;
    snapshot_t start_state;
    snapshot_t end_state;
    cfg_access(1'b0, address, '0, value, done, start_state, end_state);
    if (!done)
      fail($sformatf("the read of %h was abandoned", address));
  endtask

  task automatic cfg_write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic done;
    snapshot_t start_state;
    snapshot_t end_state;
    cfg_access(1'b1, address, value, ignored, done, start_state, end_state);
    if (!done)
      fail($sformatf("the write of %h was abandoned", address));
  endtask

  function automatic int ones(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // a read taken while traffic runs, checked against what the ports saw
  task automatic check_live(input logic [7:0] address, input logic [31:0] value, input snapshot_t a, input snapshot_t b);
    int certain_open;
    string name;
    name = $sformatf("register %h read %h", address, value);

    // registers of the clk_cfg side
    if (address == REG_ID && value != ID_VALUE)
      fail($sformatf("%s, expected %h", name, ID_VALUE));
    if (address == REG_CONFIG && (value[31:4] != 28'h0000848 || value[3:0] < 2 || value[3:0] > 4))
      fail($sformatf("%s, expected 0x848M with M from 2 to 4", name));
    if (address == REG_CONTROL && a.control_epoch == b.control_epoch && value != {29'd0, b.control})
      fail($sformatf("%s, expected %h", name, b.control));
    if (address > REG_LISTS || address[1:0] != 0) begin
      if (value != 0)
        fail($sformatf("%s from an unmapped address", name));
    end
    if (address < REG_STATUS || address > REG_LISTS || address[1:0] != 0)
      return;

    // registers of the clk_core side, judged only away from core resets
    if (a.core_epoch != b.core_epoch || a.core_in_reset || b.core_in_reset || a.cycle < a.release_cycle + READY_BOUND)
      return;
    case (address)
      REG_JOBS: begin
        if (value < a.jobs || value > b.jobs)
          fail($sformatf("%s, outside the %0d to %0d jobs accepted", name, a.jobs, b.jobs));
      end
      REG_LISTS: begin
        if (value < a.lists || value > b.lists)
          fail($sformatf("%s, outside the %0d to %0d lists that left", name, a.lists, b.lists));
      end
      REG_TESTS: begin
        if (value < a.tests_done || value > b.tests_accepted)
          fail($sformatf("%s, outside %0d to %0d tests", name, a.tests_done, b.tests_accepted));
      end
      REG_HITS: begin
        if ((!a.hits_unknown && value < a.hits_done) || value > b.hits_accepted)
          fail($sformatf("%s, outside %0d to %0d hits", name, a.hits_done, b.hits_accepted));
      end
      REG_ERROR: begin
        if (value[31:2] != 0)
          fail($sformatf("%s, bits above 1 set", name));
        if (a.error_epoch == b.error_epoch) begin
          if (a.error_first0 >= 0 && a.error_first0 + ERROR_LATENCY <= a.cycle && !value[0])
            fail($sformatf("%s, bit 0 clear after a malformed swept job", name));
          if (a.error_first1 >= 0 && a.error_first1 + ERROR_LATENCY <= a.cycle && !value[1])
            fail($sformatf("%s, bit 1 clear after an index wrap", name));
          if (b.error_first0 < 0 && value[0])
            fail($sformatf("%s, bit 0 set with no malformed swept job", name));
          if (b.error_first1 < 0 && value[1])
            fail($sformatf("%s, bit 1 set with no index wrap", name));
        end
      end
      REG_STATUS: begin
        if (value[31:7] != 0 || value[5])
          fail($sformatf("%s, bits 31:7 or 5 set out of reset", name));
        if (a.open + a.closed + a.leaving == 0 && b.open + b.closed + b.leaving == 0 && a.jobs == b.jobs && value != 32'h40)
          fail($sformatf("%s with nothing in flight, expected 40", name));
        if (a.open + a.closed + a.leaving > 0 && a.lists == b.lists && value[6])
          fail($sformatf("%s, idle while a ray was in flight", name));
        if (ones(value[3:0]) > a.open + a.closed + int'(b.rays_opened - a.rays_opened))
          fail($sformatf("%s, more contexts than rays open or closing", name));
        certain_open = 0;
        for (int r = 0; r < ray_count; r++) begin
          if (ray_state[r] == OPEN && ray_open_cycle[r] < a.cycle)
            certain_open = certain_open + 1;
        end
        if (ones(value[3:0]) < certain_open)
          fail($sformatf("%s, fewer contexts than the %0d rays open throughout", name, certain_open));
        if (b.result_wait_since >= 0 && b.result_wait_since < a.cycle && !value[4])
          fail($sformatf("%s, output buffer idle while a list waited", name));
        if (a.closed + a.leaving == 0 && a.closes == b.closes && b.leaving == 0 && value[4])
          fail($sformatf("%s, output buffer busy with no finished ray", name));
      end
      default: ;
    endcase
  endtask

  // background reads while traffic runs
  initial begin : poller
    logic [7:0] address;
    logic [31:0] value;
    logic done;
    snapshot_t start_state;
    snapshot_t end_state;
    logic [7:0] addresses [12];
    addresses = '{REG_STATUS, REG_JOBS, REG_TESTS, REG_HITS, REG_LISTS, REG_ERROR, REG_STATUS, REG_JOBS, REG_ID, REG_CONFIG,
                  REG_CONTROL, 8'h00};
    forever begin
      @(posedge clk_cfg);
      if (poll_on && !poll_hold && !cfg_busy && rst_cfg_n && $urandom_range(0, 3) == 0) begin
        address = addresses[$urandom_range(0, 11)];
        if (address == 8'h00 && $urandom_range(0, 1) == 0)
          address = 8'(4 * $urandom_range(9, 63) + $urandom_range(0, 1) * $urandom_range(1, 3));
        cfg_access(1'b0, address, '0, value, done, start_state, end_state);
        if (done && poll_on) begin
          check_live(address, value, start_state, end_state);
          polls = polls + 1;
        end
      end
    end
  end

  // reads with an exact expectation
  task automatic read_expect(input logic [7:0] address, input logic [31:0] expect_value, input logic [31:0] mask,
                             input logic has_other, input logic [31:0] other);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) != (expect_value & mask) && !(has_other && value == other))
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, value, expect_value, mask));
  endtask

  // wait helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_sync();
    while (job_head != job_tail || job_current >= 0 || fill_head != fill_tail || fill_current >= 0)
      @(posedge clk_core);
  endtask

  task automatic wait_drain();
    wait_sync();
    while (count_open + count_closed + count_leaving > 0)
      @(posedge clk_core);
  endtask

  // pick a point off the clock grids: 7 ps past a 20 ps step
  function automatic real offset_ns(input int lowest, input int highest);
    return (20.0 * real'($urandom_range(lowest, highest)) + 7.0) / 1000.0;
  endfunction

  task automatic wait_for_transfer(input logic [7:0] flags);
    int tries;
    tries = 0;
    forever begin
      @(posedge clk_core);
      if (flags[0] && job_valid && job_ready)
        break;
      if (flags[1] && res_valid && res_ready)
        break;
      if (flags[2] && fill_valid && fill_ready)
        break;
      tries = tries + 1;
      if (tries > 4000) begin
        $display("note: no transfer of the chosen kind before the reset");
        break;
      end
    end
  endtask

  task automatic core_reset_on(input int delay, input int spread, input logic [7:0] flags);
    wait_core(delay + $urandom_range(0, spread));
    if (flags[2:0] != 0) begin
      wait_for_transfer(flags);
      #(period_core - 0.187);
    end else begin
      @(posedge clk_core);
      #(offset_ns(1, 46));
    end
    rst_core_n = 1'b0;
    core_epoch = core_epoch + 1;
    core_reset_since = $realtime;
    core_reset_core_edges = 0;
    core_reset_cfg_edges = 0;
    $display("core reset asserted at cycle %0d", cyc);
    wait_core(2);
  endtask

  task automatic core_reset_off(input int extra, input logic read_after);
    while (core_reset_core_edges < RESET_MIN_CORE || core_reset_cfg_edges < RESET_MIN_CFG
           || $realtime - core_reset_since < RESET_MIN_NS)
      @(posedge clk_core);
    wait_core(extra);

    // keep the register port free for the first access after the release
    poll_hold = 1'b1;
    while (cfg_busy)
      @(posedge clk_core);
    #(offset_ns(0, 5));
    rst_core_n = 1'b1;
    core_epoch = core_epoch + 1;
    release_cycle = cyc;
    open_watch = 1'b1;
    open_edges = 0;
    open_job = job_valid;
    $display("core reset released after %0.2f ns at cycle %0d", $realtime - core_reset_since, cyc);
    if (read_after)
      fork
        first_read_after_core_reset();
      join_none
    #0;
    poll_hold = 1'b0;
  endtask

  task automatic first_read_after_core_reset();
    logic [31:0] value;
    logic done;
    snapshot_t start_state;
    snapshot_t end_state;
    cfg_access(1'b0, REG_JOBS, '0, value, done, start_state, end_state);
    if (done && (value > end_state.jobs))
      fail($sformatf("JOBS read %h right after the core reset, more than the %0d jobs accepted", value, end_state.jobs));
  endtask

  task automatic cfg_reset_on(input int delay, input int spread, input logic [7:0] flags);
    wait_core(delay + $urandom_range(0, spread));
    if (flags[3]) begin
      int tries;
      tries = 0;
      while (!(cfg_ack && cfg_req) && tries < 2000) begin
        @(posedge clk_cfg);
        tries = tries + 1;
      end
    end
    @(posedge clk_cfg);
    #(offset_ns(2, 90));
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    control = 3'b111;
    control_changed = cyc + 16;
    control_epoch = control_epoch + 1;
    cfg_reset_since = $realtime;
    cfg_reset_core_edges = 0;
    cfg_reset_cfg_edges = 0;
    $display("register-port reset asserted at cycle %0d", cyc);
    wait_core(2);
  endtask

  task automatic cfg_reset_off(input int extra, input logic read_after);
    logic [31:0] value;
    while (cfg_reset_core_edges < RESET_MIN_CORE || cfg_reset_cfg_edges < RESET_MIN_CFG
           || $realtime - cfg_reset_since < RESET_MIN_NS)
      @(posedge clk_cfg);
    repeat (extra) @(posedge clk_cfg);
    poll_hold = 1'b1;
    #(offset_ns(0, 5));
    rst_cfg_n = 1'b1;
    control_changed = cyc + 16;
    $display("register-port reset released after %0.2f ns", $realtime - cfg_reset_since);
    if (read_after)
      read_expect(REG_CONTROL, 32'h7, 32'hFFFFFFFF, 1'b0, '0);
    poll_hold = 1'b0;
  endtask

  // a core reset at a chosen cycle of a read that crosses to clk_core
  task automatic read_with_core_reset(input logic [7:0] address, input int offset, input logic [31:0] before_value);
    logic [31:0] value;
    logic done;
    logic finished;
    snapshot_t start_state;
    snapshot_t end_state;
    finished = 1'b0;
    while (cfg_busy)
      @(posedge clk_cfg);
    fork
      begin
        cfg_access(1'b0, address, '0, value, done, start_state, end_state);
        finished = 1'b1;
      end
    join_none
    wait (cfg_req == 1'b1);
    wait_core(offset);
    #(offset_ns(1, 46));
    rst_core_n = 1'b0;
    core_epoch = core_epoch + 1;
    core_reset_since = $realtime;
    core_reset_core_edges = 0;
    core_reset_cfg_edges = 0;
    while (!finished)
      @(posedge clk_cfg);
    if (!done)
      fail("a register read was abandoned by a core reset");
    if (value != before_value && value != 0)
      fail($sformatf("register %h read %h across a core reset %0d cycles into the read, expected %h or 0",
                     address, value, offset, before_value));
    core_reset_off(0, 1'b0);
  endtask

  // a register-port reset at a chosen cycle of a read
  task automatic read_with_cfg_reset(input logic [7:0] address, input int offset);
    logic [31:0] value;
    logic done;
    logic finished;
    snapshot_t start_state;
    snapshot_t end_state;
    finished = 1'b0;
    while (cfg_busy)
      @(posedge clk_cfg);
    fork
      begin
        cfg_access(1'b0, address, '0, value, done, start_state, end_state);
        finished = 1'b1;
      end
    join_none
    wait (cfg_req == 1'b1);
    repeat (offset) @(posedge clk_cfg);
    #(offset_ns(2, 90));
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    control = 3'b111;
    control_changed = cyc + 16;
    control_epoch = control_epoch + 1;
    cfg_reset_since = $realtime;
    cfg_reset_core_edges = 0;
    cfg_reset_cfg_edges = 0;
    while (!finished)
      @(posedge clk_cfg);
    cfg_reset_off(0, 1'b0);
  endtask

  // counters end_state a drain
  task automatic check_counters(input logic [319:0] command);
    logic [31:0] value;
    logic [31:0] hits;
    read_expect(REG_JOBS, command[31:0], 32'hFFFFFFFF, 1'b0, '0);
    read_expect(REG_TESTS, command[63:32], 32'hFFFFFFFF, 1'b0, '0);
    hits = command[95:64] + 32'(hit_adjust);
    if (!hits_unknown && !command[288])
      read_expect(REG_HITS, hits, 32'hFFFFFFFF, 1'b0, '0);
    read_expect(REG_LISTS, command[127:96], 32'hFFFFFFFF, 1'b0, '0);
    read_expect(REG_ERROR, command[159:128], 32'hFFFFFFFF, 1'b0, '0);
    $display("counters at cycle %0d: %0d jobs, %0d tests, %0d hits, %0d lists, ERROR %h", cyc, command[31:0],
             command[63:32], hits, command[127:96], command[159:128]);
  endtask

  task automatic mark(input int which);
    logic [31:0] value;
    case (which)
      1: $display("FIGURE idle_start_ns %0.1f", $realtime);
      2: $display("FIGURE idle_end_ns %0.1f", $realtime);
      3: begin
        cfg_read(REG_CONFIG, value);
        if (value[31:4] != 28'h0000848 || value[3:0] < 2 || value[3:0] > 4)
          fail($sformatf("CONFIG reads %h", value));
        multipliers = int'(value[3:0]);
        $display("FIGURE multipliers %0d", value[3:0]);
        $display("peak %0d tests per thousand cycles", 8000 * value[3:0] / 12);
      end
      default: fail("vector error: unknown mark");
    endcase
  endtask

  // command stream
  initial begin : main
    logic [319:0] command;
    logic [7:0] op;
    int steps;
    for (int r = 0; r < RAY_DEPTH; r++) begin
      ray_state[r] = WAITING;
      ray_open_cycle[r] = 0;
      ray_race_cycle[r] = -1;
      ray_tests[r] = 0;
      ray_hits_bound[r] = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_open[t] = -1;
      tag_closed[t] = -1;
    end
    for (int f = 0; f < FILL_DEPTH; f++)
      fill_cycle[f] = -1;
    error_first[0] = -1;
    error_first[1] = -1;
    for (int k = 0; k < CMD_DEPTH; k++)
      cmd_mem[k] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    $readmemh($sformatf("tests/cases/vectors/%s.cmd", test_name), cmd_mem);
    $readmemh($sformatf("tests/cases/vectors/%s.ray", test_name), ray_mem);
    $readmemh($sformatf("tests/cases/vectors/%s.alt", test_name), alt_mem);
    for (int k = 0; k < BOUND_DEPTH; k++)
      bound_mem[k] = '0;
    for (int r = 0; r < RAY_DEPTH; r++) begin
      bound_first[r] = 0;
      bound_count[r] = 0;
    end
    $readmemh($sformatf("tests/cases/vectors/%s.bnd", test_name), bound_mem);
    while (bounds < BOUND_DEPTH && bound_mem[bounds][127]) begin
      if (bound_count[int'(bound_mem[bounds][95:80])] == 0)
        bound_first[int'(bound_mem[bounds][95:80])] = bounds;
      bound_count[int'(bound_mem[bounds][95:80])] = bound_count[int'(bound_mem[bounds][95:80])] + 1;
      bounds = bounds + 1;
    end
    for (int k = 0; k < CMD_DEPTH; k++) begin
      if (cmd_mem[k][303:296] == OP_JOB && int'(cmd_mem[k][287:272]) + 1 > ray_count)
        ray_count = int'(cmd_mem[k][287:272]) + 1;
    end
    $display("run %s: %0d rays, %0d bounded distances", test_name, ray_count, bounds);

    // power-on reset of both domains
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_reset_since = $realtime;
    cfg_reset_since = $realtime;
    core_reset_core_edges = 0;
    core_reset_cfg_edges = 0;
    cfg_reset_core_edges = 0;
    cfg_reset_cfg_edges = 0;
    control_changed = 1000000;
    wait_core(2);
    core_reset_off(0, 1'b0);
    cfg_reset_off(0, 1'b0);
    control_changed = cyc + 16;
    wait_core(READY_BOUND);

    // interpret
    steps = 0;
    forever begin
      command = cmd_mem[pc];
      op = command[303:296];
      if (trace)
        $display("cycle %0d: command %0d, opcode %h", cyc, pc, op);
      if (op == OP_END)
        break;
      case (op)
        OP_JOB: begin
          job_queue[job_tail] = pc;
          job_not_before[job_tail] = cyc + longint'(command[319:314]);
          job_tail = (job_tail + 1) % QUEUE_DEPTH;
        end
        OP_FILL: begin
          fill_queue[fill_tail] = pc;
          fill_not_before[fill_tail] = cyc + longint'(command[319:314]);
          fill_tail = (fill_tail + 1) % QUEUE_DEPTH;
        end
        OP_SYNC: wait_sync();
        OP_DRAIN: begin
          wait_drain();
          if (command[288])
            read_expect(REG_STATUS, 32'h40, 32'hFFFFFFFF, cyc < release_cycle + 2 * READY_BOUND, 32'h20);
        end
        OP_GAP: wait_core(int'(command[271:256]));
        OP_REGS: check_counters(command);
        OP_CORE_RESET_ON: core_reset_on(int'(command[271:256]), int'(command[287:272]), command[295:288]);
        OP_CORE_RESET_OFF: core_reset_off(int'(command[271:256]), command[288]);
        OP_CFG_RESET_ON: cfg_reset_on(int'(command[271:256]), int'(command[287:272]), command[295:288]);
        OP_CFG_RESET_OFF: cfg_reset_off(int'(command[271:256]), command[288]);
        OP_READ: read_expect(command[263:256], command[31:0], command[63:32], command[288], command[95:64]);
        OP_WRITE: cfg_write_word(command[263:256], command[31:0]);
        OP_MODE: begin
          result_mode = int'(command[257:256]);
          job_gaps = command[258];
          fill_gaps = command[259];
          poll_on = command[260];
        end
        OP_PENDING: begin
          if (command[256] && job_head == job_tail && job_current < 0)
            fail("a job went through that should still wait");
          if (command[257] && fill_head == fill_tail && fill_current < 0)
            fail("a fill beat went through that should still wait");
        end
        OP_READ_CORE_RESET: read_with_core_reset(command[263:256], int'(command[287:272]), command[31:0]);
        OP_READ_CFG_RESET: read_with_cfg_reset(command[263:256], int'(command[287:272]));
        OP_MARK: mark(int'(command[271:256]));
        default: fail($sformatf("vector error: opcode %h at command %0d", op, pc));
      endcase
      pc = pc + 1;
      steps = steps + 1;
      if (steps % 500 == 0)
        $display("command %0d at cycle %0d: %0d lists checked, %0d register polls", pc, cyc, rays_checked, polls);
    end

    // every ray is checked or was cut by a reset
    wait_drain();
    poll_on = 1'b0;
    while (cfg_busy)
      @(posedge clk_cfg);
    for (int r = 0; r < ray_count; r++) begin
      if (ray_state[r] != DONE && ray_state[r] != DROPPED)
        fail($sformatf("ray %0d ended in state %0d", r, ray_state[r]));
    end
    $display("run %s: %0d lists and %0d beats checked, %0d rays cut by resets, %0d port openings, %0d register polls, %0d cycles",
             test_name, rays_checked, beats_checked, rays_dropped, opens_checked, polls, cyc);
    if (bounds_checked != bounds && rays_dropped == 0)
      fail($sformatf("%0d of %0d bounded distances checked", bounds_checked, bounds));
    if (bounds_missed > 0)
      fail($sformatf("%0d of %0d bounded distances outside their geometric bounds, first %s", bounds_missed,
                     bounds_checked, first_bound_miss));
    if (!failed) begin
      if (bounds > 0)
        $display("run %s: %0d distances within their geometric bounds", test_name, bounds_checked);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
