// FP32 divider

module rsu_fp_div #(
  parameter int INTERVAL = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int STAGES = 12 / INTERVAL;
  localparam int LATENCY = STAGES * INTERVAL + 2;

  if (INTERVAL < 2 || 12 % INTERVAL != 0) begin : g_interval_check
    $error("INTERVAL must be a divisor of 12 of at least 2");
  end

  // Take one radix-4 quotient digit by restoring division: compare four times the
  // remainder with one, two and three times the divisor at once.
  function automatic logic [25:0] divide_step(
    input logic [23:0] remainder,
    input logic [23:0] divisor,
    input logic [25:0] divisor_triple
  );
    logic [26:0] trial_one;
    logic [26:0] trial_two;
    logic [26:0] trial_three;
    logic [23:0] next_remainder;
    logic [1:0] digit;
    trial_one = {1'b0, remainder, 2'b00} - {3'b000, divisor};
    trial_two = {1'b0, remainder, 2'b00} - {2'b00, divisor, 1'b0};
    trial_three = {1'b0, remainder, 2'b00} - {1'b0, divisor_triple};
    if (!trial_three[26]) begin
      digit = 2'd3;
      next_remainder = trial_three[23:0];
    end else if (!trial_two[26]) begin
      digit = 2'd2;
      next_remainder = trial_two[23:0];
    end else if (!trial_one[26]) begin
      digit = 2'd1;
      next_remainder = trial_one[23:0];
    end else begin
      digit = 2'd0;
      next_remainder = {remainder[21:0], 2'b00};
    end
    return {next_remainder, digit};
  endfunction

  // Valid pipeline, one bit per cycle of latency
  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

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

  // check the issue spacing
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && in_valid) begin
      assert (valid_pipe[INTERVAL-2:0] == '0);
    end
  end
`endif

  // Setup: classify, prescale the dividend and take the leading quotient bit

  // unpack operands
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic zero_a;
  logic zero_b;
  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign inf_a = (exp_a == 8'hff) & (a[22:0] == 23'd0);
  assign inf_b = (exp_b == 8'hff) & (b[22:0] == 23'd0);
  assign nan_a = (exp_a == 8'hff) & (a[22:0] != 23'd0);
  assign nan_b = (exp_b == 8'hff) & (b[22:0] != 23'd0);

  // A zero operand, subnormal ones included, is decided by its class alone, so the
  // significands keep the hidden bit unconditionally.
  assign sig_a = {1'b1, a[22:0]};
  assign sig_b = {1'b1, b[22:0]};

  // double the dividend when it is below the divisor, so the quotient lies in [1, 2)
  logic [24:0] diff_once;
  logic [24:0] diff_twice;
  logic smaller;
  logic [9:0] exponent_once;
  logic [9:0] exponent_twice;

  assign diff_once = {1'b0, sig_a} - {1'b0, sig_b};
  assign diff_twice = {sig_a, 1'b0} - {1'b0, sig_b};
  assign smaller = diff_once[24];
  assign exponent_once = {2'b00, exp_a} - {2'b00, exp_b} + 10'd127;
  assign exponent_twice = {2'b00, exp_a} - {2'b00, exp_b} + 10'd126;

  // Stage state: index s holds iteration stage s, index STAGES the finished quotient.
  // Each stage steps its own register every cycle, and the step result is written
  // into the next stage instead on the stage's last iteration, so the hand-off
  // multiplexer has its select early and sits after the step logic.
  logic [STAGES:0][23:0] remainder_q;
  logic [STAGES:0][23:0] quotient_q;
  logic [STAGES-1:0][23:0] divisor_q;
  logic [STAGES-1:0][25:0] triple_q;
  logic [STAGES:0][9:0] exponent_q;
  logic [STAGES:0] sign_q;
  logic [STAGES:0] nan_q;
  logic [STAGES:0] inf_q;
  logic [STAGES:0] zero_q;
  logic [25:0] step [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    assign step[s] = divide_step(remainder_q[s], divisor_q[s], triple_q[s]);
  end

  // load a new operation into the first stage, the exponent is two's complement
  always_ff @(posedge clk) begin
    if (in_valid) begin
      remainder_q[0] <= smaller ? diff_twice[23:0] : diff_once[23:0];
      quotient_q[0] <= 24'd0;
      divisor_q[0] <= sig_b;
      triple_q[0] <= {2'b00, sig_b} + {1'b0, sig_b, 1'b0};
      exponent_q[0] <= smaller ? exponent_twice : exponent_once;
      sign_q[0] <= a[31] ^ b[31];
      nan_q[0] <= nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b);
      inf_q[0] <= inf_a | zero_b;
      zero_q[0] <= zero_a | inf_b;
    end else begin
      remainder_q[0] <= step[0][25:2];
      quotient_q[0] <= {quotient_q[0][21:0], step[0][1:0]};
    end
  end

  // hand each operation on after INTERVAL steps in a stage
  for (genvar s = 1; s < STAGES; s++) begin : g_handoff
    logic load;

    assign load = valid_pipe[s*INTERVAL-1];

    always_ff @(posedge clk) begin
      if (load) begin
        remainder_q[s] <= step[s-1][25:2];
        quotient_q[s] <= {quotient_q[s-1][21:0], step[s-1][1:0]};
        divisor_q[s] <= divisor_q[s-1];
        triple_q[s] <= triple_q[s-1];
        exponent_q[s] <= exponent_q[s-1];
        sign_q[s] <= sign_q[s-1];
        nan_q[s] <= nan_q[s-1];
        inf_q[s] <= inf_q[s-1];
        zero_q[s] <= zero_q[s-1];
      end else begin
        remainder_q[s] <= step[s][25:2];
        quotient_q[s] <= {quotient_q[s][21:0], step[s][1:0]};
      end
    end
  end

  // Capture the last stage every cycle: it is read only in the cycle after the
  // final step, before the next operation reaches the last stage.
  always_ff @(posedge clk) begin
    remainder_q[STAGES] <= step[STAGES-1][25:2];
    quotient_q[STAGES] <= {quotient_q[STAGES-1][21:0], step[STAGES-1][1:0]};
    exponent_q[STAGES] <= exponent_q[STAGES-1];
    sign_q[STAGES] <= sign_q[STAGES-1];
    nan_q[STAGES] <= nan_q[STAGES-1];
    inf_q[STAGES] <= inf_q[STAGES-1];
    zero_q[STAGES] <= zero_q[STAGES-1];
  end

  // Rounding: the quotient holds 23 fraction bits and the guard bit

  // round to nearest even, letting a carry run into the exponent field
  logic [23:0] quotient;
  logic [9:0] exponent;
  logic sticky;
  logic round_up;
  logic [30:0] incremented;
  logic [30:0] rounded;

  assign quotient = quotient_q[STAGES];
  assign exponent = exponent_q[STAGES];
  assign sticky = remainder_q[STAGES] != 24'd0;
  assign round_up = quotient[0] & (sticky | quotient[1]);
  assign incremented = {exponent[7:0], quotient[23:1]} + 31'd1;
  assign rounded = round_up ? incremented : {exponent[7:0], quotient[23:1]};

  // A quotient just below 2^-126 rounds up to it under gradual underflow exactly when its
  // 23 fraction bits are all ones, so that case is kept as the smallest normal.
  logic underflow;
  logic overflow;
  logic smallest_normal;

  assign underflow = exponent[9] | (exponent == 10'd0);
  assign overflow = ~exponent[9] & (exponent[8] | (exponent[7:0] == 8'hff));
  assign smallest_normal = (exponent == 10'd0) & (quotient[23:1] == 23'h7fffff);

  // select the result
  logic [31:0] result_in;

  always_comb begin
    if (nan_q[STAGES]) begin
      result_in = 32'h7fc00000;
    end else if (inf_q[STAGES]) begin
      result_in = {sign_q[STAGES], 8'hff, 23'd0};
    end else if (zero_q[STAGES]) begin
      result_in = {sign_q[STAGES], 31'd0};
    end else if (smallest_normal) begin
      result_in = {sign_q[STAGES], 8'd1, 23'd0};
    end else if (underflow) begin
      result_in = {sign_q[STAGES], 31'd0};
    end else if (overflow) begin
      result_in = {sign_q[STAGES], 8'hff, 23'd0};
    end else begin
      result_in = {sign_q[STAGES], rounded};
    end
  end

  always_ff @(posedge clk) begin
    result <= result_in;
  end

endmodule
