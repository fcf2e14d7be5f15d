// FP32 adder

module rsu_fp_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        sub,
  output logic        out_valid,
  output logic [31:0] result
);

  // Count leading zeros of a 32-bit word with a balanced tree.
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0] zero1;
    logic [15:0] count1;
    logic [7:0] zero2;
    logic [1:0] count2 [8];
    logic [3:0] zero3;
    logic [2:0] count3 [4];
    logic [1:0] zero4;
    logic [3:0] count4 [2];
    for (int i = 0; i < 16; i++) begin
      zero1[i] = ~(value[2*i+1] | value[2*i]);
      count1[i] = ~value[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      zero2[i] = zero1[2*i+1] & zero1[2*i];
      count2[i] = zero1[2*i+1] ? {1'b1, count1[2*i]} : {1'b0, count1[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero3[i] = zero2[2*i+1] & zero2[2*i];
      count3[i] = zero2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      zero4[i] = zero3[2*i+1] & zero3[2*i];
      count4[i] = zero3[2*i+1] ? {1'b1, count3[2*i]} : {1'b0, count3[2*i+1]};
    end
    return zero4[1] ? {1'b1, count4[0]} : {1'b0, count4[1]};
  endfunction

  // Stage 1: classify, order by magnitude and align

  // unpack operands
  logic sign_a;
  logic sign_b;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic zero_a;
  logic zero_b;
  logic inf_a;
  logic inf_b;
  logic nan_a;
  logic nan_b;
  logic [30:0] mag_a;
  logic [30:0] mag_b;

  assign sign_a = a[31];
  assign sign_b = b[31] ^ sub;
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign inf_a = (exp_a == 8'hff) & (a[22:0] == 23'd0);
  assign inf_b = (exp_b == 8'hff) & (b[22:0] == 23'd0);
  assign nan_a = (exp_a == 8'hff) & (a[22:0] != 23'd0);
  assign nan_b = (exp_b == 8'hff) & (b[22:0] != 23'd0);

  // flush subnormal operands to zero
  assign mag_a = zero_a ? 31'd0 : a[30:0];
  assign mag_b = zero_b ? 31'd0 : b[30:0];

  // order operands by magnitude
  logic swap;
  logic [30:0] mag_big;
  logic [30:0] mag_small;
  logic sign_big_in;

  assign swap = mag_b > mag_a;
  assign mag_big = swap ? mag_b : mag_a;
  assign mag_small = swap ? mag_a : mag_b;
  assign sign_big_in = swap ? sign_b : sign_a;

  // align the smaller significand
  logic [7:0] distance;
  logic [4:0] shift;
  logic [23:0] sig_small;
  logic [49:0] shifted;
  logic [26:0] aligned_in;

  assign distance = mag_big[30:23] - mag_small[30:23];
  assign shift = (distance > 8'd31) ? 5'd31 : distance[4:0];
  assign sig_small = {mag_small[30:23] != 8'd0, mag_small[22:0]};
  assign shifted = {sig_small, 26'd0} >> shift;
  assign aligned_in = {shifted[49:24], shifted[23:0] != 24'd0};

  // register stage 1
  logic [23:0] sig_big_1;
  logic [26:0] aligned_1;
  logic [7:0] exp_big_1;
  logic sign_big_1;
  logic subtract_1;
  logic zero_sign_1;
  logic nan_1;
  logic inf_1;
  logic inf_sign_1;

  always_ff @(posedge clk) begin
    sig_big_1 <= {mag_big[30:23] != 8'd0, mag_big[22:0]};
    aligned_1 <= aligned_in;
    exp_big_1 <= mag_big[30:23];
    sign_big_1 <= sign_big_in;
    subtract_1 <= sign_a ^ sign_b;
    zero_sign_1 <= sign_a & sign_b;
    nan_1 <= nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
    inf_1 <= inf_a | inf_b;
    inf_sign_1 <= inf_a ? sign_a : sign_b;
  end

  // Stage 2: add or subtract magnitudes, count leading zeros

  // add with the carry in placed below the least significant bit
  logic [27:0] addend;
  logic [28:0] total;
  logic [27:0] sum;

  assign addend = subtract_1 ? ~{1'b0, aligned_1} : {1'b0, aligned_1};
  assign total = {1'b0, sig_big_1, 3'd0, 1'b1} + {addend, subtract_1};
  assign sum = total[28:1];

  // register stage 2
  logic [27:0] sum_2;
  logic [4:0] zeros_2;
  logic sum_zero_2;
  logic [7:0] exp_big_2;
  logic sign_big_2;
  logic zero_sign_2;
  logic nan_2;
  logic inf_2;
  logic inf_sign_2;

  always_ff @(posedge clk) begin
    sum_2 <= sum;
    zeros_2 <= leading_zeros({sum[26:0], 5'b11111});
    sum_zero_2 <= sum == 28'd0;
    exp_big_2 <= exp_big_1;
    sign_big_2 <= sign_big_1;
    zero_sign_2 <= zero_sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
  end

  // Stage 3: normalize, round and select special results

  // normalize right on carry out, otherwise left by the zero count
  logic [26:0] normal_left;
  logic [23:0] mantissa;
  logic guard;
  logic sticky;
  logic [9:0] exponent;

  assign normal_left = sum_2[26:0] << zeros_2;
  assign mantissa = sum_2[27] ? sum_2[27:4] : normal_left[26:3];
  assign guard = sum_2[27] ? sum_2[3] : normal_left[2];
  assign sticky = sum_2[27] ? (sum_2[2:0] != 3'd0) : (normal_left[1:0] != 2'd0);
  assign exponent = sum_2[27] ? {2'b00, exp_big_2} + 10'd1 : {2'b00, exp_big_2} - {5'd0, zeros_2};

  // round to nearest even, letting a carry run into the exponent field
  logic round_up;
  logic [30:0] incremented;
  logic [30:0] rounded;

  assign round_up = guard & (sticky | mantissa[0]);
  assign incremented = {exponent[7:0], mantissa[22:0]} + 31'd1;
  assign rounded = round_up ? incremented : {exponent[7:0], mantissa[22:0]};

  // select the result, the exponent is two's complement
  logic underflow;
  logic overflow;
  logic [31:0] result_in;

  assign underflow = exponent[9] | (exponent == 10'd0);
  assign overflow = ~exponent[9] & (exponent[8] | (exponent[7:0] == 8'hff));

  always_comb begin
    if (nan_2) begin
      result_in = 32'h7fc00000;
    end else if (inf_2) begin
      result_in = {inf_sign_2, 8'hff, 23'd0};
    end else if (sum_zero_2) begin
      result_in = {zero_sign_2, 31'd0};
    end else if (underflow) begin
      result_in = {sign_big_2, 31'd0};
    end else if (overflow) begin
      result_in = {sign_big_2, 8'hff, 23'd0};
    end else begin
      result_in = {sign_big_2, rounded};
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
