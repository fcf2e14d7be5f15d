// Four-state reset testbench

`timescale 1ps / 1ps

module rsu_four_state_tb;

  import rsu_pkg::*;

  // Every clock edge falls on a multiple of 10 ps, and every reset edge 7 ps
  // past one, so that no reset edge races a clock edge or a sample.
  localparam int CORE_PERIOD = 980;
  localparam int CFG_PERIOD = 4000;
  localparam int SHIFT_PERIOD = 10000;
  localparam int RESET_OFFSET = 137;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 6;
  localparam int RESET_PS = CORE_RESET_CYCLES * CORE_PERIOD > CFG_RESET_CYCLES * CFG_PERIOD
                          ? CORE_RESET_CYCLES * CORE_PERIOD : CFG_RESET_CYCLES * CFG_PERIOD;
  localparam int FILL_OPEN_EDGE = 6;
  localparam int SHIFT_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_HALF = 32'h3f00_0000;
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_TEN = 32'h4120_0000;
  localparam logic [31:0] FP_ELEVEN = 32'h4130_0000;
  localparam logic [31:0] FP_HUNDRED = 32'h42c8_0000;

  // Outputs under check
  localparam int JOB_READY = 0;
  localparam int FILL_READY = 1;
  localparam int RES_VALID = 2;
  localparam int CFG_ACK = 3;
  localparam int SCAN_OUT = 4;
  localparam int OUTPUTS = 5;

  // What the interface specification gives an output at a sample: not
  // judged, defined, undefined before its own reset, or undefined because
  // CONTROL has not been reset since power-on
  typedef enum logic [1:0] {OPEN, DEFINED, BEFORE_RESET, NO_CONTROL} expect_t;
  localparam int REASONS = 4;

  // History of a domain since power-on, and of CONTROL
  typedef enum logic [1:0] {POWER_ON, SCRAMBLED, RESET} domain_t;
  typedef enum logic [1:0] {CONTROL_UNKNOWN, CONTROL_SCRAMBLED, CONTROL_SETTING, CONTROL_SET} control_t;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic shift = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  logic job_valid = 1'b0;
  logic [JOB_W-1:0] job_data = '0;
  logic job_ready;
  logic res_valid;
  logic [RES_W-1:0] res_data;
  logic res_ready = 1'b1;
  logic fill_valid = 1'b0;
  logic [FILL_ADDR_W-1:0] fill_addr = '0;
  logic [FILL_W-1:0] fill_data = '0;
  logic fill_ready;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  string test;
  string bad;
  string names [OUTPUTS] = '{"job_ready", "fill_ready", "res_valid", "cfg_ack", "scan_out"};
  domain_t core_domain = POWER_ON;
  domain_t cfg_domain = POWER_ON;
  control_t control_state = CONTROL_UNKNOWN;
  logic started = 1'b0;
  int core_open_edges = 0;
  int core_low_core_edges = 0;
  int core_low_cfg_edges = 0;
  int cfg_low_core_edges = 0;
  int cfg_low_cfg_edges = 0;

  int checks = 0;
  int unknowns = 0;
  int errors = 0;
  int beats = 0;
  int x_count [OUTPUTS][REASONS];
  int known_count [OUTPUTS][REASONS];
  logic was_x [OUTPUTS];

  // Clocks, both at 10 ns in shift
  always begin
    #(shift ? SHIFT_PERIOD / 2 : CORE_PERIOD / 2);
    clk_core = ~clk_core;
  end

  initial begin
    #1730;
    forever begin
      #(shift ? SHIFT_PERIOD / 2 : CFG_PERIOD / 2);
      clk_cfg = ~clk_cfg;
    end
  end

  arbutus_rsu u_dut (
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

  // Count the edges of each reset and of the core's release
  always @(posedge clk_core) begin
    if (!rst_core_n) core_low_core_edges++;
    if (!rst_cfg_n) cfg_low_core_edges++;
    if (rst_core_n && core_open_edges < FILL_OPEN_EDGE) core_open_edges++;
  end

  always @(posedge clk_cfg) begin
    if (!rst_core_n) core_low_cfg_edges++;
    if (!rst_cfg_n) cfg_low_cfg_edges++;
  end

  // Expected state of each output, from the reset table of the specification
  function automatic expect_t domain_expect(input domain_t domain);
    case (domain)
      POWER_ON: return BEFORE_RESET;
      SCRAMBLED: return OPEN;
      default: return DEFINED;
    endcase
  endfunction

  function automatic expect_t expected(input int which);
    if (which == SCAN_OUT && shift) return DEFINED;
    if (which == SCAN_OUT || shift) return OPEN;
    if (which == CFG_ACK) return domain_expect(cfg_domain);
    if (which != FILL_READY || core_domain != RESET) return domain_expect(core_domain);

    // fill_ready follows CONTROL.fill_enable from the 6th edge after the release
    if (!rst_core_n || core_open_edges < FILL_OPEN_EDGE) return DEFINED;
    case (control_state)
      CONTROL_UNKNOWN: return NO_CONTROL;
      CONTROL_SET: return DEFINED;
      default: return OPEN;
    endcase
  endfunction

  // Check every output against its expectation
  // An undefined output may read 0 or 1 in simulation as well, so both are
  // counted, and each stretch of X is reported where it starts and ends.
  task automatic judge(input int which, input logic value);
    expect_t state;
    logic known;
    state = expected(which);
    known = value === 1'b0 || value === 1'b1;
    checks++;
    if (known) known_count[which][int'(state)]++;
    else x_count[which][int'(state)]++;

    if (!known && state == DEFINED) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) $display("UNKNOWN %s = %b at %0t ps", names[which], value, $time);
    end else if (!known && state == NO_CONTROL && !was_x[which]) begin
      $display("%s undefined as specified from %0t ps, CONTROL not reset since power-on", names[which], $time);
    end else if (!known && state == BEFORE_RESET && !was_x[which]) begin
      $display("%s undefined as specified from %0t ps, no reset since power-on", names[which], $time);
    end else if (known && was_x[which]) begin
      $display("%s defined from %0t ps", names[which], $time);
    end
    was_x[which] = !known && state != DEFINED;
  endtask

  // Judge from the first reset on, as nothing is defined before it
  task automatic inspect();
    if (!started) return;
    judge(JOB_READY, job_ready);
    judge(FILL_READY, fill_ready);
    judge(RES_VALID, res_valid);
    judge(CFG_ACK, cfg_ack);
    judge(SCAN_OUT, ^scan_out);
  endtask

  always @(posedge clk_core or negedge clk_core) begin
    #1;
    inspect();
  end

  always @(posedge clk_cfg or negedge clk_cfg) begin
    #1;
    inspect();
  end

  // A bad run forces one output's source to X for a few cycles
  initial begin
    if ($value$plusargs("bad=%s", bad) && bad == "force_x") begin
      wait (beats > 0);
      @(posedge clk_core);
      $display("forcing the intake's job_ready to X");
      force u_dut.u_intake.job_ready = 1'bx;
      repeat (3) @(posedge clk_core);
      release u_dut.u_intake.job_ready;
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %s at %0t ps", what, $time);
  endtask

  // Assert, hold for the minimum length and release
  task automatic pulse_reset(input logic core, input logic cfg);
    longint since;
    int hold;
    string which;
    which = core && cfg ? "both resets" : core ? "rst_core_n" : "rst_cfg_n";
    hold = bad == "short_reset" ? RESET_PS - CORE_PERIOD : RESET_PS;
    @(posedge clk_core);
    #RESET_OFFSET;
    $display("assert %s at %0t ps", which, $time);
    if (core) begin
      if (bad == "skip_reset") $display("skipping the core reset");
      else rst_core_n = 1'b0;
      core_domain = RESET;
      core_low_core_edges = 0;
      core_low_cfg_edges = 0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      cfg_domain = RESET;
      cfg_low_core_edges = 0;
      cfg_low_cfg_edges = 0;
      if (control_state == CONTROL_UNKNOWN) control_state = CONTROL_SETTING;
    end
    since = $time;
    started = 1'b1;
    #1;
    inspect();
    #(hold - 1);

    if (core) begin
      rst_core_n = 1'b1;
      core_open_edges = 0;
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
      control_state = CONTROL_SET;
    end
    $display("released %s at %0t ps after %0d ps low (%0d clk_core and %0d clk_cfg edges)", which, $time,
             $time - since, core ? core_low_core_edges : cfg_low_core_edges,
             core ? core_low_cfg_edges : cfg_low_cfg_edges);
  endtask

  task automatic reset_both();
    pulse_reset(1'b1, 1'b1);
  endtask

  task automatic reset_core();
    pulse_reset(1'b1, 1'b0);
  endtask

  task automatic reset_cfg();
    pulse_reset(1'b0, 1'b1);
  endtask

  // Traffic
  function automatic logic [REC_W-1:0] sphere(input logic [31:0] x);
    return {FP_HALF, FP_ZERO, FP_ZERO, x};
  endfunction

  task automatic fill_pair(input int pair);
    int waited = 0;
    @(posedge clk_core);
    #1;
    fill_valid = 1'b1;
    fill_addr = FILL_ADDR_W'(pair);
    fill_data = {sphere(FP_ELEVEN), sphere(FP_TEN)};
    do begin
      @(posedge clk_core);
      waited++;
    end while (fill_ready !== 1'b1 && waited < 200);
    #1;
    fill_valid = 1'b0;
    if (waited >= 200) fail("fill beat never taken");
  endtask

  task automatic send_job(input int tag);
    int waited = 0;
    @(posedge clk_core);
    #1;
    job_valid = 1'b1;
    job_data = '0;
    job_data[127:96] = FP_ONE;
    job_data[223:192] = FP_HUNDRED;
    job_data[JOB_TAG_LSB +: TAG_W] = TAG_W'(tag);
    job_data[JOB_LAST] = 1'b1;
    job_data[JOB_FIRST_LSB +: PRIM_W] = '0;
    job_data[JOB_COUNT_LSB +: 4] = 4'd1;
    do begin
      @(posedge clk_core);
      waited++;
    end while (job_ready !== 1'b1 && waited < 200);
    #1;
    job_valid = 1'b0;
    if (waited >= 200) fail("job never taken");
  endtask

  task automatic wait_list();
    int waited = 0;
    logic last = 1'b0;
    while (!last && waited < 3000) begin
      @(posedge clk_core);
      waited++;
      if (res_valid === 1'b1 && res_ready) begin
        beats++;
        last = res_data[RES_LAST];
        $display("result beat %h", res_data);
      end
    end
    if (!last) fail("no last result beat");
  endtask

  task automatic cfg_read(input logic [7:0] addr);
    int waited = 0;
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = addr;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 50);
    $display("read %02h = %h", addr, cfg_rdata);
    #1;
    cfg_req = 1'b0;
    if (waited >= 50) fail($sformatf("read of %02h never acknowledged", addr));
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 50);
    if (waited >= 50) fail($sformatf("cfg_ack stuck after read of %02h", addr));
  endtask

  task automatic one_job(input int tag);
    $display("fill records 0 and 1, send job %0h", tag);
    fill_pair(0);
    repeat (4) @(posedge clk_core);
    send_job(tag);
    wait_list();
  endtask

  // Shift with every clock gate open, then leave test mode
  // The register state after a shift is arbitrary, so each domain counts as
  // unknown again until its next reset.
  task automatic shift_phase();
    $display("shift for %0d cycles", SHIFT_CYCLES);
    @(negedge clk_core);
    shift = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_domain = SCRAMBLED;
    cfg_domain = SCRAMBLED;
    control_state = CONTROL_SCRAMBLED;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_core);
      scan_in = SCAN_CHAINS'(cycle * 7 + 3);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    shift = 1'b0;
    scan_in = '0;
  endtask

  // Power-on with both resets, then a scan shift and both again
  task automatic test_both();
    reset_both();
    one_job(14'h12);
    cfg_read(8'h14);
    shift_phase();
    reset_both();
    cfg_read(8'h00);
    one_job(14'h13);
  endtask

  // Power-on with both resets, then each reset alone with an access right after it
  task automatic test_alone();
    reset_both();
    one_job(14'h51);
    reset_core();
    one_job(14'h52);
    cfg_read(8'h14);
    reset_cfg();
    cfg_read(8'h08);
    one_job(14'h53);
  endtask

  // Power-on with both resets, then each reset alone in mid-traffic
  task automatic test_traffic();
    reset_both();
    one_job(14'h41);
    fork
      send_job(14'h42);
      begin
        repeat (6) @(posedge clk_core);
        reset_core();
      end
    join
    one_job(14'h43);
    fork
      cfg_read(8'h14);
      begin
        @(posedge clk_cfg);
        reset_cfg();
      end
    join
    cfg_read(8'h14);
  endtask

  // The core reset alone from power-on, CONTROL and the register port unknown
  task automatic test_core();
    reset_core();
    repeat (40) @(posedge clk_core);
    reset_cfg();
    one_job(14'h21);
    cfg_read(8'h14);
  endtask

  // The register-port reset alone from power-on, the core unknown
  task automatic test_cfg();
    reset_cfg();
    cfg_read(8'h00);
    reset_core();
    one_job(14'h31);
    cfg_read(8'h14);
  endtask

  task automatic summary();
    for (int k = 0; k < OUTPUTS; k++) begin
      $display("output %s: %0d defined, %0d unknown; before its reset %0d X, %0d known; without CONTROL %0d X, %0d known; %0d open",
               names[k], known_count[k][DEFINED], x_count[k][DEFINED], x_count[k][BEFORE_RESET],
               known_count[k][BEFORE_RESET], x_count[k][NO_CONTROL],
               known_count[k][NO_CONTROL], x_count[k][OPEN] + known_count[k][OPEN]);
    end
    $display("four-state %s: %0d checks, %0d unknown, %0d errors", test, checks, unknowns, errors);
  endtask

  initial begin
    for (int k = 0; k < OUTPUTS; k++) begin
      was_x[k] = 1'b0;
      for (int r = 0; r < REASONS; r++) begin
        x_count[k][r] = 0;
        known_count[k][r] = 0;
      end
    end
    if (!$value$plusargs("test=%s", test)) test = "both";
    void'($value$plusargs("bad=%s", bad));

    // A wrong expectation on purpose: CONTROL counted as set at power-on
    if (bad == "expect_defined") control_state = CONTROL_SET;

    $display("four-state test %s", test);
    $display("clocks: clk_core %0d ps, clk_cfg %0d ps", CORE_PERIOD, CFG_PERIOD);
    repeat (3) @(posedge clk_core);
    if (test == "both") test_both();
    else if (test == "alone") test_alone();
    else if (test == "traffic") test_traffic();
    else if (test == "core") test_core();
    else if (test == "cfg") test_cfg();
    else fail("unknown test name");
    repeat (8) @(posedge clk_core);
    summary();
    $finish;
  end

  // Flush the log now and then, as the simulator buffers it into a pipe
  always #(CORE_PERIOD * 50) $fflush;

  // Stop a hung run
  initial begin
    #(CORE_PERIOD * 40000);
    fail("watchdog expired");
    summary();
    $finish;
  end

endmodule
