// Four-state reset testbench

`timescale 1ps / 1ps

module rsu_four_state_tb;

  import rsu_pkg::*;

  localparam int CORE_PERIOD = 980;
  localparam int CFG_PERIOD = 4000;
  localparam int SHIFT_PERIOD = 10000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 6;
  localparam int SHIFT_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_HALF = 32'h3f00_0000;
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_TEN = 32'h4120_0000;
  localparam logic [31:0] FP_ELEVEN = 32'h4130_0000;
  localparam logic [31:0] FP_HUNDRED = 32'h42c8_0000;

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
  logic core_armed = 1'b0;
  logic cfg_armed = 1'b0;
  logic scan_armed = 1'b0;
  int checks = 0;
  int unknowns = 0;
  int errors = 0;
  int beats = 0;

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

  // Check the armed outputs
  task automatic flag(input logic value, input int which);
    checks++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        case (which)
          0: $display("UNKNOWN job_ready = %b at %0t ps", job_ready, $time);
          1: $display("UNKNOWN fill_ready = %b at %0t ps", fill_ready, $time);
          2: $display("UNKNOWN res_valid = %b at %0t ps", res_valid, $time);
          3: $display("UNKNOWN cfg_ack = %b at %0t ps", cfg_ack, $time);
          default: $display("UNKNOWN scan_out = %b at %0t ps", scan_out, $time);
        endcase
      end
    end
  endtask

  task automatic inspect();
    if (core_armed) begin
      flag(job_ready, 0);
      flag(fill_ready, 1);
      flag(res_valid, 2);
    end
    if (cfg_armed) begin
      flag(cfg_ack, 3);
    end
    if (scan_armed) begin
      flag(^scan_out, 4);
    end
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

  // Reset helpers, each held for its minimum length on both clocks
  task automatic assert_core();
    if (bad == "skip_reset") begin
      $display("skipping the core reset");
    end else begin
      rst_core_n = 1'b0;
    end
    core_armed = 1'b1;
    #1;
    inspect();
  endtask

  task automatic assert_cfg();
    rst_cfg_n = 1'b0;
    cfg_armed = 1'b1;
    #1;
    inspect();
  endtask

  task automatic hold_reset();
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk_core);
      repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
      #(CORE_RESET_CYCLES * CORE_PERIOD);
      #(CFG_RESET_CYCLES * CFG_PERIOD);
    join
  endtask

  task automatic release_core();
    @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
  endtask

  task automatic release_cfg();
    @(posedge clk_cfg);
    #100;
    rst_cfg_n = 1'b1;
  endtask

  task automatic reset_both();
    $display("assert both resets at %0t ps", $time);
    assert_core();
    assert_cfg();
    hold_reset();
    fork
      release_core();
      release_cfg();
    join
    $display("released both resets at %0t ps", $time);
  endtask

  task automatic reset_core();
    $display("assert rst_core_n alone at %0t ps", $time);
    assert_core();
    hold_reset();
    release_core();
    $display("released rst_core_n at %0t ps", $time);
  endtask

  task automatic reset_cfg();
    $display("assert rst_cfg_n alone at %0t ps", $time);
    assert_cfg();
    hold_reset();
    release_cfg();
    $display("released rst_cfg_n at %0t ps", $time);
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
  task automatic shift_phase();
    $display("shift for %0d cycles", SHIFT_CYCLES);
    core_armed = 1'b0;
    cfg_armed = 1'b0;
    @(negedge clk_core);
    shift = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_armed = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_core);
      scan_in = SCAN_CHAINS'(cycle * 7 + 3);
    end
    scan_armed = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    shift = 1'b0;
    scan_in = '0;
  endtask

  // Both resets together from the unknown state, then a scan shift and both again
  task automatic test_both();
    reset_both();
    one_job(14'h12);
    cfg_read(8'h14);
    shift_phase();
    reset_both();
    cfg_read(8'h00);
    one_job(14'h13);
  endtask

  // The core reset alone first, the register port still unknown
  task automatic test_core();
    reset_core();
    repeat (40) @(posedge clk_core);
    reset_cfg();
    one_job(14'h21);
    cfg_read(8'h14);
  endtask

  // The register-port reset alone first, the core still unknown
  task automatic test_cfg();
    reset_cfg();
    cfg_read(8'h00);
    reset_core();
    one_job(14'h31);
    cfg_read(8'h14);
  endtask

  // Each reset alone in mid-traffic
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
        #500;
        reset_cfg();
      end
    join
    cfg_read(8'h14);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "both";
    void'($value$plusargs("bad=%s", bad));
    $display("four-state test %s", test);
    repeat (3) @(posedge clk_core);
    if (test == "both") test_both();
    else if (test == "core") test_core();
    else if (test == "cfg") test_cfg();
    else if (test == "traffic") test_traffic();
    else fail("unknown test name");
    repeat (8) @(posedge clk_core);
    $display("four-state %s: %0d checks, %0d unknown, %0d errors", test, checks, unknowns, errors);
    $finish;
  end

  // Flush the log now and then, as the simulator buffers it into a pipe
  always #(CORE_PERIOD * 50) $fflush;

  // Stop a hung run
  initial begin
    #(CORE_PERIOD * 40000);
    fail("watchdog expired");
    $display("four-state %s: %0d checks, %0d unknown, %0d errors", test, checks, unknowns, errors);
    $finish;
  end

endmodule
