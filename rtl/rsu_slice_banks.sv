// Slice bank control and test assembly

module rsu_slice_banks
  import rsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           gate_force,

  input  logic                           fill_pre,
  input  logic [7:0]                     fill_row,
  input  logic [FILL_W-1:0]              fill_data,

  input  logic                           head_valid,
  input  logic [RECBUS_W-1:0]            head,
  output logic                           pop,

  input  logic [CONTEXTS-1:0][RAY_W-1:0] ray,

  output logic                           even_ce,
  output logic                           odd_ce,
  output logic                           bank_we,
  output logic [7:0]                     bank_addr,
  output logic [REC_W-1:0]               even_wd,
  output logic [REC_W-1:0]               odd_wd,
  input  logic [REC_W-1:0]               even_rd,
  input  logic [REC_W-1:0]               odd_rd,

  output logic                           test_valid,
  input  logic                           test_ready,
  output logic [RAY_W-1:0]               test_ray,
  output logic [REC_W-1:0]               test_rec0,
  output logic [REC_W-1:0]               test_rec1,
  output logic [1:0]                     test_ctx,
  output logic [7:0]                     test_row,
  output logic                           test_bank,
  output logic                           test_swept
);

  logic              fill_load;
  logic              fill_write;
  logic [7:0]        fill_row_q;
  logic [FILL_W-1:0] fill_data_q;
  logic              fill_gclk;

  logic              head_bank;
  logic [7:0]        head_row;
  logic [1:0]        head_ctx;
  logic              head_swept;
  logic              read;

  logic              read_valid;
  logic [1:0]        read_ctx;
  logic [7:0]        read_row;
  logic              read_bank;
  logic              read_swept;
  logic              read_gclk;

  logic              hold_valid;
  logic              hold_gclk;
  logic              hold_odd_gclk;
  logic [REC_W-1:0]  read_rec0;

  // Sequence the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_load <= 1'b0;
      fill_write <= 1'b0;
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      fill_load <= fill_pre;
      fill_write <= fill_load;
      read_valid <= read;
      hold_valid <= read_valid | (hold_valid & ~test_ready);
    end
  end

  // Register the fill beat
  rsu_icg u_fill_gate (
    .clk       (clk),
    .en        (fill_load | gate_force),
    .test_mode (test_mode),
    .gclk      (fill_gclk)
  );

  always_ff @(posedge fill_gclk) begin
    if (!rst_n) begin
      fill_row_q <= '0;
      fill_data_q <= '0;
    end else if (fill_load) begin
      fill_row_q <= fill_row;
      fill_data_q <= fill_data;
    end
  end

  // Split the queue head
  assign head_bank = head[RECBUS_BANK];
  assign head_row = head[RECBUS_ROW_LSB +: 8];
  assign head_ctx = head[RECBUS_CTX_LSB +: 2];
  assign head_swept = head[RECBUS_SWEPT];

  // Read only when no fill wants the banks and the holding register is free by the time the data lands
  assign read = rst_n & head_valid & ~fill_write & ~read_valid & (~hold_valid | test_ready);
  assign pop = read;

  // Drive both banks
  assign bank_we = fill_write;
  assign bank_addr = fill_write ? fill_row_q : head_row;
  assign even_wd = fill_data_q[REC_W-1:0];
  assign odd_wd = fill_data_q[FILL_W-1:REC_W];
  assign even_ce = (rst_n & fill_write) | (read & (~head_bank | head_swept));
  assign odd_ce = (rst_n & fill_write) | (read & (head_bank | head_swept));

  // Keep the record ids of the read in flight
  rsu_icg u_read_gate (
    .clk       (clk),
    .en        (read | gate_force),
    .test_mode (test_mode),
    .gclk      (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (!rst_n) begin
      read_ctx <= '0;
      read_row <= '0;
      read_bank <= 1'b0;
      read_swept <= 1'b0;
    end else if (read) begin
      read_ctx <= head_ctx;
      read_row <= head_row;
      read_bank <= head_bank;
      read_swept <= head_swept;
    end
  end

  // Assemble the test from the bank outputs and the ray of its context
  assign read_rec0 = (read_bank & ~read_swept) ? odd_rd : even_rd;

  rsu_icg u_hold_gate (
    .clk       (clk),
    .en        (read_valid | gate_force),
    .test_mode (test_mode),
    .gclk      (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (!rst_n) begin
      test_ray <= '0;
      test_rec0 <= '0;
      test_ctx <= '0;
      test_row <= '0;
      test_bank <= 1'b0;
      test_swept <= 1'b0;
    end else if (read_valid) begin
      test_ray <= ray[read_ctx];
      test_rec0 <= read_rec0;
      test_ctx <= read_ctx;
      test_row <= read_row;
      test_bank <= read_bank;
      test_swept <= read_swept;
    end
  end

  // Load end 1 only for a swept pair
  rsu_icg u_hold_odd_gate (
    .clk       (clk),
    .en        ((read_valid & read_swept) | gate_force),
    .test_mode (test_mode),
    .gclk      (hold_odd_gclk)
  );

  always_ff @(posedge hold_odd_gclk) begin
    if (!rst_n) begin
      test_rec1 <= '0;
    end else if (read_valid & read_swept) begin
      test_rec1 <= odd_rd;
    end
  end

  assign test_valid = hold_valid;

endmodule
