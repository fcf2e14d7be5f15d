// Lane testbench

module rsu_lane_tb;

  parameter int MULS = rsu_pkg::MULS;
  parameter int MAX_TESTS = 40000;

  logic clk;
  logic rst_n;
  logic cg_enable;
  logic hold;
  logic test_valid;
  logic test_ready;
  logic [223:0] test_ray;
  logic [127:0] test_rec0;
  logic [127:0] test_rec1;
  logic [1:0] test_ctx;
  logic [7:0] test_row;
  logic test_bank;
  logic test_swept;
  logic tok_valid;
  logic [44:0] tok_data;

  rsu_lane #(
    .MULS (MULS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .cg_enable  (cg_enable),
    .hold       (hold),
    .test_valid (test_valid),
    .test_ready (test_ready),
    .test_ray   (test_ray),
    .test_rec0  (test_rec0),
    .test_rec1  (test_rec1),
    .test_ctx   (test_ctx),
    .test_row   (test_row),
    .test_bank  (test_bank),
    .test_swept (test_swept),
    .tok_valid  (tok_valid),
    .tok_data   (tok_data)
  );

  // Stimulus, one test per line
  logic fresh [MAX_TESTS];
  int gap [MAX_TESTS];
  logic swept [MAX_TESTS];
  logic [1:0] ctx [MAX_TESTS];
  logic [7:0] row [MAX_TESTS];
  logic bank [MAX_TESTS];
  logic [223:0] ray [MAX_TESTS];
  logic [127:0] rec0 [MAX_TESTS];
  logic [127:0] rec1 [MAX_TESTS];
  int tests;

  string stim_name;
  string out_name;
  int hold_percent;
  int seed;
  int out_file;

  task automatic load_stimulus();
    int file;
    int got;
    logic [31:0] word [15];
    int f_fresh;
    int f_gap;
    int f_swept;
    int f_ctx;
    int f_row;
    int f_bank;
    file = $fopen(stim_name, "r");
    if (file == 0) begin
      $display("FATAL cannot open %s", stim_name);
      $finish;
    end
    tests = 0;
    while (!$feof(file) && tests < MAX_TESTS) begin
      got = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                    f_fresh, f_gap, f_swept, f_ctx, f_row, f_bank,
                    word[0], word[1], word[2], word[3], word[4], word[5], word[6],
                    word[7], word[8], word[9], word[10], word[11], word[12], word[13], word[14]);
      if (got == 21) begin
        fresh[tests] = f_fresh[0];
        gap[tests] = f_gap;
        swept[tests] = f_swept[0];
        ctx[tests] = f_ctx[1:0];
        row[tests] = f_row[7:0];
        bank[tests] = f_bank[0];
        ray[tests] = {word[6], word[5], word[4], word[3], word[2], word[1], word[0]};
        rec0[tests] = {word[10], word[9], word[8], word[7]};
        rec1[tests] = {word[14], word[13], word[12], word[11]};
        tests++;
      end
    end
    $fclose(file);
  endtask

  // Clock and reset
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  longint cycle;
  int next;
  int waited;
  int tokens;
  int issued [4];
  int returned [4];
  int errors;
  longint last_event;
  logic take;
  int upcoming;
  logic ready_to_send;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) stim_name = "stim.txt";
    if (!$value$plusargs("out=%s", out_name)) out_name = "tokens.txt";
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gating=%d", cg_enable)) cg_enable = 1'b1;
    void'($urandom(seed));
    load_stimulus();
    $display("lane bench: MULS=%0d tests=%0d hold=%0d%% gating=%0d", MULS, tests, hold_percent, cg_enable);
    out_file = $fopen(out_name, "w");
    rst_n = 1'b0;
    hold = 1'b0;
    test_valid = 1'b0;
    test_ray = '0;
    test_rec0 = '0;
    test_rec1 = '0;
    test_ctx = '0;
    test_row = '0;
    test_bank = 1'b0;
    test_swept = 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
  end

  // A test that brings a new ray for its context waits until no test of that context is
  // left in the lane, as the slice guarantees
  always_comb begin
    take = test_valid & test_ready;
    upcoming = next + (take ? 1 : 0);
    ready_to_send = 1'b0;
    if (upcoming < tests) begin
      ready_to_send = (waited >= gap[upcoming]) || (take && gap[upcoming] == 0);
      if (fresh[upcoming]) begin
        if (issued[ctx[upcoming]] != returned[ctx[upcoming]] || (take && ctx[next] == ctx[upcoming])) begin
          ready_to_send = 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      next <= 0;
      waited <= 0;
      tokens <= 0;
      errors <= 0;
      last_event <= 0;
      for (int c = 0; c < 4; c++) begin
        issued[c] <= 0;
        returned[c] <= 0;
      end
    end else begin
      cycle <= cycle + 1;

      // protocol checks
      if ($isunknown(test_ready) || $isunknown(tok_valid)) begin
        $display("ERROR cycle %0d: unknown test_ready or tok_valid", cycle);
        errors <= errors + 1;
      end
      if (hold && test_ready) begin
        $display("ERROR cycle %0d: test_ready during hold", cycle);
        errors <= errors + 1;
      end
      if (hold && tok_valid) begin
        $display("ERROR cycle %0d: tok_valid during hold", cycle);
        errors <= errors + 1;
      end

      // log transfers
      if (take) begin
        $fwrite(out_file, "A %0d %0d\n", next, cycle);
        issued[ctx[next]] <= issued[ctx[next]] + 1;
        next <= next + 1;
        last_event <= cycle;
      end
      if (tok_valid) begin
        $fwrite(out_file, "T %0d %h\n", cycle, tok_data);
        returned[tok_data[44:43]] <= returned[tok_data[44:43]] + 1;
        tokens <= tokens + 1;
        last_event <= cycle;
      end

      // drive the next test
      hold <= ($urandom % 100) < hold_percent;
      if (test_valid && !take) begin
        test_valid <= 1'b1;
      end else if (ready_to_send) begin
        test_valid <= 1'b1;
        test_ray <= ray[upcoming];
        test_rec0 <= rec0[upcoming];
        test_rec1 <= rec1[upcoming];
        test_ctx <= ctx[upcoming];
        test_row <= row[upcoming];
        test_bank <= bank[upcoming];
        test_swept <= swept[upcoming];
        waited <= 0;
      end else begin
        test_valid <= 1'b0;
        waited <= take ? 0 : waited + 1;
      end

      // finish when every token is back, or on a stall
      if (tokens == tests && next == tests) begin
        $fwrite(out_file, "E %0d %0d\n", cycle, errors);
        $fclose(out_file);
        $display("lane bench: done at cycle %0d, %0d tokens, %0d protocol errors", cycle, tokens, errors);
        $finish;
      end
      if (cycle - last_event > 5000) begin
        $fwrite(out_file, "E %0d %0d\n", cycle, errors + 1);
        $fclose(out_file);
        $display("lane bench: stalled at cycle %0d after %0d accepts and %0d tokens", cycle, next, tokens);
        $finish;
      end
    end
  end

endmodule
