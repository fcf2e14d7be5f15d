// Fill distribution

module rsu_top_fill
  import rsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cg_enable,
  input  logic fill_enable,
  input  logic core_up,

  input  logic fill_valid,
  input  logic [FILL_ADDR_W-1:0] fill_addr,
  input  logic [FILL_W-1:0] fill_data,
  output logic fill_ready,

  output logic [SLICES-1:0] slice_fill_pre,
  output logic [7:0] slice_fill_row,
  output logic [FILL_W-1:0] slice_fill_data
);

  logic ready;
  logic accept;
  logic port_valid;
  logic [7:0] port_row;
  logic [FILL_W-1:0] port_data;
  logic port_gclk;
  logic spine_gclk;

  // Accept a beat whenever fills are enabled
  assign accept = fill_valid && fill_ready;
  assign fill_ready = ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      port_valid <= 1'b0;
      slice_fill_pre <= '0;
    end else begin
      ready <= fill_enable && core_up;
      port_valid <= accept;
      for (int k = 0; k < SLICES; k++) begin
        slice_fill_pre[k] <= accept && fill_addr[2:0] == 3'(k);
      end
    end
  end

  // Port stage at the fill edge
  // Both stages are read only in the cycle after their load, so they have no
  // hold path and follow their input whenever the gate is open.
  rsu_icg u_icg_port (
    .clk(clk),
    .en(accept || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    if (!rst_n) begin
      port_row <= '0;
      port_data <= '0;
    end else begin
      port_row <= fill_addr[FILL_ADDR_W-1:3];
      port_data <= fill_data;
    end
  end

  // Mid-spine stage driving every slice
  // The early valid leaves with the port stage, so the data reaches the slices
  // one cycle after it.
  rsu_icg u_icg_spine (
    .clk(clk),
    .en(port_valid || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(spine_gclk)
  );

  always_ff @(posedge spine_gclk) begin
    if (!rst_n) begin
      slice_fill_row <= '0;
      slice_fill_data <= '0;
    end else begin
      slice_fill_row <= port_row;
      slice_fill_data <= port_data;
    end
  end

endmodule
