// Intersection lane

module rsu_lane
  import rsu_lane_pkg::*;
#(
  parameter int MULS = rsu_pkg::MULS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         cg_enable,
  input  logic         hold,
  input  logic         test_valid,
  output logic         test_ready,
  input  logic [223:0] test_ray,
  input  logic [127:0] test_rec0,
  input  logic [127:0] test_rec1,
  input  logic [1:0]   test_ctx,
  input  logic [7:0]   test_row,
  input  logic         test_bank,
  input  logic         test_swept,
  output logic         tok_valid,
  output logic [44:0]  tok_data
);

  // Schedule and storage of both programs
  localparam logic [SCHED_W-1:0] SCHED_SPHERE = schedule(P_SPHERE, MULS);
  localparam logic [SCHED_W-1:0] SCHED_SWEPT = schedule(P_SWEPT, MULS);
  localparam logic [ALLOC_W-1:0] ALLOC_SPHERE = allocate(P_SPHERE, MULS, SCHED_SPHERE);
  localparam logic [ALLOC_W-1:0] ALLOC_SWEPT = allocate(P_SWEPT, MULS, SCHED_SWEPT);
  localparam logic [VT_W-1:0] VALUES_SPHERE = value_table(P_SPHERE, MULS, SCHED_SPHERE, ALLOC_SPHERE);
  localparam logic [VT_W-1:0] VALUES_SWEPT = value_table(P_SWEPT, MULS, SCHED_SWEPT, ALLOC_SWEPT);
  localparam logic [DEPTHS_W-1:0] DEPTHS = slot_depths(VALUES_SPHERE, VALUES_SWEPT);
  localparam int SOURCES = SRC_REG + total_stages(DEPTHS);

  localparam int ADDERS = adders(MULS);
  localparam int PERIOD_SPHERE = period(P_SPHERE, MULS);
  localparam int PERIOD_SWEPT = period(P_SWEPT, MULS);
  localparam int TOKEN_SPHERE = at_time(SCHED_SPHERE, S_TOKEN);
  localparam int TOKEN_SWEPT = at_time(SCHED_SWEPT, W_TOKEN);
  localparam int DEPTH_SPHERE = tag_stages(P_SPHERE, MULS, SCHED_SPHERE);
  localparam int DEPTH_SWEPT = tag_stages(P_SWEPT, MULS, SCHED_SWEPT);
  localparam int DEPTH = (DEPTH_SPHERE > DEPTH_SWEPT) ? DEPTH_SPHERE : DEPTH_SWEPT;

  // operand ports: adders, multipliers, square root, divider, select, decide
  localparam int PORT_MUL = 2 * ADDERS;
  localparam int PORT_SQRT = PORT_MUL + 2 * MULS;
  localparam int PORT_DIV = PORT_SQRT + 1;
  localparam int PORT_SELECT = PORT_DIV + 2;
  localparam int PORT_DECIDE = PORT_SELECT + 8;
  localparam int PORTS = PORT_DECIDE + 3;
  localparam int GATES = ADDERS + MULS + 3;

  function automatic int port_kind(input int pi);
    if (pi < PORT_MUL) begin
      return U_ADD;
    end
    if (pi < PORT_SQRT) begin
      return U_MUL;
    end
    if (pi < PORT_DIV) begin
      return U_SQRT;
    end
    if (pi < PORT_SELECT) begin
      return U_DIV;
    end
    if (pi < PORT_DECIDE) begin
      return U_LOW;
    end
    return U_DECIDE;
  endfunction

  function automatic int port_unit(input int pi);
    if (pi < PORT_MUL) begin
      return pi / 2;
    end
    if (pi < PORT_SQRT) begin
      return (pi - PORT_MUL) / 2;
    end
    return 0;
  endfunction

  function automatic int port_operand(input int pi);
    if (pi < PORT_SQRT) begin
      return pi % 2;
    end
    if (pi < PORT_DIV) begin
      return 0;
    end
    if (pi < PORT_SELECT) begin
      return pi - PORT_DIV;
    end
    if (pi < PORT_DECIDE) begin
      return pi - PORT_SELECT;
    end
    return pi - PORT_DECIDE;
  endfunction

  // Check the schedule limits
  if (!schedule_ok(P_SPHERE, MULS, SCHED_SPHERE) || !schedule_ok(P_SWEPT, MULS, SCHED_SWEPT)) begin : g_schedule_check
    $error("lane schedule breaks a unit or operand constraint");
  end

  if (at_time(SCHED_SPHERE, S_LO) != at_time(SCHED_SPHERE, S_HI) ||
      at_time(SCHED_SWEPT, W_LO) != at_time(SCHED_SWEPT, W_HI)) begin : g_select_check
    $error("select outputs scheduled apart");
  end

  if (ADDERS > unit_base(U_MUL) || MULS > unit_base(U_SQRT) - unit_base(U_MUL)) begin : g_unit_check
    $error("more arithmetic units than storing slots");
  end

  if (DEPTH > MAX_STAGES || registers_used(ALLOC_SPHERE, 0) > MAX_REGS || registers_used(ALLOC_SWEPT, 0) > MAX_REGS ||
      registers_used(ALLOC_SPHERE, 1) > MAX_CHAINS || registers_used(ALLOC_SWEPT, 1) > MAX_CHAINS) begin : g_depth_check
    $error("lane storage exceeds the table sizes");
  end

  // Clock gates

  logic busy;
  logic gate_en;
  logic [GATES-1:0] gclk;
  logic clk_core;

  // Hold closes every gate, also with gating disabled, because the arithmetic units have no
  // load enable and a held cycle must not move them.
  assign gate_en = ~rst_n | (~hold & (busy | test_valid | ~cg_enable));

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    rsu_icg u_gate (
      .clk       (clk),
      .en        (gate_en),
      .test_mode (test_mode),
      .gclk      (gclk[g])
    );
  end

  assign clk_core = gclk[GATES-1];

  // Issue control

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] depth_mask;
  logic [4:0] phase_q;
  logic [31:0] phase_hot_q;
  logic [4:0] phase_next;
  logic [4:0] last_phase;
  logic program_q;
  logic program_next;
  logic empty;
  logic accept;
  logic shift;
  logic tok_valid_q;
  logic token_now;

  assign empty = ~|valid_q;
  assign shift = phase_hot_q[0];
  assign test_ready = rst_n & ~hold & (test_swept == program_q) & (empty | shift);
  assign accept = test_valid & test_ready;
  assign busy = ~empty | tok_valid_q;

  // Change program only on an empty lane, one cycle before the test is taken, so that the
  // multiplexers already follow its program in the accept cycle
  assign program_next = (empty & test_valid) ? test_swept : program_q;

  // keep each test in the chain until its token has left
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      depth_mask[e] = program_next ? (e < DEPTH_SWEPT) : (e < DEPTH_SPHERE);
    end
  end

  assign valid_next = shift ? ({valid_q[DEPTH-2:0], accept} & depth_mask) : valid_q;

  // step the phase, back to zero once the lane is empty
  assign last_phase = program_next ? 5'(PERIOD_SWEPT - 1) : 5'(PERIOD_SPHERE - 1);

  always_comb begin
    if (valid_next == '0) begin
      phase_next = 5'd0;
    end else if (phase_q == last_phase) begin
      phase_next = 5'd0;
    end else begin
      phase_next = phase_q + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_q <= '0;
      phase_q <= 5'd0;
      phase_hot_q <= 32'd1;
      program_q <= 1'b0;
      tok_valid_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      phase_q <= phase_next;
      phase_hot_q <= 32'd1 << phase_next;
      program_q <= program_next;
      tok_valid_q <= token_now;
    end
  end

  // Test tags, one stage per period

  logic [DEPTH-1:0][10:0] tag_q;

  always_ff @(posedge clk_core) begin
    if (shift) begin
      tag_q[0] <= {test_ctx, test_bank, test_row};
      for (int e = 1; e < DEPTH; e++) begin
        tag_q[e] <= tag_q[e-1];
      end
    end
  end

  // Direction and tmax per context. The ray of a context stays fixed while any test of it
  // is in the lane, so these are kept once per context rather than once per test.
  logic [127:0] context_q [4];

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (accept && test_ctx == 2'(c)) begin
        context_q[c] <= test_ray[223:96];
      end
    end
  end

  // Operand sources

  logic [31:0] source [SOURCES];
  logic [479:0] fields;

  assign fields = {test_rec1, test_rec0, test_ray};

  // test ports, read in the accept cycle
  for (genvar f = 0; f < MAX_INST; f++) begin : g_port
    if (f < FIELDS) begin : g_field
      assign source[SRC_PORT + f] = fields[32*f +: 32];
    end else begin : g_tie
      assign source[SRC_PORT + f] = '0;
    end
  end

  // per-context fields, looked up with the tag of each stage
  for (genvar c = 0; c < CTX_FIELDS; c++) begin : g_context_field
    for (genvar s = 0; s < MAX_STAGES; s++) begin : g_stage
      if (s < DEPTH) begin : g_read
        assign source[SRC_CTX + c * MAX_STAGES + s] = context_q[tag_q[s][10:9]][32*c +: 32];
      end else begin : g_tie
        assign source[SRC_CTX + c * MAX_STAGES + s] = '0;
      end
    end
  end

  // Value registers: stage 0 loads from its unit when a value is born, later stages shift
  // once a period behind it
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    localparam int STAGES = slot_stages(DEPTHS, i);
    localparam int FIRST = SRC_REG + slot_first(DEPTHS, i);

    if (STAGES > MAX_DEPTH) begin : g_depth_check
      $error("register chain too deep");
    end

    if (STAGES > 0) begin : g_used
      localparam int FEED_SPHERE = slot_feed(VALUES_SPHERE, i);
      localparam int FEED_SWEPT = slot_feed(VALUES_SWEPT, i);

      logic [31:0] feed;

      // chains may take stage 0 from different units in the two programs
      if (FEED_SPHERE < 0 || FEED_SPHERE == FEED_SWEPT) begin : g_swept_feed
        assign feed = source[FEED_SWEPT];
      end else if (FEED_SWEPT < 0) begin : g_sphere_feed
        assign feed = source[FEED_SPHERE];
      end else begin : g_both_feeds
        assign feed = program_q ? source[FEED_SWEPT] : source[FEED_SPHERE];
      end

      for (genvar e = 0; e < STAGES; e++) begin : g_stage
        localparam logic [31:0] LOAD_SPHERE = slot_load(VALUES_SPHERE, i, e);
        localparam logic [31:0] LOAD_SWEPT = slot_load(VALUES_SWEPT, i, e);

        logic load;
        logic [31:0] value;

        assign load = program_q ? |(LOAD_SWEPT & phase_hot_q) : |(LOAD_SPHERE & phase_hot_q);

        if (e == 0) begin : g_first
          always_ff @(posedge clk_core) begin
            if (load) begin
              value <= feed;
            end
          end
        end else begin : g_later
          always_ff @(posedge clk_core) begin
            if (load) begin
              value <= source[FIRST + e - 1];
            end
          end
        end

        assign source[FIRST + e] = value;
      end
    end
  end

  // Operand multiplexers and registers

  logic [31:0] operand [PORTS];
  logic [PORTS-1:0][31:0] operand_q;

  for (genvar pi = 0; pi < PORTS; pi++) begin : g_operand
    localparam int KIND = port_kind(pi);
    localparam int UNIT = port_unit(pi);
    localparam int J = port_operand(pi);
    localparam logic [LIST_W-1:0] LIST = port_sources(KIND, UNIT, J, MULS, SCHED_SPHERE, SCHED_SWEPT,
                                                      VALUES_SPHERE, VALUES_SWEPT, DEPTHS);
    localparam int COUNT = list_count(LIST);
    localparam int TERMS = (COUNT > 0) ? COUNT : 1;

    if (COUNT > MAX_SOURCES) begin : g_count_check
      $error("operand port has too many sources");
    end

    logic [31:0] term [TERMS];
    logic [31:0] merged;

    // select by program and phase
    if (COUNT == 0) begin : g_idle
      assign term[0] = '0;
    end else begin : g_terms
      for (genvar t = 0; t < COUNT; t++) begin : g_term
        localparam int ID = list_source(LIST, t);
        localparam logic [31:0] MASK_SPHERE = list_mask(LIST, t, P_SPHERE);
        localparam logic [31:0] MASK_SWEPT = list_mask(LIST, t, P_SWEPT);

        logic take;

        assign take = program_q ? |(MASK_SWEPT & phase_hot_q) : |(MASK_SPHERE & phase_hot_q);
        assign term[t] = {32{take}} & source[ID];
      end
    end

    always_comb begin
      merged = '0;
      for (int t = 0; t < TERMS; t++) begin
        merged = merged | term[t];
      end
    end

    // apply the sign forms of the adder
    if (KIND == U_ADD && J == 0) begin : g_add_a
      localparam logic [31:0] NEG_SPHERE = form_mask(P_SPHERE, MULS, SCHED_SPHERE, UNIT, 0);
      localparam logic [31:0] NEG_SWEPT = form_mask(P_SWEPT, MULS, SCHED_SWEPT, UNIT, 0);

      logic negate;

      assign negate = program_q ? |(NEG_SWEPT & phase_hot_q) : |(NEG_SPHERE & phase_hot_q);
      assign operand[pi] = {merged[31] ^ negate, merged[30:0]};
    end else if (KIND == U_ADD) begin : g_add_b
      localparam logic [31:0] NEG_SPHERE = form_mask(P_SPHERE, MULS, SCHED_SPHERE, UNIT, 1);
      localparam logic [31:0] NEG_SWEPT = form_mask(P_SWEPT, MULS, SCHED_SWEPT, UNIT, 1);
      localparam logic [31:0] COPY_SPHERE = form_mask(P_SPHERE, MULS, SCHED_SPHERE, UNIT, 2);
      localparam logic [31:0] COPY_SWEPT = form_mask(P_SWEPT, MULS, SCHED_SWEPT, UNIT, 2);

      logic negate;
      logic copy;
      logic sign;

      assign negate = program_q ? |(NEG_SWEPT & phase_hot_q) : |(NEG_SPHERE & phase_hot_q);
      assign copy = program_q ? |(COPY_SWEPT & phase_hot_q) : |(COPY_SPHERE & phase_hot_q);
      assign sign = copy ? operand[pi-1][31] : merged[31] ^ negate;
      assign operand[pi] = {sign, merged[30:0]};
    end else begin : g_plain
      assign operand[pi] = merged;
    end

    always_ff @(posedge gclk[GATES-1]) begin
      operand_q[pi] <= operand[pi];
    end
  end

  // Issue flags of the rolled units, from the tag stage of each operation's test

  logic [2*MAX_OPS-1:0] sqrt_issue;
  logic [2*MAX_OPS-1:0] div_issue;
  logic sqrt_valid_q;
  logic div_valid_q;

  for (genvar p = 0; p < 2; p++) begin : g_program
    for (genvar k = 0; k < MAX_OPS; k++) begin : g_op
      localparam logic [SCHED_W-1:0] SCHED = (p == P_SPHERE) ? SCHED_SPHERE : SCHED_SWEPT;
      localparam int KIND = (k < op_count(p)) ? op_kind(program_op(p, k)) : U_IN;
      localparam int M = at_time(SCHED, k) - 1;
      localparam int PHASE = M % period(p, MULS);
      localparam int STAGE = (M > 0) ? (M - 1) / period(p, MULS) : 0;

      if (KIND == U_SQRT || KIND == U_DIV) begin : g_rolled
        logic test_live;
        logic issue;

        if (M == 0) begin : g_accept
          assign test_live = accept;
        end else begin : g_chain
          assign test_live = valid_q[STAGE];
        end

        assign issue = (program_q == 1'(p)) & phase_hot_q[PHASE] & test_live;
        assign sqrt_issue[p * MAX_OPS + k] = (KIND == U_SQRT) & issue;
        assign div_issue[p * MAX_OPS + k] = (KIND == U_DIV) & issue;
      end else begin : g_other
        assign sqrt_issue[p * MAX_OPS + k] = 1'b0;
        assign div_issue[p * MAX_OPS + k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sqrt_valid_q <= 1'b0;
      div_valid_q <= 1'b0;
    end else begin
      sqrt_valid_q <= |sqrt_issue;
      div_valid_q <= |div_issue;
    end
  end

  // Arithmetic units

  for (genvar i = 0; i < ADDERS; i++) begin : g_add
    rsu_fp_add u_add (
      .clk       (gclk[i]),
      .rst_n     (rst_n),
      .in_valid  (1'b0),
      .a         (operand_q[2*i]),
      .b         (operand_q[2*i+1]),
      .sub       (1'b0),
      .out_valid (),
      .result    (source[U_ADD * MAX_INST + i])
    );
  end

  for (genvar i = 0; i < MULS; i++) begin : g_mul
    rsu_fp_mul u_mul (
      .clk       (gclk[ADDERS + i]),
      .rst_n     (rst_n),
      .in_valid  (1'b0),
      .a         (operand_q[PORT_MUL + 2*i]),
      .b         (operand_q[PORT_MUL + 2*i + 1]),
      .out_valid (),
      .result    (source[U_MUL * MAX_INST + i])
    );
  end

  rsu_fp_sqrt #(
    .INTERVAL (interval(MULS))
  ) u_sqrt (
    .clk       (gclk[ADDERS + MULS]),
    .rst_n     (rst_n),
    .in_valid  (sqrt_valid_q),
    .a         (operand_q[PORT_SQRT]),
    .out_valid (),
    .result    (source[U_SQRT * MAX_INST])
  );

  logic [31:0] quotient;

  rsu_fp_div #(
    .INTERVAL (interval(MULS))
  ) u_div (
    .clk       (gclk[ADDERS + MULS + 1]),
    .rst_n     (rst_n),
    .in_valid  (div_valid_q),
    .a         (operand_q[PORT_DIV]),
    .b         (operand_q[PORT_DIV + 1]),
    .out_valid (),
    .result    (quotient)
  );

  // Replace an infinite or NaN quotient by +0 in the cycle that a finite-form
  // operation's result is taken
  localparam logic [31:0] FINITE_SPHERE = finite_mask(P_SPHERE, MULS, SCHED_SPHERE);
  localparam logic [31:0] FINITE_SWEPT = finite_mask(P_SWEPT, MULS, SCHED_SWEPT);

  logic finite_now;

  assign finite_now = program_q ? |(FINITE_SWEPT & phase_hot_q) : |(FINITE_SPHERE & phase_hot_q);
  assign source[U_DIV * MAX_INST] = (finite_now && quotient[30:23] == 8'hff) ? 32'd0 : quotient;

  rsu_lane_select u_select (
    .clk   (clk_core),
    .swept (program_q),
    .root0 (operand_q[PORT_SELECT]),
    .near1 (operand_q[PORT_SELECT + 1]),
    .far1  (operand_q[PORT_SELECT + 2]),
    .y_q   (operand_q[PORT_SELECT + 3]),
    .y_c   (operand_q[PORT_SELECT + 4]),
    .u_q   (operand_q[PORT_SELECT + 5]),
    .u_c   (operand_q[PORT_SELECT + 6]),
    .d2    (operand_q[PORT_SELECT + 7]),
    .low   (source[U_LOW * MAX_INST]),
    .high  (source[U_HIGH * MAX_INST])
  );

  // Token

  logic hit;
  logic [31:0] distance;
  logic [10:0] token_tag;
  logic [44:0] tok_q;

  rsu_lane_decide u_decide (
    .t_in     (operand_q[PORT_DECIDE]),
    .t_out    (operand_q[PORT_DECIDE + 1]),
    .tmax     (operand_q[PORT_DECIDE + 2]),
    .hit      (hit),
    .distance (distance)
  );

  // pick the tag stage of the deciding test
  localparam int TOKEN_STAGE_SPHERE = (TOKEN_SPHERE - 1) / PERIOD_SPHERE;
  localparam int TOKEN_STAGE_SWEPT = (TOKEN_SWEPT - 1) / PERIOD_SWEPT;

  logic token_sphere;
  logic token_swept;

  assign token_sphere = phase_hot_q[TOKEN_SPHERE % PERIOD_SPHERE] & valid_q[TOKEN_STAGE_SPHERE];
  assign token_swept = phase_hot_q[TOKEN_SWEPT % PERIOD_SWEPT] & valid_q[TOKEN_STAGE_SWEPT];
  assign token_now = program_q ? token_swept : token_sphere;
  assign token_tag = program_q ? tag_q[TOKEN_STAGE_SWEPT] : tag_q[TOKEN_STAGE_SPHERE];

  always_ff @(posedge clk_core) begin
    if (token_now) begin
      tok_q <= {token_tag[10:9], program_q, hit, token_tag[8], token_tag[7:0], hit ? distance : 32'd0};
    end
  end

  assign tok_valid = tok_valid_q & ~hold;
  assign tok_data = tok_q;

`ifndef SYNTHESIS
  // Hold the checks off until a reset has been seen, since a random
  // start state can read as out of reset
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the issue state
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!empty || phase_q == 5'd0);
      assert (!(hold && test_ready));
    end
  end
`endif

endmodule
