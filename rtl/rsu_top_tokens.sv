// Token collection and hit selection

module rsu_top_tokens
  import rsu_pkg::*;
#(
  localparam int KEY_W = 32 + PRIM_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cg_enable,

  input  logic [SLICES-1:0] tok_pre,
  input  logic [SLICES-1:0][TOK_W-1:0] tok_data,
  output logic [SLICES-1:0] tok_credit,

  output logic [SLICES-1:0] miss_valid,
  output logic [SLICES-1:0][1:0] miss_ctx,

  output logic hit_a_valid,
  output logic [1:0] hit_a_ctx,
  output logic [KEY_W-1:0] hit_a_key,
  output logic hit_b_valid,
  output logic [1:0] hit_b_ctx,
  output logic [KEY_W-1:0] hit_b_key,
  output logic [LIST_DEPTH-1:0][CONTEXTS-1:0] hit_a_select,
  output logic [LIST_DEPTH-1:0][CONTEXTS-1:0] hit_b_select,

  input  logic insert_a_valid,
  input  logic [2:0] insert_a_slice,
  input  logic insert_b_valid,
  input  logic [2:0] insert_b_slice,

  output logic empty
);

  localparam int DEPTH = TOK_CREDITS;
  localparam int ENTRY_W = 2 + KEY_W - 3;

  logic [SLICES-1:0] arriving;
  logic [SLICES-1:0] token_valid;
  logic [SLICES-1:0] token_hit;
  logic [SLICES-1:0][1:0] token_ctx;

  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0][ENTRY_W+2:0] head;
  logic [SLICES-1:0] pop;
  logic [SLICES-1:0] owed_zero;

  logic [2:0] pointer;
  logic [SLICES-1:0] rotated;
  logic [SLICES-1:0] first_rotated;
  logic [SLICES-1:0] second_rotated;
  logic [SLICES-1:0] remaining;
  logic [SLICES-1:0] grant_a;
  logic [SLICES-1:0] grant_b;
  logic [ENTRY_W+2:0] pick_a_head;
  logic [ENTRY_W+2:0] pick_b_head;
  logic pick_a;
  logic pick_b;
  logic [CONTEXTS-1:0] pick_a_select;
  logic [CONTEXTS-1:0] pick_b_select;
  logic [2:0] slice_a;
  logic [2:0] slice_b;
  logic select_gclk;

  // Register the early valid of each token bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= '0;
      token_valid <= '0;
    end else begin
      arriving <= tok_pre;
      token_valid <= arriving;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [DEPTH-1:0][ENTRY_W-1:0] entry;
    logic [1:0] write_ptr;
    logic [1:0] read_ptr;
    logic [2:0] fill;
    logic hit;
    logic [ENTRY_W-1:0] word;
    logic [ENTRY_W-1:0] oldest;
    logic info_gclk;
    logic [1:0] retire;
    logic [2:0] owed;
    logic [2:0] total;

    assign hit = tok_data[k][TOK_HIT];

    // Keep context, distance, row and bank of each hit
    assign word = {tok_data[k][TOK_CTX_LSB +: 2],
                   tok_data[k][31:0],
                   tok_data[k][TOK_ROW_LSB +: 8],
                   tok_data[k][TOK_BANK]};

    // Keep the kind and context of every token for miss retirement
    rsu_icg u_icg_info (
      .clk(clk),
      .en(arriving[k] || !rst_n || !cg_enable),
      .test_mode(test_mode),
      .gclk(info_gclk)
    );

    always_ff @(posedge info_gclk) begin
      if (!rst_n) begin
        token_hit[k] <= 1'b0;
        token_ctx[k] <= '0;
      end else if (arriving[k]) begin
        token_hit[k] <= hit;
        token_ctx[k] <= tok_data[k][TOK_CTX_LSB +: 2];
      end
    end

    // Buffer hits until they are selected
    // Every token is written into the free slot, and only a hit advances the
    // write pointer. The slice sends only with a credit, so a slot is always free.
    for (genvar j = 0; j < DEPTH; j++) begin : g_entry
      logic write;
      logic [ENTRY_W-1:0] stored;
      logic gclk;

      assign write = arriving[k] && write_ptr == j;

      rsu_icg u_icg (
        .clk(clk),
        .en(write || !rst_n || !cg_enable),
        .test_mode(test_mode),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          stored <= '0;
        end else if (write) begin
          stored <= word;
        end
      end

      assign entry[j] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        fill <= '0;
      end else begin
        write_ptr <= write_ptr + 2'(arriving[k] && hit);
        read_ptr <= read_ptr + 2'(pop[k]);
        fill <= fill + 3'(arriving[k] && hit) - 3'(pop[k]);
      end
    end

    // Rebuild the primitive index {row, slice, bank} at the head
    // A swept token carries bank 0, so its index is the even record of the pair.
    assign head_valid[k] = fill != '0;
    assign oldest = entry[read_ptr];
    assign head[k] = {oldest[ENTRY_W-1:1], 3'(k), oldest[0]};

    // Return one credit per retired token
    // A miss retires on arrival and a hit when it is inserted, so a slice can
    // retire two tokens in one cycle. The surplus waits in a small count.
    assign retire = 2'(token_valid[k] && !token_hit[k])
                  + 2'(insert_a_valid && insert_a_slice == k)
                  + 2'(insert_b_valid && insert_b_slice == k);
    assign total = owed + {1'b0, retire};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed <= '0;
        tok_credit[k] <= 1'b0;
      end else begin
        owed <= total - 3'(total != '0);
        tok_credit[k] <= total != '0;
      end
    end

    assign owed_zero[k] = owed == '0;
    assign miss_valid[k] = token_valid[k] && !token_hit[k];
    assign miss_ctx[k] = token_ctx[k];
  end

  // Pick up to two buffered hits, starting at a rotating slice
  // The requests are rotated to the pointer, the lowest two are taken in
  // parallel and the grants are rotated back as one-hot selects.
  assign rotated = SLICES'({head_valid, head_valid} >> pointer);

  assign first_rotated[0] = rotated[0];
  assign second_rotated[0] = 1'b0;
  assign remaining[0] = 1'b0;
  for (genvar i = 1; i < SLICES; i++) begin : g_pick
    assign first_rotated[i] = rotated[i] && !(|rotated[i-1:0]);
    assign remaining[i] = rotated[i] && !first_rotated[i];
    assign second_rotated[i] = remaining[i] && !(|remaining[i-1:0]);
  end

  assign grant_a = SLICES'({first_rotated, first_rotated} << pointer >> SLICES);
  assign grant_b = SLICES'({second_rotated, second_rotated} << pointer >> SLICES);
  assign pick_a = |grant_a;
  assign pick_b = |grant_b;
  assign pop = grant_a | grant_b;

  always_comb begin
    slice_a = '0;
    slice_b = '0;
    pick_a_head = '0;
    pick_b_head = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (grant_a[k]) begin
        slice_a = 3'(k);
      end
      if (grant_b[k]) begin
        slice_b = 3'(k);
      end
      pick_a_head |= {(ENTRY_W+3){grant_a[k]}} & head[k];
      pick_b_head |= {(ENTRY_W+3){grant_b[k]}} & head[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      hit_a_valid <= 1'b0;
      hit_b_valid <= 1'b0;
    end else begin
      pointer <= pick_b ? slice_b + 3'd1 : pick_a ? slice_a + 3'd1 : pointer;
      hit_a_valid <= pick_a;
      hit_b_valid <= pick_b;
    end
  end

  // Decode the picked contexts
  for (genvar l = 0; l < CONTEXTS; l++) begin : g_decode
    assign pick_a_select[l] = pick_a_head[KEY_W+1:KEY_W] == 2'(l);
    assign pick_b_select[l] = pick_b_head[KEY_W+1:KEY_W] == 2'(l);
  end

  // Register the selected hits one cycle before the compare stage
  // The data is used only with its valid, so it has no hold path and simply
  // follows the selection whenever the gate is open.
  rsu_icg u_icg_select (
    .clk(clk),
    .en(pick_a || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    if (!rst_n) begin
      hit_a_ctx <= '0;
      hit_a_key <= '0;
      hit_b_ctx <= '0;
      hit_b_key <= '0;
    end else begin
      {hit_a_ctx, hit_a_key} <= pick_a_head;
      {hit_b_ctx, hit_b_key} <= pick_b_head;
    end
  end

  // Register one decoded context select for each list slot
  // The compare stage muxes 8 x 44 bits of list keys by context. A copy of the
  // select for each slot sits beside that slot's mux, where one register would
  // need a buffer tree across the whole list. The keep attribute stops
  // synthesis from merging the equal registers.
  (* keep *)
  always_ff @(posedge select_gclk) begin
    if (!rst_n) begin
      hit_a_select <= '0;
      hit_b_select <= '0;
    end else begin
      for (int s = 0; s < LIST_DEPTH; s++) begin
        hit_a_select[s] <= pick_a_select;
        hit_b_select[s] <= pick_b_select;
      end
    end
  end

  assign empty = !(|arriving) && !(|token_valid) && !(|head_valid) && (&owed_zero)
              && !hit_a_valid && !hit_b_valid;

endmodule
