// Clock gate

module rsu_icg (
  input  logic clk,
  input  logic en,
  input  logic test_mode,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
