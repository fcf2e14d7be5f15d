// Slice token queue

module rsu_slice_tok_queue
  import rsu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             gate_force,
  input  logic             tok_valid,
  input  logic [TOK_W-1:0] tok_in,
  output logic             hold,
  output logic             tok_pre,
  output logic [TOK_W-1:0] tok_data,
  input  logic             tok_credit
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 2;

  logic                         credit_return;
  logic [PTR_W-1:0]             write_ptr;
  logic [PTR_W-1:0]             read_ptr;
  logic [PTR_W:0]               count;
  logic [PTR_W:0]               count_next;
  logic [2:0]                   credits;
  logic                         send;
  logic                         sending;
  logic                         full;
  logic [DEPTH-1:0]             gclk;
  logic [DEPTH-1:0][TOK_W-1:0]  entry;
  logic                         out_gclk;
  logic [TOK_W-1:0]             out_data;

  // Send when a credit is left and a token is in the queue or arriving now
  assign send = (credits != '0) & ((count != {{PTR_W{1'b0}}, sending}) | tok_valid);
  assign count_next = count + {{PTR_W{1'b0}}, tok_valid} - {{PTR_W{1'b0}}, sending};

  // Track pointers, count and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credits <= 3'(TOK_CREDITS);
      sending <= 1'b0;
      full <= 1'b0;
    end else begin
      credit_return <= tok_credit;
      if (tok_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (sending) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      credits <= credits - {2'b0, send} + {2'b0, credit_return};
      sending <= send;
      full <= count_next == (PTR_W + 1)'(DEPTH);
    end
  end

  // Store lane tokens
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic [TOK_W-1:0] value;

    assign load = tok_valid && (write_ptr == PTR_W'(i));

    rsu_icg u_gate (
      .clk       (clk),
      .en        (load | gate_force),
      .test_mode (test_mode),
      .gclk      (gclk[i])
    );

    always_ff @(posedge gclk[i]) begin
      if (!rst_n) begin
        value <= '0;
      end else if (load) begin
        value <= tok_in;
      end
    end

    assign entry[i] = value;
  end

  // Move the head to the boundary register in the cycle after tok_pre leaves
  rsu_icg u_out_gate (
    .clk       (clk),
    .en        (sending | gate_force),
    .test_mode (test_mode),
    .gclk      (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (sending) begin
      out_data <= entry[read_ptr];
    end
  end

  assign hold = full;
  assign tok_pre = sending;
  assign tok_data = out_data;

`ifndef SYNTHESIS
  // Hold the checks off until a reset has been seen, since a random
  // start state can read as out of reset
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check lane back-pressure and returned credits
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(tok_valid && count == (PTR_W + 1)'(DEPTH)));
      assert (!(credit_return && credits == 3'(TOK_CREDITS) && !send));
    end
  end
`endif

endmodule
