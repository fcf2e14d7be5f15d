// Top-level smoke testbench

`timescale 1ps / 1ps

module rsu_top_smoke_tb;

  import rsu_pkg::*;

  localparam int CORE_PERIOD = 980;
  localparam int CFG_PERIOD = 4000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 6;
  localparam int READY_EDGES = 6;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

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
  logic [SCAN_CHAINS-1:0] scan_out;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  logic [RES_W-1:0] beats [$];

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // Start the register clock out of phase with the core clock
  initial begin
    #1730;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Collect result beats
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (res_valid && res_ready) begin
      beats.push_back(res_data);
    end
  end

  // Stop a hung run
  initial begin
    #(CORE_PERIOD * 20000);
    $display("FAIL watchdog expired at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got === want) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", what, got, want);
    end
  endtask

  // Encode a real as FP32 (the test values are exact, so no rounding is needed)
  function automatic logic [31:0] fp(input real value);
    logic sign;
    int exponent;
    real scaled;
    if (value == 0.0) begin
      return 32'h0;
    end
    sign = value < 0.0;
    scaled = sign ? -value : value;
    exponent = 127;
    while (scaled >= 2.0) begin
      scaled = scaled / 2.0;
      exponent++;
    end
    while (scaled < 1.0) begin
      scaled = scaled * 2.0;
      exponent--;
    end
    return {sign, 8'(exponent), 23'(longint'((scaled - 1.0) * 8388608.0))};
  endfunction

  // Record i: every third one lies off the axis, the others sit on it with radius 0.5
  function automatic logic [127:0] record(input int i);
    if (i % 3 == 0) begin
      return {fp(0.5), fp(0.0), fp(50.0), fp(20.0)};
    end
    return {fp(0.5), fp(0.0), fp(0.0), fp(10.0 + i)};
  endfunction

  function automatic logic [JOB_W-1:0] job_word(input int tag, input int first, input int count,
                                                 input bit last, input bit swept);
    logic [JOB_W-1:0] word;
    word = '0;
    word[31:0] = fp(0.0);
    word[63:32] = fp(0.0);
    word[95:64] = fp(0.0);
    word[127:96] = fp(1.0);
    word[159:128] = fp(0.0);
    word[191:160] = fp(0.0);
    word[223:192] = fp(100.0);
    word[JOB_TAG_LSB +: TAG_W] = TAG_W'(tag);
    word[JOB_SWEPT] = swept;
    word[JOB_LAST] = last;
    word[JOB_FIRST_LSB +: PRIM_W] = PRIM_W'(first);
    word[JOB_COUNT_LSB +: 4] = 4'(count - 1);
    return word;
  endfunction

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic fill_pair(input int pair);
    @(posedge clk_core);
    #1;
    fill_valid = 1'b1;
    fill_addr = FILL_ADDR_W'(pair);
    fill_data = {record(2 * pair + 1), record(2 * pair)};
    do @(posedge clk_core); while (!fill_ready);
    #1;
    fill_valid = 1'b0;
  endtask

  // Offer a job and count the edges until it transfers
  task automatic offer_job(input logic [JOB_W-1:0] word, output int waited);
    @(posedge clk_core);
    #1;
    job_valid = 1'b1;
    job_data = word;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (!job_ready);
    #1;
    job_valid = 1'b0;
  endtask

  task automatic send_job(input logic [JOB_W-1:0] word);
    int waited;
    offer_job(word, waited);
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int latency);
    @(posedge clk_cfg);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    latency = 0;
    do begin
      @(posedge clk_cfg);
      latency++;
    end while (!cfg_ack && latency < 50);
    rdata = cfg_rdata;
    #1;
    cfg_req = 1'b0;
    do @(posedge clk_cfg); while (cfg_ack);
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] rdata);
    int latency;
    cfg_access(1'b0, addr, '0, rdata, latency);
    $display("read %02h = %08h after %0d clk_cfg cycles", addr, rdata, latency);
  endtask

  task automatic cfg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    int latency;
    cfg_access(1'b1, addr, wdata, unused, latency);
  endtask

  task automatic wait_results(input int count);
    int waited = 0;
    while (beats.size() < count && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // Count the clk_core edges after the release of rst_core_n until fill_ready rises
  // job_ready rises only for an offered job, so it is checked when a job is sent.
  task automatic core_release(output int ready_after);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    ready_after = 0;
    while (!fill_ready && ready_after < 100) begin
      @(posedge clk_core);
      #1;
      ready_after++;
    end
  endtask

  initial begin
    logic [31:0] value;
    int ready_after;
    int waited;
    int expect_hits [$];

    // Reset both domains together
    $display("reset both domains");
    core_cycles(CORE_RESET_CYCLES);
    check("job_ready low in reset", job_ready, 0);
    check("fill_ready low in reset", fill_ready, 0);
    check("res_valid low in reset", res_valid, 0);
    check("cfg_ack low in reset", cfg_ack, 0);
    @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    core_release(ready_after);
    $display("fill_ready %0d clk_core edges after the core reset release", ready_after);
    check("fill_ready after the expected edges", ready_after, READY_EDGES);
    check("job_ready low without an offered job", job_ready, 0);

    // Identify the unit
    cfg_read(8'h00, value);
    check("ID", value, 32'h5253_5501);
    cfg_read(8'h04, value);
    check("CONFIG", value, {16'b0, 4'd8, 4'd4, 4'd8, 4'(MULS)});
    cfg_read(8'h08, value);
    check("CONTROL after reset", value, 32'h7);

    // Fill records 0 to 19 and 4094 to 4095
    $display("fill records");
    for (int p = 0; p < 10; p++) begin
      fill_pair(p);
    end
    fill_pair(2047);
    core_cycles(4);

    // One ray in two leaves: 13 hits, so the list keeps the 8 nearest and overflows
    $display("send ray 0x123 in two leaves");
    offer_job(job_word(32'h123, 0, 16, 1'b0, 1'b0), waited);
    check("job transfers on the second edge after job_valid", waited, 2);
    send_job(job_word(32'h123, 16, 4, 1'b1, 1'b0));
    wait_results(8);
    check("ray 0x123 beats", beats.size(), 8);
    for (int i = 1; i < 20; i++) begin
      if (i % 3 != 0) begin
        expect_hits.push_back(i);
      end
    end
    for (int n = 0; n < 8 && n < beats.size(); n++) begin
      logic [RES_W-1:0] want;
      want = '0;
      want[31:0] = fp(9.5 + expect_hits[n]);
      want[RES_PRIM_LSB +: PRIM_W] = PRIM_W'(expect_hits[n]);
      want[RES_TAG_LSB +: TAG_W] = TAG_W'(32'h123);
      want[RES_ENTRY_LSB +: 3] = 3'(n);
      want[RES_OVERFLOW] = 1'b1;
      want[RES_HIT] = 1'b1;
      want[RES_LAST] = n == 7;
      check($sformatf("ray 0x123 beat %0d", n), beats[n], want);
    end
    beats.delete();

    // A ray without hits over a leaf that wraps from record 4095 to record 0
    $display("send ray 0x55 over records 4095 and 0");
    send_job(job_word(32'h55, 4095, 2, 1'b1, 1'b0));
    wait_results(1);
    check("ray 0x55 beats", beats.size(), 1);
    if (beats.size() > 0) begin
      logic [RES_W-1:0] want;
      want = '0;
      want[RES_TAG_LSB +: TAG_W] = TAG_W'(32'h55);
      want[RES_LAST] = 1'b1;
      check("ray 0x55 beat", beats[0], want);
    end
    beats.delete();
    core_cycles(8);

    // Read the counters and clear ERROR
    cfg_read(8'h14, value);
    check("JOBS", value, 3);
    cfg_read(8'h18, value);
    check("TESTS", value, 22);
    cfg_read(8'h1C, value);
    check("HITS", value, 13);
    cfg_read(8'h20, value);
    check("LISTS", value, 2);
    cfg_read(8'h0C, value);
    check("STATUS idle", value, 32'h40);
    cfg_read(8'h10, value);
    check("ERROR index wrap", value, 32'h2);
    cfg_write_word(8'h10, 32'h2);
    cfg_read(8'h10, value);
    check("ERROR cleared", value, 32'h0);

    // Reset the core alone
    $display("reset the core alone");
    cfg_write_word(8'h08, 32'h3);
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    #1;
    check("job_ready falls with reset", job_ready, 0);
    check("fill_ready falls with reset", fill_ready, 0);
    cfg_read(8'h0C, value);
    check("STATUS in core reset", value, 32'h20);
    cfg_read(8'h14, value);
    check("JOBS in core reset", value, 0);
    core_cycles(CORE_RESET_CYCLES);
    core_release(ready_after);
    $display("fill_ready %0d clk_core edges after the core reset release", ready_after);
    check("fill_ready after the expected edges after core reset", ready_after, READY_EDGES);
    cfg_read(8'h14, value);
    check("JOBS after core reset", value, 0);
    cfg_read(8'h08, value);
    check("CONTROL kept by core reset", value, 32'h3);

    // Run one ray after refilling its records
    for (int p = 0; p < 2; p++) begin
      fill_pair(p);
    end
    core_cycles(4);
    send_job(job_word(32'h7, 1, 2, 1'b1, 1'b0));
    wait_results(2);
    check("ray 0x7 beats", beats.size(), 2);
    if (beats.size() == 2) begin
      check("ray 0x7 nearest", beats[0][31:0], fp(10.5));
      check("ray 0x7 last", beats[1][RES_LAST], 1);
    end
    beats.delete();

    // Reset the register clock domain alone
    $display("reset the register domain alone");
    @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b0;
    #1;
    check("cfg_ack falls with reset", cfg_ack, 0);
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    #1;
    rst_cfg_n = 1'b1;
    cfg_read(8'h08, value);
    check("CONTROL after cfg reset", value, 32'h7);
    cfg_read(8'h14, value);
    check("JOBS kept by cfg reset", value, 1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
