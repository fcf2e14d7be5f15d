// Reset synchronizers and slice reset pipeline

module rsu_top_reset
  import rsu_pkg::*;
(
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,

  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic core_up
);

  logic spine_rst_n;
  logic settle;

  rsu_reset_sync u_core_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(core_rst_n)
  );

  rsu_reset_sync u_cfg_sync (
    .clk(clk_cfg),
    .rst_async_n(rst_cfg_n),
    .rst_sync_n(cfg_rst_n)
  );

  // Release the slices two cycles after the spine
  // Every stage clears on the first edge of a reset and releases one cycle after
  // the stage before it. The last stage is copied per slice to limit its fanout.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      spine_rst_n <= 1'b0;
      slice_rst_n <= '0;
    end else begin
      spine_rst_n <= 1'b1;
      slice_rst_n <= {SLICES{spine_rst_n}};
    end
  end

  // Open the ports once the slices have left reset
  // The slice registers its reset input once more, so its flops run from the
  // second edge after slice_rst_n rises. A fill beat accepted right after the
  // ports open reaches the slice's input register one edge later than that.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      settle <= 1'b0;
    end else begin
      settle <= slice_rst_n[0];
    end
  end

  assign core_up = settle;

endmodule
