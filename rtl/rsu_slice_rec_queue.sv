// Slice record queue

module rsu_slice_rec_queue
  import rsu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                gate_force,
  input  logic                rec_pre,
  input  logic [RECBUS_W-1:0] rec_data,
  input  logic                pop,
  output logic                head_valid,
  output logic [RECBUS_W-1:0] head,
  output logic                rec_credit
);

  localparam int PTR_W = 3;

  logic                                write;
  logic [PTR_W-1:0]                    write_ptr;
  logic [PTR_W-1:0]                    read_ptr;
  logic [PTR_W:0]                      count;
  logic                                credit;
  logic [REC_CREDITS-1:0]              gclk;
  logic [REC_CREDITS-1:0][RECBUS_W-1:0] entry;

  // Track pointers, count and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      write <= rec_pre;
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{PTR_W{1'b0}}, write} - {{PTR_W{1'b0}}, pop};
      credit <= pop;
    end
  end

  // Write the record bus straight into the tail entry
  for (genvar i = 0; i < REC_CREDITS; i++) begin : g_entry
    logic load;
    logic [RECBUS_W-1:0] value;

    assign load = write && (write_ptr == PTR_W'(i));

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
        value <= rec_data;
      end
    end

    assign entry[i] = value;
  end

  assign head_valid = count != '0;
  assign head = entry[read_ptr];
  assign rec_credit = credit;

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

  // Check the credit protocol of the sender
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(write && count == (PTR_W + 1)'(REC_CREDITS)));
      assert (!(pop && !head_valid));
    end
  end
`endif

endmodule
