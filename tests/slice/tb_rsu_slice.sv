// Slice testbench

`timescale 1ns / 1ps

module tb_rsu_slice;

  import rsu_pkg::*;

  localparam int FILL_LATENCY = 2;
  localparam int READ_LATENCY = 2;
  localparam int RESET_CYCLES = 16;
  localparam int RAY_POOL = 8;
  localparam int BEAT_POOL = 512;
  localparam int DRAIN_LIMIT = 20000;

  // The lane holds once the withheld credits and the 4-entry token queue have
  // taken 8 tokens. Each of those tests can wait up to 216 cycles for a program
  // switch at MULS = 2, and the last one then takes 200 cycles as a swept pair.
  // Up to 15 more tests are then inside the lane (83 cycles at one sphere every
  // 6), so 40 records leave enough to fill the record queue behind it.
  localparam int HOLD_LIMIT = 8 * 216 + 200;
  localparam int HOLD_RECORDS = 40;

  typedef struct {
    logic [1:0]       ctx;
    logic [7:0]       row;
    logic             bank;
    logic             swept;
    int unsigned      sent;
    bit               tested;
    logic [RAY_W-1:0] ray;
    logic [REC_W-1:0] rec0;
    logic [REC_W-1:0] rec1;
  } record_t;

  typedef struct {
    logic [1:0]       ctx;
    logic [RAY_W-1:0] data;
  } ray_t;

  typedef struct {
    logic [7:0]        row;
    logic [FILL_W-1:0] data;
    int unsigned       sent;
  } fill_t;

  // Clock and ports
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                test_mode = 1'b0;
  logic                cg_enable = 1'b1;
  logic                ray_pre = 1'b0;
  logic [1:0]          ray_pre_ctx = '0;
  logic [RAY_W-1:0]    ray_data = '0;
  logic                rec_pre = 1'b0;
  logic [RECBUS_W-1:0] rec_data = '0;
  logic                rec_credit;
  logic                fill_pre = 1'b0;
  logic [7:0]          fill_row = '0;
  logic [FILL_W-1:0]   fill_data = '0;
  logic                tok_pre;
  logic [TOK_W-1:0]    tok_data;
  logic                tok_credit = 1'b0;
  logic                scan_out;

  always #5 clk = ~clk;

  rsu_slice u_slice (
    .clk_core    (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (1'b0),
    .scan_out    (scan_out),
    .cg_enable   (cg_enable),
    .ray_pre     (ray_pre),
    .ray_pre_ctx (ray_pre_ctx),
    .ray_data    (ray_data),
    .rec_pre     (rec_pre),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .fill_pre    (fill_pre),
    .fill_row    (fill_row),
    .fill_data   (fill_data),
    .tok_pre     (tok_pre),
    .tok_data    (tok_data),
    .tok_credit  (tok_credit)
  );

  // Stimulus pools written by the runner
  logic [RAY_W-1:0]  ray_pool [RAY_POOL];
  logic [FILL_W-1:0] beat_pool [BEAT_POOL];

  // Testbench state
  int unsigned  edge_count = 0;
  int           errors = 0;
  string        scenario;
  ray_t         ray_queue [$];
  record_t      rec_queue [$];
  fill_t        fill_queue [$];
  record_t      outstanding [$];
  fill_t        writes_due [$];
  int unsigned  credit_due [$];
  logic [RAY_W-1:0] ray_now [CONTEXTS];
  logic [REC_W-1:0] even_now [ROWS];
  logic [REC_W-1:0] odd_now [ROWS];
  logic [REC_W-1:0] even_prev [ROWS];
  logic [REC_W-1:0] odd_prev [ROWS];
  int unsigned  fill_sent [ROWS];
  int           rec_credits = REC_CREDITS;
  int           tok_out = 0;
  int           tokens = 0;
  int           tests = 0;
  int           hits = 0;
  bit           withhold = 1'b0;
  bit           in_reset = 1'b1;
  int           reset_edges = 0;
  bit           credits_ran_out = 1'b0;
  bit           hold_seen = 1'b0;
  int           hold_edges = 0;
  int           read_edge = -1;
  int           min_write_gap = 1000;
  int           max_write_gap = 0;
  logic         tok_pre_seen = 1'b0;
  ray_t         ray_next;
  record_t      rec_next;
  fill_t        fill_next;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %0d: %s", edge_count, text);
    end
  endtask

  // Count edges
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Drive the spine side of each bus
  always @(posedge clk) begin
    ray_data <= {RAY_W / 32 {$urandom}};
    rec_data <= RECBUS_W'($urandom);
    fill_row <= 8'($urandom);
    fill_data <= {FILL_W / 32 {$urandom}};
    if (ray_pre) begin
      ray_data <= ray_next.data;
    end
    if (rec_pre) begin
      rec_data <= {rec_next.swept, rec_next.ctx, rec_next.row, rec_next.bank};
    end
    if (fill_pre) begin
      fill_row <= fill_next.row;
      fill_data <= fill_next.data;
    end

    ray_pre <= 1'b0;
    rec_pre <= 1'b0;
    fill_pre <= 1'b0;
    ray_pre_ctx <= 2'($urandom);
    if (!in_reset) begin
      if (ray_queue.size() > 0) begin
        ray_next = ray_queue.pop_front();
        ray_pre <= 1'b1;
        ray_pre_ctx <= ray_next.ctx;
        ray_now[ray_next.ctx] = ray_next.data;
      end
      if (rec_queue.size() > 0 && rec_credits > 0) begin
        rec_next = rec_queue.pop_front();
        rec_next.sent = edge_count + 1;
        rec_pre <= 1'b1;
        rec_credits--;
        outstanding.push_back(rec_next);
      end
      if (fill_queue.size() > 0) begin
        fill_next = fill_queue.pop_front();
        fill_next.sent = edge_count + 1;
        fill_pre <= 1'b1;
        even_prev[fill_next.row] = even_now[fill_next.row];
        odd_prev[fill_next.row] = odd_now[fill_next.row];
        even_now[fill_next.row] = fill_next.data[REC_W-1:0];
        odd_now[fill_next.row] = fill_next.data[FILL_W-1:REC_W];
        fill_sent[fill_next.row] = edge_count + 1;
        writes_due.push_back(fill_next);
      end
    end
    if (rec_credits == 0) begin
      credits_ran_out = 1'b1;
    end
  end

  // Return token credits after a short random delay
  always @(posedge clk) begin
    tok_credit <= 1'b0;
    if (!in_reset && !withhold && credit_due.size() > 0 && credit_due[0] <= edge_count) begin
      void'(credit_due.pop_front());
      tok_credit <= 1'b1;
      tok_out--;
    end
  end

  // Clear the addressed word before each write, because the kit model ORs write data into the old word
  always @(negedge clk) begin
    if (u_slice.u_bank_even.u_ram.ce_in && u_slice.u_bank_even.u_ram.we_in) begin
      u_slice.u_bank_even.u_ram.mem[u_slice.u_bank_even.u_ram.addr_in] = '0;
    end
    if (u_slice.u_bank_odd.u_ram.ce_in && u_slice.u_bank_odd.u_ram.we_in) begin
      u_slice.u_bank_odd.u_ram.mem[u_slice.u_bank_odd.u_ram.addr_in] = '0;
    end
  end

  // Check bank accesses
  always @(posedge clk) begin
    logic even_ce;
    logic odd_ce;
    logic even_we;
    logic odd_we;
    fill_t due;
    int gap;
    even_ce = u_slice.u_bank_even.u_ram.ce_in;
    odd_ce = u_slice.u_bank_odd.u_ram.ce_in;
    even_we = u_slice.u_bank_even.u_ram.we_in;
    odd_we = u_slice.u_bank_odd.u_ram.we_in;
    if (test_mode && (even_ce || odd_ce)) begin
      fail("bank enabled in test mode");
    end
    if (reset_edges >= 1 && (even_ce || odd_ce)) begin
      fail("bank enabled during reset");
    end
    if ((even_ce && even_we) != (odd_ce && odd_we)) begin
      fail("fill beat did not write both banks");
    end
    if (even_ce && even_we) begin
      if (writes_due.size() == 0) begin
        fail("bank write without a fill beat");
      end else begin
        due = writes_due.pop_front();
        gap = int'(edge_count) - int'(due.sent);
        if (gap < min_write_gap) begin
          min_write_gap = gap;
        end
        if (gap > max_write_gap) begin
          max_write_gap = gap;
        end
        if (gap != FILL_LATENCY) begin
          fail($sformatf("fill latency %0d", gap));
        end
        if (u_slice.u_bank_even.u_ram.addr_in != due.row) begin
          fail($sformatf("fill row %0d, expected %0d", u_slice.u_bank_even.u_ram.addr_in, due.row));
        end
        if (u_slice.u_bank_even.u_ram.wd_in != due.data[REC_W-1:0] || u_slice.u_bank_odd.u_ram.wd_in != due.data[FILL_W-1:REC_W]) begin
          fail($sformatf("fill data of row %0d", due.row));
        end
      end
    end
    if ((even_ce && !even_we) || (odd_ce && !odd_we)) begin
      if (read_edge < 0) begin
        read_edge = int'(edge_count);
      end
    end
  end

  // Check every test that enters the lane
  always @(posedge clk) begin
    int k;
    logic [REC_W-1:0] now0;
    logic [REC_W-1:0] prev0;
    bit fresh;
    bit stale;
    if (u_slice.u_lane.hold) begin
      hold_seen = 1'b1;
    end
    if (u_slice.u_lane.test_valid && u_slice.u_lane.test_ready) begin
      k = -1;
      foreach (outstanding[i]) begin
        if (k < 0 && !outstanding[i].tested && outstanding[i].ctx == u_slice.u_lane.test_ctx && outstanding[i].row == u_slice.u_lane.test_row && outstanding[i].bank == u_slice.u_lane.test_bank && outstanding[i].swept == u_slice.u_lane.test_swept) begin
          k = i;
        end
      end
      if (k < 0) begin
        fail($sformatf("test of an unknown record ctx %0d row %0d bank %0d", u_slice.u_lane.test_ctx, u_slice.u_lane.test_row, u_slice.u_lane.test_bank));
      end else begin
        outstanding[k].tested = 1'b1;
        outstanding[k].ray = u_slice.u_lane.test_ray;
        outstanding[k].rec0 = u_slice.u_lane.test_rec0;
        outstanding[k].rec1 = u_slice.u_lane.test_rec1;
        now0 = (outstanding[k].bank && !outstanding[k].swept) ? odd_now[outstanding[k].row] : even_now[outstanding[k].row];
        prev0 = (outstanding[k].bank && !outstanding[k].swept) ? odd_prev[outstanding[k].row] : even_prev[outstanding[k].row];
        fresh = u_slice.u_lane.test_rec0 == now0;
        stale = u_slice.u_lane.test_rec0 == prev0;
        if (outstanding[k].swept) begin
          fresh = fresh && u_slice.u_lane.test_rec1 == odd_now[outstanding[k].row];
          stale = stale && u_slice.u_lane.test_rec1 == odd_prev[outstanding[k].row];
        end
        if (u_slice.u_lane.test_ray != ray_now[outstanding[k].ctx]) begin
          fail($sformatf("ray of context %0d", outstanding[k].ctx));
        end
        if (!fresh && !(stale && outstanding[k].sent < fill_sent[outstanding[k].row])) begin
          fail($sformatf("record data of row %0d bank %0d swept %0d", outstanding[k].row, outstanding[k].bank, outstanding[k].swept));
        end
        tests++;
      end
    end
  end

  // Collect tokens at the boundary
  always @(posedge clk) begin
    int k;
    logic [TOK_W-1:0] token;
    tok_pre_seen <= tok_pre;
    if (reset_edges >= 2 && (tok_pre || rec_credit)) begin
      fail("output pulse during reset");
    end
    if (tok_pre && !in_reset) begin
      tok_out++;
      if (tok_out > TOK_CREDITS) begin
        fail("token sent without a credit");
      end
    end
    if (rec_credit && !in_reset) begin
      rec_credits++;
      if (rec_credits > REC_CREDITS) begin
        fail("record credit beyond the queue size");
      end
    end
    if (tok_pre_seen && !in_reset) begin
      token = tok_data;
      k = -1;
      foreach (outstanding[i]) begin
        if (k < 0 && outstanding[i].tested && outstanding[i].ctx == token[TOK_CTX_LSB +: 2] && outstanding[i].row == token[TOK_ROW_LSB +: 8] && outstanding[i].bank == token[TOK_BANK] && outstanding[i].swept == token[TOK_PAIR]) begin
          k = i;
        end
      end
      if (k < 0) begin
        fail($sformatf("unexpected token %h", token));
      end else begin
        if (!token[TOK_HIT] && token[31:0] != '0) begin
          fail("miss token with a distance");
        end
        $display("PAIR %0d %h %h %h %h", outstanding[k].swept, outstanding[k].ray, outstanding[k].rec0, outstanding[k].rec1, token);
        outstanding.delete(k);
        tokens++;
        if (token[TOK_HIT]) begin
          hits++;
        end
      end
      credit_due.push_back(edge_count + 1 + ($urandom % 4));
    end
  end

  // Count reset edges and edges of one gated clock
  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge u_slice.u_banks.hold_gclk) begin
    hold_edges++;
  end

  // Wait a number of cycles; scenarios act on the falling edge so that they never race the driver
  task automatic step(input int n);
    repeat (n) @(negedge clk);
  endtask

  // Apply a reset of the given length, releasing it so that the driver may send in the first cycle after it
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    step(cycles);
    rst_n = 1'b1;
    ray_queue.delete();
    rec_queue.delete();
    fill_queue.delete();
    outstanding.delete();
    writes_due.delete();
    credit_due.delete();
    rec_credits = REC_CREDITS;
    tok_out = 0;
    withhold = 1'b0;
    in_reset = 1'b0;
  endtask

  // Queue a ray broadcast
  task automatic send_ray(input int ctx, input int index);
    ray_t r;
    r.ctx = 2'(ctx);
    r.data = ray_pool[index % RAY_POOL];
    ray_queue.push_back(r);
  endtask

  // Queue a fill beat from the pool
  task automatic send_fill(input int row, input int index);
    fill_t f;
    f.row = 8'(row);
    f.data = beat_pool[index % BEAT_POOL];
    f.sent = 0;
    fill_queue.push_back(f);
  endtask

  // Queue a record
  task automatic send_record(input int ctx, input int row, input int bank, input int swept);
    record_t r;
    r.ctx = 2'(ctx);
    r.row = 8'(row);
    r.bank = swept != 0 ? 1'b0 : 1'(bank);
    r.swept = 1'(swept);
    r.sent = 0;
    r.tested = 1'b0;
    rec_queue.push_back(r);
  endtask

  // Wait until every queued transfer has completed and every credit is back
  task automatic drain();
    int n;
    n = 0;
    while ((ray_queue.size() + rec_queue.size() + fill_queue.size() + outstanding.size() + writes_due.size() + credit_due.size() > 0 || tok_out > 0 || rec_credits != REC_CREDITS) && n < DRAIN_LIMIT) begin
      @(negedge clk);
      n++;
    end
    if (n >= DRAIN_LIMIT) begin
      fail($sformatf("no progress: %0d records outstanding, %0d record credits", outstanding.size(), rec_credits));
    end
  endtask

  // Fill rows first..first+count-1 from the pool
  task automatic fill_rows(input int first, input int count, input int offset);
    for (int i = 0; i < count; i++) begin
      send_fill(first + i, offset + i);
      if ($urandom % 3 == 0) begin
        step(1 + $urandom % 3);
      end
    end
    drain();
  endtask

  // Send random records to valid rows
  task automatic random_records(input int count, input int first, input int rows, input int swept_share);
    for (int i = 0; i < count; i++) begin
      send_record($urandom % CONTEXTS, first + $urandom % rows, $urandom % 2, ($urandom % 100) < swept_share);
      if ($urandom % 4 == 0) begin
        step(1 + $urandom % 6);
      end
    end
  endtask

  // Broadcast a ray to every context
  task automatic all_rays(input int offset);
    for (int c = 0; c < CONTEXTS; c++) begin
      send_ray(c, offset + c);
    end
    step(2);
  endtask

  // Scenarios
  task automatic run_fill();
    fill_rows(0, 40, 0);
    for (int i = 0; i < 40; i++) begin
      if (u_slice.u_bank_even.u_ram.mem[i] != beat_pool[i][REC_W-1:0] || u_slice.u_bank_odd.u_ram.mem[i] != beat_pool[i][FILL_W-1:REC_W]) begin
        fail($sformatf("bank contents of row %0d", i));
      end
    end
    for (int i = 0; i < 24; i++) begin
      send_fill(100 + i, 40 + i);
    end
    drain();
    for (int i = 0; i < 8; i++) begin
      send_fill(100 + i, 200 + i);
    end
    drain();
    all_rays(0);
    for (int i = 0; i < 24; i++) begin
      send_record(i % CONTEXTS, 100 + i, i % 2, 0);
    end
    random_records(24, 0, 40, 25);
    drain();
  endtask

  task automatic run_rays();
    fill_rows(0, 32, 64);
    all_rays(0);
    random_records(32, 0, 32, 20);
    drain();
    send_ray(2, 5);
    send_ray(0, 6);
    step(3);
    random_records(32, 0, 32, 20);
    drain();
    for (int i = 0; i < 16; i++) begin
      send_ray(i % CONTEXTS, i + 1);
      step(2);
      send_record(i % CONTEXTS, i, 0, 0);
      send_record(i % CONTEXTS, i + 1, 1, 0);
      drain();
    end
  endtask

  task automatic run_banks();
    fill_rows(0, 64, 100);
    all_rays(2);
    step(4);
    read_edge = -1;
    send_record(1, 7, 1, 0);
    step(5);
    if (outstanding.size() != 1 || read_edge < 0 || read_edge - int'(outstanding[0].sent) != READ_LATENCY) begin
      fail($sformatf("read latency %0d", read_edge - int'(outstanding[0].sent)));
    end else begin
      $display("read latency %0d", read_edge - int'(outstanding[0].sent));
    end
    drain();
    for (int i = 0; i < 16; i++) begin
      send_record(i % CONTEXTS, i, 0, 0);
      send_record(i % CONTEXTS, i, 1, 0);
      send_record(i % CONTEXTS, i + 16, 0, 1);
    end
    random_records(80, 0, 64, 30);
    drain();
  endtask

  task automatic run_race();
    int row;
    fill_rows(0, 16, 300);
    all_rays(4);
    row = 32;
    for (int swept = 0; swept < 2; swept++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        drain();
        if (offset < 0) begin
          send_record(offset + 3, row, swept == 0 ? row % 2 : 0, swept);
          step(-offset);
          send_fill(row, 320 + row);
        end else begin
          send_fill(row, 320 + row);
          step(offset);
          send_record(offset % CONTEXTS, row, swept == 0 ? row % 2 : 0, swept);
        end
        row++;
      end
    end
    drain();
    for (int i = 0; i < 12; i++) begin
      send_record(i % CONTEXTS, i, i % 2, i % 3 == 0);
    end
    for (int i = 0; i < 24; i++) begin
      send_fill(40 + i, 400 + i);
    end
    random_records(16, 40, 24, 30);
    drain();
    for (int i = 0; i < 8; i++) begin
      send_fill(i, 450 + i);
      send_record(i % CONTEXTS, i, i % 2, 0);
      send_record(i % CONTEXTS, i, 0, 1);
    end
    drain();
  endtask

  task automatic run_credits();
    fill_rows(0, 32, 20);
    all_rays(1);
    for (int i = 0; i < 60; i++) begin
      send_record(i % CONTEXTS, i % 32, (i / 2) % 2, i % 5 == 0);
    end
    drain();
    if (!credits_ran_out) begin
      fail("record credits never ran out");
    end
  endtask

  task automatic run_backpressure();
    int seen;
    int waited;
    fill_rows(0, 32, 60);
    all_rays(3);
    withhold = 1'b1;
    random_records(HOLD_RECORDS, 0, 32, 20);
    waited = 0;
    while (!hold_seen && waited < HOLD_LIMIT) begin
      step(1);
      waited++;
    end
    if (hold_seen) begin
      $display("lane held after %0d cycles", waited);
    end

    // let the record queue fill behind the held lane
    step(REC_CREDITS + READ_LATENCY + 4);
    seen = tokens;
    if (seen != TOK_CREDITS) begin
      fail($sformatf("%0d tokens left with credits withheld", seen));
    end
    if (!hold_seen) begin
      fail($sformatf("lane never held in %0d cycles", HOLD_LIMIT));
    end
    if (rec_credits != 0) begin
      fail("record queue did not fill behind the held lane");
    end
    withhold = 1'b0;
    drain();
    withhold = 1'b1;
    hold_seen = 1'b0;
    random_records(20, 0, 32, 0);
    step(300);
    withhold = 1'b0;
    random_records(20, 0, 32, 50);
    drain();
  endtask

  task automatic run_reset();
    fill_rows(0, 32, 80);
    all_rays(5);
    random_records(40, 0, 32, 25);
    for (int i = 0; i < 10; i++) begin
      send_fill(64 + i, 120 + i);
    end
    step(30 + $urandom % 20);
    apply_reset(RESET_CYCLES);
    send_fill(70, 140);
    send_ray(0, 7);
    send_record(0, 70, 1, 0);
    step(1);
    send_record(0, 70, 0, 1);
    drain();
    fill_rows(0, 32, 160);
    all_rays(6);
    random_records(40, 0, 32, 25);
    step(20 + $urandom % 10);
    apply_reset(RESET_CYCLES);
    fill_rows(0, 16, 200);
    all_rays(1);
    withhold = 1'b1;
    random_records(20, 0, 16, 25);
    step(100);
    apply_reset(RESET_CYCLES);
    for (int i = 0; i < 16; i++) begin
      send_fill(i, 220 + i);
    end
    step(1);
    apply_reset(RESET_CYCLES);
    fill_rows(0, 16, 240);
    all_rays(2);
    random_records(32, 0, 16, 25);
    drain();
  endtask

  // Count gated edges of the holding register over idle cycles
  task automatic idle_edges(output int n);
    int start;
    step(2);
    start = hold_edges;
    step(10);
    n = hold_edges - start;
  endtask

  task automatic run_nogate();
    int n;
    idle_edges(n);
    if (n != 0) begin
      fail($sformatf("idle gate passed %0d edges", n));
    end
    cg_enable = 1'b0;
    idle_edges(n);
    if (n != 10) begin
      fail($sformatf("gate passed %0d of 10 edges with gating disabled", n));
    end
    fill_rows(0, 32, 260);
    all_rays(3);
    random_records(48, 0, 32, 25);
    drain();
    cg_enable = 1'b1;
    test_mode = 1'b1;
    idle_edges(n);
    if (n != 10) begin
      fail($sformatf("gate passed %0d of 10 edges in test mode", n));
    end
    send_fill(200, 1);
    step(6);
    test_mode = 1'b0;
    writes_due.delete();
    step(2);
    random_records(24, 0, 32, 25);
    drain();
  endtask

  initial begin
    string path;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "fill";
    end
    if (!$value$plusargs("rays=%s", path)) begin
      path = "rays.hex";
    end
    $readmemh(path, ray_pool);
    if (!$value$plusargs("beats=%s", path)) begin
      path = "beats.hex";
    end
    $readmemh(path, beat_pool);
    for (int i = 0; i < ROWS; i++) begin
      u_slice.u_bank_even.u_ram.mem[i] = '0;
      u_slice.u_bank_odd.u_ram.mem[i] = '0;
      even_now[i] = '0;
      odd_now[i] = '0;
      even_prev[i] = '0;
      odd_prev[i] = '0;
      fill_sent[i] = 0;
    end
    $display("scenario %s", scenario);
    apply_reset(RESET_CYCLES);
    step(2);
    case (scenario)
      "fill": run_fill();
      "rays": run_rays();
      "banks": run_banks();
      "race": run_race();
      "credits": run_credits();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "nogate": run_nogate();
      default: fail("unknown scenario");
    endcase
    step(10);
    if (max_write_gap > 0) begin
      $display("fill latency %0d to %0d", min_write_gap, max_write_gap);
    end
    $display("tests %0d tokens %0d hits %0d", tests, tokens, hits);
    if (tokens == 0) begin
      fail("no token returned");
    end
    if (errors == 0) begin
      $display("PASS %s", scenario);
    end else begin
      $display("FAIL %s: %0d errors", scenario, errors);
    end
    $finish;
  end

endmodule
