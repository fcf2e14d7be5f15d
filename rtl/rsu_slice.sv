// Ray-sphere slice

module rsu_slice
  import rsu_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                scan_in,
  output logic                scan_out,
  input  logic                cg_enable,

  input  logic                ray_pre,
  input  logic [1:0]          ray_pre_ctx,
  input  logic [RAY_W-1:0]    ray_data,

  input  logic                rec_pre,
  input  logic [RECBUS_W-1:0] rec_data,
  output logic                rec_credit,

  input  logic                fill_pre,
  input  logic [7:0]          fill_row,
  input  logic [FILL_W-1:0]   fill_data,

  output logic                tok_pre,
  output logic [TOK_W-1:0]    tok_data,
  input  logic                tok_credit
);

  logic                           reset_n;
  logic                           gating;
  logic                           gate_force;

  logic [CONTEXTS-1:0][RAY_W-1:0] ray;

  logic                           head_valid;
  logic [RECBUS_W-1:0]            head;
  logic                           pop;

  logic                           even_ce;
  logic                           odd_ce;
  logic                           bank_we;
  logic [7:0]                     bank_addr;
  logic [REC_W-1:0]               even_wd;
  logic [REC_W-1:0]               odd_wd;
  logic [REC_W-1:0]               even_rd;
  logic [REC_W-1:0]               odd_rd;

  logic                           test_valid;
  logic                           test_ready;
  logic [RAY_W-1:0]               test_ray;
  logic [REC_W-1:0]               test_rec0;
  logic [REC_W-1:0]               test_rec1;
  logic [1:0]                     test_ctx;
  logic [7:0]                     test_row;
  logic                           test_bank;
  logic                           test_swept;

  logic                           hold;
  logic                           lane_tok_valid;
  logic [TOK_W-1:0]               lane_tok_data;

  // Register reset and gating control
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      gating <= 1'b0;
    end else begin
      gating <= cg_enable;
    end
  end

  // Open every gate during reset so that gated flops reset from any state
  assign gate_force = ~reset_n | ~gating;

  // Ray registers
  rsu_slice_ray_regs u_rays (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .gate_force  (gate_force),
    .ray_pre     (ray_pre),
    .ray_pre_ctx (ray_pre_ctx),
    .ray_data    (ray_data),
    .ray         (ray)
  );

  // Record queue
  rsu_slice_rec_queue u_rec_queue (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .gate_force (gate_force),
    .rec_pre    (rec_pre),
    .rec_data   (rec_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head),
    .rec_credit (rec_credit)
  );

  // Bank control and test assembly
  rsu_slice_banks u_banks (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .gate_force (gate_force),
    .fill_pre   (fill_pre),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .head_valid (head_valid),
    .head       (head),
    .pop        (pop),
    .ray        (ray),
    .even_ce    (even_ce),
    .odd_ce     (odd_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .even_wd    (even_wd),
    .odd_wd     (odd_wd),
    .even_rd    (even_rd),
    .odd_rd     (odd_rd),
    .test_valid (test_valid),
    .test_ready (test_ready),
    .test_ray   (test_ray),
    .test_rec0  (test_rec0),
    .test_rec1  (test_rec1),
    .test_ctx   (test_ctx),
    .test_row   (test_row),
    .test_bank  (test_bank),
    .test_swept (test_swept)
  );

  // Record banks
  rsu_sram u_bank_even (
    .clk       (clk_core),
    .test_mode (test_mode),
    .ce_in     (even_ce),
    .we_in     (bank_we),
    .addr_in   (bank_addr),
    .wd_in     (even_wd),
    .rd_out    (even_rd)
  );

  rsu_sram u_bank_odd (
    .clk       (clk_core),
    .test_mode (test_mode),
    .ce_in     (odd_ce),
    .we_in     (bank_we),
    .addr_in   (bank_addr),
    .wd_in     (odd_wd),
    .rd_out    (odd_rd)
  );

  // Intersection lane
  rsu_lane u_lane (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .cg_enable  (gating),
    .hold       (hold),
    .test_valid (test_valid),
    .test_ready (test_ready),
    .test_ray   (test_ray),
    .test_rec0  (test_rec0),
    .test_rec1  (test_rec1),
    .test_ctx   (test_ctx),
    .test_row   (test_row),
    .test_bank  (test_bank),
    .test_swept (test_swept),
    .tok_valid  (lane_tok_valid),
    .tok_data   (lane_tok_data)
  );

  // Token queue
  rsu_slice_tok_queue u_tok_queue (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .gate_force (gate_force),
    .tok_valid  (lane_tok_valid),
    .tok_in     (lane_tok_data),
    .hold       (hold),
    .tok_pre    (tok_pre),
    .tok_data   (tok_data),
    .tok_credit (tok_credit)
  );

`ifndef SYNTHESIS
  // Hold the checks off until a reset has been seen, since a random
  // start state can read as out of reset
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the lane honours hold
  always_ff @(posedge clk_core) begin
    if (reset_seen && reset_n) begin
      assert (!(hold && test_ready));
      assert (!(hold && lane_tok_valid));
    end
  end
`endif

  // Scan is stitched after placement
  assign scan_out = 1'b0;

endmodule
