// Lane hit decision

module rsu_lane_decide (
  input  logic [31:0] t_in,
  input  logic [31:0] t_out,
  input  logic [31:0] tmax,
  output logic        hit,
  output logic [31:0] distance
);

  function automatic logic is_nan(input logic [31:0] x);
    return (x[30:23] == 8'hff) && (x[22:0] != 23'd0);
  endfunction

  function automatic logic positive(input logic [31:0] x);
    return ~x[31] && (x[30:0] != 31'd0) && ~is_nan(x);
  endfunction

  // Ordered IEEE compare x <= y for a positive x, false when either is NaN
  function automatic logic no_later(input logic [31:0] x, input logic [31:0] y);
    return ~y[31] && (x[30:0] <= y[30:0]) && ~is_nan(y);
  endfunction

  logic in_positive;

  // compare both candidates with tmax in parallel, then pick
  assign in_positive = positive(t_in);
  assign hit = in_positive ? no_later(t_in, tmax) : positive(t_out) & no_later(t_out, tmax);
  assign distance = in_positive ? t_in : t_out;

endmodule
