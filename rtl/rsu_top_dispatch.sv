// Record dispatch with per-slice credits

module rsu_top_dispatch
  import rsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cg_enable,

  input  logic load,
  input  logic [1:0] load_ctx,
  input  logic [PRIM_W-1:0] load_first,
  input  logic [3:0] load_count,
  input  logic load_swept,
  output logic free,

  input  logic [SLICES-1:0] rec_credit,
  output logic [SLICES-1:0] rec_pre,
  output logic [SLICES-1:0][RECBUS_W-1:0] rec_data,

  output logic credits_home,
  output logic empty
);

  logic [1:0] job_ctx;
  logic [PRIM_W-1:0] job_first;
  logic job_swept;
  logic job_gclk;

  logic [SLICES-1:0] pend_even;
  logic [SLICES-1:0] pend_odd;
  logic [SLICES-1:0] want_even;
  logic [SLICES-1:0] want_odd;
  logic [SLICES-1:0] send;
  logic [SLICES-1:0] send_odd;
  logic [SLICES-1:0] left_even;
  logic [SLICES-1:0] left_odd;

  logic [SLICES-1:0] credit_in;
  logic [SLICES-1:0][3:0] credit;

  logic [PRIM_W-5:0] row_base;
  logic [PRIM_W-5:0] row_next;

  // Hold the fields of the job being dispatched
  rsu_icg u_icg_job (
    .clk(clk),
    .en(load || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(job_gclk)
  );

  always_ff @(posedge job_gclk) begin
    if (!rst_n) begin
      job_ctx <= '0;
      job_first <= '0;
      job_swept <= 1'b0;
    end else if (load) begin
      job_ctx <= load_ctx;
      job_first <= load_first;
      job_swept <= load_swept;
    end
  end

  // Find the records of the new job in each slice
  // Slice k holds the indices whose low four bits are 2k (even bank) and 2k+1
  // (odd bank). Within a leaf of at most 16 records each appears at most once,
  // at offset (2k - first) mod 16 or (2k + 1 - first) mod 16 from the first index.
  for (genvar k = 0; k < SLICES; k++) begin : g_want
    logic [3:0] offset_even;
    logic [3:0] offset_odd;

    assign offset_even = 4'(2 * k) - load_first[3:0];
    assign offset_odd = 4'(2 * k + 1) - load_first[3:0];
    assign want_even[k] = offset_even <= load_count;
    assign want_odd[k] = !load_swept && offset_odd <= load_count;
  end

  // Send a record to a slice while credits last
  // The record bus register loads with its early valid and must hold through
  // the next cycle, so a slice takes at most one record every second cycle.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      send[k] = (pend_even[k] || pend_odd[k]) && credit[k] != '0 && !rec_pre[k];
    end
  end

  assign send_odd = send & ~pend_even;
  assign left_even = pend_even & ~send;
  assign left_odd = pend_odd & ~send_odd;
  assign free = !(|left_even) && !(|left_odd);
  assign empty = !(|pend_even) && !(|pend_odd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_even <= '0;
      pend_odd <= '0;
    end else if (load) begin
      pend_even <= want_even;
      pend_odd <= want_odd;
    end else begin
      pend_even <= left_even;
      pend_odd <= left_odd;
    end
  end

  // Track the free entries of each slice's record queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
      for (int k = 0; k < SLICES; k++) begin
        credit[k] <= 4'(REC_CREDITS);
      end
    end else begin
      credit_in <= rec_credit;
      for (int k = 0; k < SLICES; k++) begin
        credit[k] <= credit[k] + {3'b0, credit_in[k]} - {3'b0, send[k]};
      end
    end
  end

  always_comb begin
    credits_home = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      if (credit[k] != 4'(REC_CREDITS)) begin
        credits_home = 1'b0;
      end
    end
  end

  // Rows of the records of slice k lie in the first index's row or the next
  assign row_base = job_first[PRIM_W-1:4];
  assign row_next = row_base + 1'b1;

  // Register the record bus
  for (genvar k = 0; k < SLICES; k++) begin : g_bus
    logic odd;
    logic [3:0] offset;
    logic [4:0] low;
    logic [PRIM_W-5:0] row;
    logic [RECBUS_W-1:0] word;
    logic [RECBUS_W-1:0] data;
    logic gclk;

    assign odd = send_odd[k];
    assign offset = 4'(2 * k) + {3'b0, odd} - job_first[3:0];
    assign low = {1'b0, job_first[3:0]} + {1'b0, offset};
    assign row = low[4] ? row_next : row_base;

    always_comb begin
      word = '0;
      word[RECBUS_BANK] = odd;
      word[RECBUS_ROW_LSB +: 8] = row;
      word[RECBUS_CTX_LSB +: 2] = job_ctx;
      word[RECBUS_SWEPT] = job_swept;
    end

    rsu_icg u_icg (
      .clk(clk),
      .en(send[k] || !rst_n || !cg_enable),
      .test_mode(test_mode),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        data <= '0;
      end else if (send[k]) begin
        data <= word;
      end
    end

    assign rec_data[k] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_pre <= '0;
    end else begin
      rec_pre <= send;
    end
  end

endmodule
