// Slice ray registers

module rsu_slice_ray_regs
  import rsu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             gate_force,
  input  logic                             ray_pre,
  input  logic [1:0]                       ray_pre_ctx,
  input  logic [RAY_W-1:0]                 ray_data,
  output logic [CONTEXTS-1:0][RAY_W-1:0]   ray
);

  logic [CONTEXTS-1:0] load;
  logic [CONTEXTS-1:0] gclk;

  // Decode the early valid per context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        load[c] <= ray_pre && (ray_pre_ctx == 2'(c));
      end
    end
  end

  // Capture the broadcast straight from the port
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [RAY_W-1:0] value;

    rsu_icg u_gate (
      .clk       (clk),
      .en        (load[c] | gate_force),
      .test_mode (test_mode),
      .gclk      (gclk[c])
    );

    always_ff @(posedge gclk[c]) begin
      if (!rst_n) begin
        value <= '0;
      end else if (load[c]) begin
        value <= ray_data;
      end
    end

    assign ray[c] = value;
  end

endmodule
