// Reset synchronizer

module rsu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic meta;
  logic stable;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_sync_n = stable;

endmodule
