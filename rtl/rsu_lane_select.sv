// Lane candidate select

module rsu_lane_select (
  input  logic        clk,
  input  logic        swept,
  input  logic [31:0] root0,
  input  logic [31:0] near1,
  input  logic [31:0] far1,
  input  logic [31:0] y_q,
  input  logic [31:0] y_c,
  input  logic [31:0] u_q,
  input  logic [31:0] u_c,
  input  logic [31:0] d2,
  output logic [31:0] low,
  output logic [31:0] high
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc00000;

  function automatic logic is_nan(input logic [31:0] x);
    return (x[30:23] == 8'hff) && (x[22:0] != 23'd0);
  endfunction

  // Ordered IEEE compare x < y, false when either is NaN
  function automatic logic less(input logic [31:0] x, input logic [31:0] y);
    logic both_zero;
    logic result;
    both_zero = (x[30:0] == 31'd0) && (y[30:0] == 31'd0);
    if (x[31] != y[31]) begin
      result = x[31] & ~both_zero;
    end else if (!x[31]) begin
      result = x[30:0] < y[30:0];
    end else begin
      result = x[30:0] > y[30:0];
    end
    return result & ~is_nan(x) & ~is_nan(y);
  endfunction

  // Body root test: u strictly between 0 and -d, false for NaN
  function automatic logic between(input logic [31:0] u, input logic [31:0] d);
    logic [31:0] bound;
    bound = {~d[31], d[30:0]};
    return (less(u, 32'd0) & less(bound, u)) | (less(32'd0, u) & less(u, bound));
  endfunction

  // Interval word: [64] valid, [63:32] high, [31:0] low. A later interval replaces a bound
  // only when strictly beyond it, so the first of equal candidates is kept.
  function automatic logic [64:0] merge(input logic [64:0] first, input logic [64:0] second);
    logic take_low;
    logic take_high;
    take_low = second[64] & (~first[64] | less(second[31:0], first[31:0]));
    take_high = second[64] & (~first[64] | less(first[63:32], second[63:32]));
    return {first[64] | second[64],
            take_high ? second[63:32] : first[63:32],
            take_low ? second[31:0] : first[31:0]};
  endfunction

  // Stage 1: candidate validity and the three pairs

  logic cap0_valid;
  logic near1_valid;
  logic far1_valid;
  logic q_valid;
  logic c_valid;
  logic [64:0] cap0_q;
  logic [64:0] cap1_q;
  logic [64:0] body_q;

  assign cap0_valid = swept & ~is_nan(root0);
  assign near1_valid = ~is_nan(near1);
  assign far1_valid = ~is_nan(far1);
  assign q_valid = swept & between(u_q, d2) & ~is_nan(y_q);
  assign c_valid = swept & between(u_c, d2) & ~is_nan(y_c);

  always_ff @(posedge clk) begin
    cap0_q <= merge({cap0_valid, {~root0[31], root0[30:0]}, {~root0[31], root0[30:0]}},
                    {cap0_valid, root0, root0});
    cap1_q <= merge({near1_valid, near1, near1}, {far1_valid, far1, far1});
    body_q <= merge({q_valid, y_q, y_q}, {c_valid, y_c, y_c});
  end

  // Stage 2: end caps together

  logic [64:0] caps_q;
  logic [64:0] body_2_q;

  always_ff @(posedge clk) begin
    caps_q <= merge(cap0_q, cap1_q);
    body_2_q <= body_q;
  end

  // Stage 3: add the body, NaN bounds when nothing is valid

  logic [64:0] all;

  assign all = merge(caps_q, body_2_q);

  always_ff @(posedge clk) begin
    low <= all[64] ? all[31:0] : QUIET_NAN;
    high <= all[64] ? all[63:32] : QUIET_NAN;
  end

endmodule
