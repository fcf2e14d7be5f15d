// FP32 square root

module rsu_fp_sqrt #(
  parameter int INTERVAL = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam int STAGES = 12 / INTERVAL;
  localparam int LATENCY = STAGES * INTERVAL + 2;


  if (INTERVAL < 2 || 12 % INTERVAL != 0) begin : g_interval_check
    $error("INTERVAL must be a divisor of 12 of at least 2");
  end

  // Take one radix-4 root digit by restoring square root. The residual w has two
  // integer and 24 fraction bits, the root q one integer and 24 fraction bits, and the
  // masks mark the weights of the two root bits being decided (upper, then lower).
  // Four times w is compared at once with the three subtrahends of the digits 1 to 3:
  // 2q + lower, 4q + 2 upper and 4 (q + upper) + 2q + lower.
  function automatic logic [50:0] root_step(
    input logic [25:0] residual,
    input logic [24:0] root,
    input logic [24:0] mask_upper,
    input logic [24:0] mask_lower
  );
    logic [28:0] four_residual;
    logic [28:0] subtrahend_one;
    logic [28:0] subtrahend_two;
    logic [28:0] root_upper;
    logic [28:0] trial_one;
    logic [28:0] trial_two;
    logic [28:0] trial_three;
    logic [28:0] inverse_upper;
    logic [28:0] inverse_one;
    logic [28:0] save_sum;
    logic [28:0] save_carry;
    logic [29:0] total_three;
    logic [25:0] next_residual;
    logic [24:0] next_root;
    four_residual = {1'b0, residual, 2'b00};
    subtrahend_one = {3'b000, root, 1'b0} | {4'b0000, mask_lower};
    subtrahend_two = {2'b00, root, 2'b00} | {3'b000, mask_upper, 1'b0};
    root_upper = {2'b00, root | mask_upper, 2'b00};
    trial_one = four_residual - subtrahend_one;
    trial_two = four_residual - subtrahend_two;

    // Subtract two terms through one carry-save row: four_residual + ~root_upper +
    // ~subtrahend_one + 2, with the two ones entered as carry-in bits.
    inverse_upper = ~root_upper;
    inverse_one = ~subtrahend_one;
    save_sum = four_residual ^ inverse_upper ^ inverse_one;
    save_carry = {(four_residual[27:0] & inverse_upper[27:0]) | (four_residual[27:0] & inverse_one[27:0]) | (inverse_upper[27:0] & inverse_one[27:0]), 1'b1};
    total_three = {save_sum, 1'b1} + {save_carry, 1'b1};
    trial_three = total_three[29:1];

    if (!trial_three[28]) begin
      next_residual = trial_three[25:0];
      next_root = root | mask_upper | mask_lower;
    end else if (!trial_two[28]) begin
      next_residual = trial_two[25:0];
      next_root = root | mask_upper;
    end else if (!trial_one[28]) begin
      next_residual = trial_one[25:0];
      next_root = root | mask_lower;
    end else begin
      next_residual = {residual[23:0], 2'b00};
      next_root = root;
    end
    return {next_residual, next_root};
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

  // Setup: classify, make the exponent even and take the leading root bit

  // unpack the operand
  logic [7:0] exp_a;
  logic zero_a;
  logic inf_a;
  logic nan_a;
  logic [24:0] radicand;

  assign exp_a = a[30:23];
  assign zero_a = exp_a == 8'd0;
  assign inf_a = (exp_a == 8'hff) & (a[22:0] == 23'd0);
  assign nan_a = (exp_a == 8'hff) & (a[22:0] != 23'd0);

  // double the significand when the unbiased exponent is odd (biased exponent even)
  assign radicand = exp_a[0] ? {2'b01, a[22:0]} : {1'b1, a[22:0], 1'b0};

  // Stage state: index s holds iteration stage s, index STAGES the finished root.
  // Each stage steps its own register every cycle, and the step result is written
  // into the next stage instead on the stage's last iteration, so the hand-off
  // multiplexer has its select early and sits after the step logic.
  logic [STAGES:0][25:0] residual_q;
  logic [STAGES:0][24:0] root_q;
  logic [STAGES:0][7:0] exponent_q;
  logic [STAGES:0] sign_q;
  logic [STAGES:0] nan_q;
  logic [STAGES:0] inf_q;
  logic [STAGES:0] zero_q;
  logic [50:0] step [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [24:0] mask_upper;
    logic [24:0] mask_lower;

    // place the weights of this cycle's two root bits from the iteration count
    always_comb begin
      mask_upper = 25'd0;
      mask_lower = 25'd0;
      for (int k = 0; k < INTERVAL; k++) begin
        mask_upper[23-2*(s*INTERVAL+k)] = valid_pipe[s*INTERVAL+k];
        mask_lower[22-2*(s*INTERVAL+k)] = valid_pipe[s*INTERVAL+k];
      end
    end

    assign step[s] = root_step(residual_q[s], root_q[s], mask_upper, mask_lower);
  end

  // load a new operation into the first stage, the leading root bit is one and the
  // residual is x - 1
  always_ff @(posedge clk) begin
    if (in_valid) begin
      residual_q[0] <= {radicand - 25'h0800000, 1'b0};
      root_q[0] <= 25'h1000000;
      exponent_q[0] <= 8'({1'b0, exp_a} + 9'd127 >> 1);
      sign_q[0] <= a[31];
      nan_q[0] <= nan_a | (a[31] & ~zero_a);
      inf_q[0] <= inf_a;
      zero_q[0] <= zero_a;
    end else begin
      residual_q[0] <= step[0][50:25];
      root_q[0] <= step[0][24:0];
    end
  end

  // hand each operation on after INTERVAL steps in a stage
  for (genvar s = 1; s < STAGES; s++) begin : g_handoff
    logic load;

    assign load = valid_pipe[s*INTERVAL-1];

    always_ff @(posedge clk) begin
      if (load) begin
        residual_q[s] <= step[s-1][50:25];
        root_q[s] <= step[s-1][24:0];
        exponent_q[s] <= exponent_q[s-1];
        sign_q[s] <= sign_q[s-1];
        nan_q[s] <= nan_q[s-1];
        inf_q[s] <= inf_q[s-1];
        zero_q[s] <= zero_q[s-1];
      end else begin
        residual_q[s] <= step[s][50:25];
        root_q[s] <= step[s][24:0];
      end
    end
  end

  // Capture the last stage every cycle: it is read only in the cycle after the
  // final step, before the next operation reaches the last stage.
  always_ff @(posedge clk) begin
    residual_q[STAGES] <= step[STAGES-1][50:25];
    root_q[STAGES] <= step[STAGES-1][24:0];
    exponent_q[STAGES] <= exponent_q[STAGES-1];
    sign_q[STAGES] <= sign_q[STAGES-1];
    nan_q[STAGES] <= nan_q[STAGES-1];
    inf_q[STAGES] <= inf_q[STAGES-1];
    zero_q[STAGES] <= zero_q[STAGES-1];
  end

  // Rounding: the root holds 23 fraction bits and the guard bit below the leading one

  // round to nearest even, letting a carry run into the exponent field
  logic [24:0] root;
  logic sticky;
  logic round_up;
  logic [30:0] incremented;
  logic [30:0] rounded;

  assign root = root_q[STAGES];
  assign sticky = residual_q[STAGES] != 26'd0;
  assign round_up = root[0] & (sticky | root[1]);
  assign incremented = {exponent_q[STAGES], root[23:1]} + 31'd1;
  assign rounded = round_up ? incremented : {exponent_q[STAGES], root[23:1]};

  // select the result
  logic [31:0] result_in;

  always_comb begin
    if (nan_q[STAGES]) begin
      result_in = 32'h7fc00000;
    end else if (zero_q[STAGES]) begin
      result_in = {sign_q[STAGES], 31'd0};
    end else if (inf_q[STAGES]) begin
      result_in = {1'b0, 8'hff, 23'd0};
    end else begin
      result_in = {1'b0, rounded};
    end
  end

  always_ff @(posedge clk) begin
    result <= result_in;
  end

endmodule
