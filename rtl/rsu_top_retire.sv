// Test retirement and list release order

module rsu_top_retire
  import rsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic add_valid,
  input  logic [1:0] add_ctx,
  input  logic [4:0] add_tests,

  input  logic [SLICES-1:0] miss_valid,
  input  logic [SLICES-1:0][1:0] miss_ctx,
  input  logic insert_a_valid,
  input  logic [1:0] insert_a_ctx,
  input  logic insert_b_valid,
  input  logic [1:0] insert_b_ctx,

  input  logic [CONTEXTS-1:0] ctx_closing,
  input  logic output_busy,

  output logic move_valid,
  output logic [1:0] move_ctx,
  output logic [3:0] tests_retired,
  output logic [1:0] hits_inserted
);

  // Outstanding tests of a context: at most 8 slices of 8 queued records, the
  // lane and its token queue, and 4 buffered tokens, plus one leaf
  localparam int COUNT_W = 10;

  logic [CONTEXTS-1:0][3:0] retire;
  logic [CONTEXTS-1:0][3:0] retire_now;
  logic [CONTEXTS-1:0][COUNT_W-1:0] outstanding;
  logic [CONTEXTS-1:0] done;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older;
  logic [CONTEXTS-1:0] finished;
  logic [CONTEXTS-1:0] leaving;
  logic [CONTEXTS-1:0] head;
  logic [3:0] retire_total;

  // Count retirements per context with an adder tree
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_count
    logic [SLICES-1:0] miss;
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    logic [1:0] inserted;

    for (genvar k = 0; k < SLICES; k++) begin : g_miss
      assign miss[k] = miss_valid[k] && miss_ctx[k] == 2'(c);
    end

    for (genvar j = 0; j < 4; j++) begin : g_pair
      assign pair[j] = 2'(miss[2 * j]) + 2'(miss[2 * j + 1]);
    end

    assign quad[0] = 3'(pair[0]) + 3'(pair[1]);
    assign quad[1] = 3'(pair[2]) + 3'(pair[3]);
    assign inserted = 2'(insert_a_valid && insert_a_ctx == 2'(c)) + 2'(insert_b_valid && insert_b_ctx == 2'(c));
    assign retire_now[c] = (4'(quad[0]) + 4'(quad[1])) + 4'(inserted);
  end

  // Add a job's tests and subtract the retired ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= '0;
      outstanding <= '0;
    end else begin
      retire <= retire_now;
      for (int c = 0; c < CONTEXTS; c++) begin
        outstanding[c] <= outstanding[c]
                        + (add_valid && add_ctx == 2'(c) ? COUNT_W'(add_tests) : '0)
                        - COUNT_W'(retire[c]);
      end
    end
  end

  // A closing context is done when its last tests retire
  // The count still includes the retirements registered in this cycle, and a
  // job accepted in the previous cycle may not be counted yet.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_done
    assign done[c] = ctx_closing[c] && !finished[c]
                  && outstanding[c] == COUNT_W'(retire[c])
                  && !(add_valid && add_ctx == 2'(c));
  end

  // Keep the order in which contexts finish
  // older[c][d] is set when d finished before c, or in the same cycle with a
  // lower number, and cleared when d leaves, so the head is the finished
  // context with no older one.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_order
    assign leaving[c] = move_valid && move_ctx == 2'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finished[c] <= 1'b0;
      end else if (done[c]) begin
        finished[c] <= 1'b1;
      end else if (leaving[c]) begin
        finished[c] <= 1'b0;
      end
    end

    for (genvar d = 0; d < CONTEXTS; d++) begin : g_older
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          older[c][d] <= 1'b0;
        end else if (done[c]) begin
          older[c][d] <= (finished[d] && !leaving[d]) || (done[d] && d < c);
        end else if (leaving[d]) begin
          older[c][d] <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_head
    assign head[c] = finished[c] && !(|(older[c] & finished));
  end

  // Move the oldest finished list into the free output buffer
  always_comb begin
    move_valid = 1'b0;
    move_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (head[c]) begin
        move_valid = !output_busy;
        move_ctx = 2'(c);
      end
    end
  end

  // Report retirements to the counters
  always_comb begin
    retire_total = 4'(insert_a_valid) + 4'(insert_b_valid);
    for (int k = 0; k < SLICES; k++) begin
      retire_total += 4'(miss_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tests_retired <= '0;
      hits_inserted <= '0;
    end else begin
      tests_retired <= retire_total;
      hits_inserted <= 2'(insert_a_valid) + 2'(insert_b_valid);
    end
  end

endmodule
