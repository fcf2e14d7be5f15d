// FP32 multiplier

module rsu_fp_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  // Reduce three rows to a sum row and a carry row.
  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Stage 1: classify and reduce the partial products to two rows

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

  // form partial products
  logic [47:0] rows [24];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      rows[i] = ({24'd0, sig_a} << i) & {48{sig_b[i]}};
    end
  end

  // reduce 24 rows to 16
  logic [47:0] level1 [16];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level1[2*i] = csa_sum(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1[2*i+1] = csa_carry(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
  end

  // reduce 16 rows to 11
  logic [47:0] level2 [11];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      level2[2*i] = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[10] = level1[15];
  end

  // reduce 11 rows to 8
  logic [47:0] level3 [8];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level3[2*i] = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];
  end

  // reduce 8 rows to 6
  logic [47:0] level4 [6];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level4[2*i] = csa_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
      level4[2*i+1] = csa_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];
  end

  // reduce 6 rows to 4
  logic [47:0] level5 [4];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level5[2*i] = csa_sum(level4[3*i], level4[3*i+1], level4[3*i+2]);
      level5[2*i+1] = csa_carry(level4[3*i], level4[3*i+1], level4[3*i+2]);
    end
  end

  // reduce 4 rows to 2
  logic [47:0] level6_sum;
  logic [47:0] level6_carry;
  logic [47:0] row_sum;
  logic [47:0] row_carry;

  assign level6_sum = csa_sum(level5[0], level5[1], level5[2]);
  assign level6_carry = csa_carry(level5[0], level5[1], level5[2]);
  assign row_sum = csa_sum(level6_sum, level6_carry, level5[3]);
  assign row_carry = csa_carry(level6_sum, level6_carry, level5[3]);

  // register stage 1
  logic [47:0] row_sum_1;
  logic [47:0] row_carry_1;
  logic [8:0] exp_sum_1;
  logic sign_1;
  logic nan_1;
  logic inf_1;
  logic zero_1;

  always_ff @(posedge clk) begin
    row_sum_1 <= row_sum;
    row_carry_1 <= row_carry;
    exp_sum_1 <= {1'b0, exp_a} + {1'b0, exp_b};
    sign_1 <= a[31] ^ b[31];
    nan_1 <= nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
    inf_1 <= inf_a | inf_b;
    zero_1 <= zero_a | zero_b;
  end

  // Stage 2: add the two rows and normalize

  logic [47:0] product;
  logic [23:0] mantissa_in;
  logic guard_in;
  logic sticky_in;

  assign product = row_sum_1 + row_carry_1;

  assign mantissa_in = product[47] ? product[47:24] : product[46:23];
  assign guard_in = product[47] ? product[23] : product[22];
  assign sticky_in = product[47] ? (product[22:0] != 23'd0) : (product[21:0] != 22'd0);

  // register stage 2, the exponent is two's complement with the bias removed once
  logic [23:0] mantissa_2;
  logic guard_2;
  logic sticky_2;
  logic [9:0] exponent_2;
  logic sign_2;
  logic nan_2;
  logic inf_2;
  logic zero_2;

  always_ff @(posedge clk) begin
    mantissa_2 <= mantissa_in;
    guard_2 <= guard_in;
    sticky_2 <= sticky_in;
    exponent_2 <= {1'b0, exp_sum_1} - 10'd127 + {9'd0, product[47]};
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
  end

  // Stage 3: round and select special results

  // round to nearest even, letting a carry run into the exponent field
  logic round_up;
  logic [30:0] incremented;
  logic [30:0] rounded;

  assign round_up = guard_2 & (sticky_2 | mantissa_2[0]);
  assign incremented = {exponent_2[7:0], mantissa_2[22:0]} + 31'd1;
  assign rounded = round_up ? incremented : {exponent_2[7:0], mantissa_2[22:0]};

  // A product just below 2^-126 rounds up to it under gradual underflow exactly when its
  // 23 fraction bits are all ones, so that case is kept as the smallest normal.
  logic underflow;
  logic overflow;
  logic smallest_normal;

  assign underflow = exponent_2[9] | (exponent_2 == 10'd0);
  assign overflow = ~exponent_2[9] & (exponent_2[8] | (exponent_2[7:0] == 8'hff));
  assign smallest_normal = (exponent_2 == 10'd0) & (mantissa_2[22:0] == 23'h7fffff);

  // select the result
  logic [31:0] result_in;

  always_comb begin
    if (nan_2) begin
      result_in = 32'h7fc00000;
    end else if (inf_2) begin
      result_in = {sign_2, 8'hff, 23'd0};
    end else if (zero_2) begin
      result_in = {sign_2, 31'd0};
    end else if (smallest_normal) begin
      result_in = {sign_2, 8'd1, 23'd0};
    end else if (underflow) begin
      result_in = {sign_2, 31'd0};
    end else if (overflow) begin
      result_in = {sign_2, 8'hff, 23'd0};
    end else begin
      result_in = {sign_2, rounded};
    end
  end

  always_ff @(posedge clk) begin
    result <= result_in;
  end

  // Valid pipeline
  logic [2:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];

endmodule
