// Event counter

module rsu_top_counter #(
  parameter int STEP_W = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [STEP_W-1:0] step,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic carry;

  // Count in two halves with a registered carry
  // The carry out of the low half reaches the high half one cycle later, and
  // the value adds it back, so the value is exact in every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else begin
      {carry, low} <= {1'b0, low} + 17'(step);
      high <= high + 16'(carry);
    end
  end

  assign value = {high + 16'(carry), low};

endmodule
