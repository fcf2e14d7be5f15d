// Two-flop synchronizer

module rsu_sync #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] meta;
  logic [W-1:0] stable;

  // Sample twice per bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      stable <= '0;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
