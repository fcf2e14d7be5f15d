// Any-hit list insertion

module rsu_top_list
  import rsu_pkg::*;
#(
  localparam int KEY_W = 32 + PRIM_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cg_enable,

  input  logic hit_a_valid,
  input  logic [1:0] hit_a_ctx,
  input  logic [KEY_W-1:0] hit_a_key,
  input  logic hit_b_valid,
  input  logic [1:0] hit_b_ctx,
  input  logic [KEY_W-1:0] hit_b_key,
  input  logic [LIST_DEPTH-1:0][CONTEXTS-1:0] hit_a_select,
  input  logic [LIST_DEPTH-1:0][CONTEXTS-1:0] hit_b_select,

  input  logic [CONTEXTS-1:0] clear_list,

  output logic insert_a_valid,
  output logic [1:0] insert_a_ctx,
  output logic [2:0] insert_a_slice,
  output logic insert_b_valid,
  output logic [1:0] insert_b_ctx,
  output logic [2:0] insert_b_slice,

  output logic [CONTEXTS-1:0][LIST_DEPTH-1:0][KEY_W-1:0] list_key,
  output logic [CONTEXTS-1:0][LIST_DEPTH-1:0] list_valid,
  output logic [CONTEXTS-1:0] list_overflow
);

  // Insertion stage registers
  logic [CONTEXTS-1:0] ins_a_list;
  logic [CONTEXTS-1:0] ins_b_list;
  logic [KEY_W-1:0] ins_a_key;
  logic [KEY_W-1:0] ins_b_key;
  logic [LIST_DEPTH-1:0] ins_a_before;
  logic [LIST_DEPTH-1:0] ins_b_before;
  logic ins_a_first;

  // Per-list slot selection of the insertion stage
  logic [CONTEXTS-1:0][LIST_DEPTH-1:0] take_a;
  logic [CONTEXTS-1:0][LIST_DEPTH-1:0] take_b;
  logic [CONTEXTS-1:0][LIST_DEPTH-1:0] take_0;
  logic [CONTEXTS-1:0][LIST_DEPTH-1:0] take_1;
  logic [CONTEXTS-1:0][LIST_DEPTH-1:0] take_2;
  logic [CONTEXTS-1:0][LIST_DEPTH-1:0] valid_next;

  // Compare stage results
  logic [LIST_DEPTH-1:0] cmp_a_before;
  logic [LIST_DEPTH-1:0] cmp_b_before;
  logic cmp_a_first;

  // Compare each new hit with its list as the insertion in this cycle leaves it
  // The hit is compared with the current entries and with the two hits being
  // inserted, and the insertion's own slot selects pick the result for each
  // slot. The insertion stage then starts from registered compare vectors.

  for (genvar h = 0; h < 2; h++) begin : g_compare
    logic [KEY_W-1:0] key;
    logic [LIST_DEPTH-1:0][CONTEXTS-1:0] select;
    logic [LIST_DEPTH-1:0][KEY_W-1:0] base_key;
    logic [LIST_DEPTH-1:0] base_take_a;
    logic [LIST_DEPTH-1:0] base_take_b;
    logic [LIST_DEPTH-1:0] base_take_0;
    logic [LIST_DEPTH-1:0] base_take_1;
    logic [LIST_DEPTH-1:0] base_take_2;
    logic [LIST_DEPTH-1:0] base_valid;
    logic [LIST_DEPTH-1:0] below_old;
    logic below_a;
    logic below_b;
    logic [LIST_DEPTH-1:0] precede;

    assign key = h == 0 ? hit_a_key : hit_b_key;
    assign select = h == 0 ? hit_a_select : hit_b_select;

    // Read the target list and its pending slot selection
    // Each slot takes its own copy of the context select.
    always_comb begin
      base_key = '0;
      base_take_a = '0;
      base_take_b = '0;
      base_take_0 = '0;
      base_take_1 = '0;
      base_take_2 = '0;
      base_valid = '0;
      for (int s = 0; s < LIST_DEPTH; s++) begin
        for (int l = 0; l < CONTEXTS; l++) begin
          base_key[s] |= {KEY_W{select[s][l]}} & list_key[l][s];
          base_take_a[s] |= select[s][l] && take_a[l][s];
          base_take_b[s] |= select[s][l] && take_b[l][s];
          base_take_0[s] |= select[s][l] && take_0[l][s];
          base_take_1[s] |= select[s][l] && take_1[l][s];
          base_take_2[s] |= select[s][l] && take_2[l][s];
          base_valid[s] |= select[s][l] && valid_next[l][s];
        end
      end
    end

    // Compare with the old entries and the hits being inserted
    for (genvar s = 0; s < LIST_DEPTH; s++) begin : g_old
      assign below_old[s] = key < base_key[s];
    end
    assign below_a = key < ins_a_key;
    assign below_b = key < ins_b_key;

    // Pick each slot's compare as the insertion fills the slot
    // An empty slot reads as greater than any key, so the vector is a thermometer code.
    for (genvar s = 0; s < LIST_DEPTH; s++) begin : g_slot
      logic below_1;
      logic below_2;

      if (s == 0) begin : g_s0
        assign below_1 = 1'b0;
        assign below_2 = 1'b0;
      end else if (s == 1) begin : g_s1
        assign below_1 = below_old[0];
        assign below_2 = 1'b0;
      end else begin : g_sn
        assign below_1 = below_old[s-1];
        assign below_2 = below_old[s-2];
      end

      assign precede[s] = !base_valid[s]
                       || (base_take_a[s] && below_a)
                       || (base_take_b[s] && below_b)
                       || (base_take_0[s] && below_old[s])
                       || (base_take_1[s] && below_1)
                       || (base_take_2[s] && below_2);
    end

    if (h == 0) begin : g_out_a
      assign cmp_a_before = precede;
    end else begin : g_out_b
      assign cmp_b_before = precede;
    end
  end

  // Order the two hits for the case that both go to one list
  assign cmp_a_first = hit_a_key <= hit_b_key;

  // Register the compare results
  // The keys and vectors are used only with their list selects, so they have
  // no hold path and follow the compare stage whenever the gate is open.
  logic compare_gclk;
  logic compare_load;

  assign compare_load = hit_a_valid || hit_b_valid;

  rsu_icg u_icg_compare (
    .clk(clk),
    .en(compare_load || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(compare_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_a_list <= '0;
      ins_b_list <= '0;
    end else begin
      for (int l = 0; l < CONTEXTS; l++) begin
        ins_a_list[l] <= hit_a_valid && hit_a_ctx == 2'(l);
        ins_b_list[l] <= hit_b_valid && hit_b_ctx == 2'(l);
      end
    end
  end

  always_ff @(posedge compare_gclk) begin
    if (!rst_n) begin
      ins_a_key <= '0;
      ins_b_key <= '0;
      ins_a_before <= '0;
      ins_b_before <= '0;
      ins_a_first <= 1'b0;
    end else begin
      ins_a_key <= hit_a_key;
      ins_b_key <= hit_b_key;
      ins_a_before <= cmp_a_before;
      ins_b_before <= cmp_b_before;
      ins_a_first <= cmp_a_first;
    end
  end

  // Report the hits that retire in this cycle
  assign insert_a_valid = |ins_a_list;
  assign insert_b_valid = |ins_b_list;
  assign insert_a_ctx = {ins_a_list[3] || ins_a_list[2], ins_a_list[3] || ins_a_list[1]};
  assign insert_b_ctx = {ins_b_list[3] || ins_b_list[2], ins_b_list[3] || ins_b_list[1]};
  assign insert_a_slice = ins_a_key[3:1];
  assign insert_b_slice = ins_b_key[3:1];

  // Insert into each list
  // Slot s takes the first new hit when it lands at s, the second when it lands
  // at s, otherwise old entry s, s-1 or s-2 by the number of new hits ahead.
  for (genvar l = 0; l < CONTEXTS; l++) begin : g_list
    logic here_a;
    logic here_b;
    logic insert;
    logic two;
    logic first_is_a;
    logic [LIST_DEPTH-1:0] before_first;
    logic [LIST_DEPTH-1:0] before_second;
    logic [LIST_DEPTH-1:0] grown;
    logic overflow_next;
    logic [LIST_DEPTH-1:0][KEY_W-1:0] key_next;
    logic [LIST_DEPTH-1:0][KEY_W-1:0] key;
    logic [LIST_DEPTH-1:0] valid;
    logic overflow;
    logic gclk;

    assign here_a = ins_a_list[l];
    assign here_b = ins_b_list[l];
    assign insert = here_a || here_b;
    assign two = here_a && here_b;

    // Place the nearer new hit first
    assign first_is_a = here_a && (!here_b || ins_a_first);
    assign before_first = first_is_a ? ins_a_before : ins_b_before;
    assign before_second = first_is_a ? ins_b_before : ins_a_before;

    for (genvar s = 0; s < LIST_DEPTH; s++) begin : g_slot
      logic first_here;
      logic second_here;
      logic first_ahead;
      logic second_ahead;
      logic moved;
      logic [KEY_W-1:0] old_1;
      logic [KEY_W-1:0] old_2;

      if (s == 0) begin : g_s0
        assign first_here = before_first[0];
        assign second_here = 1'b0;
        assign first_ahead = 1'b0;
        assign second_ahead = 1'b0;
        assign old_1 = '0;
        assign old_2 = '0;
      end else if (s == 1) begin : g_s1
        assign first_here = !before_first[0] && before_first[1];
        assign second_here = two && before_second[0];
        assign first_ahead = before_first[0];
        assign second_ahead = 1'b0;
        assign old_1 = list_key[l][0];
        assign old_2 = '0;
      end else begin : g_sn
        assign first_here = !before_first[s-1] && before_first[s];
        assign second_here = two && !before_second[s-2] && before_second[s-1];
        assign first_ahead = before_first[s-1];
        assign second_ahead = two && before_second[s-2];
        assign old_1 = list_key[l][s-1];
        assign old_2 = list_key[l][s-2];
      end

      // Fold reset and the idle case into the selects
      assign moved = insert && (first_here || second_here || first_ahead);
      assign take_a[l][s] = rst_n && insert && ((first_here && first_is_a) || (second_here && !first_is_a));
      assign take_b[l][s] = rst_n && insert && ((first_here && !first_is_a) || (second_here && first_is_a));
      assign take_0[l][s] = rst_n && !moved;
      assign take_1[l][s] = rst_n && insert && !first_here && !second_here && first_ahead && !second_ahead;
      assign take_2[l][s] = rst_n && insert && !first_here && !second_here && second_ahead;

      assign key_next[s] = ({KEY_W{take_a[l][s]}} & ins_a_key)
                         | ({KEY_W{take_b[l][s]}} & ins_b_key)
                         | ({KEY_W{take_0[l][s]}} & list_key[l][s])
                         | ({KEY_W{take_1[l][s]}} & old_1)
                         | ({KEY_W{take_2[l][s]}} & old_2);
    end

    // Grow the occupied prefix by one or two
    assign grown[0] = 1'b1;
    assign grown[1] = list_valid[l][1] || list_valid[l][0] || two;
    for (genvar s = 2; s < LIST_DEPTH; s++) begin : g_grow
      assign grown[s] = list_valid[l][s] || list_valid[l][s-1] || (two && list_valid[l][s-2]);
    end

    assign valid_next[l] = !rst_n || clear_list[l] ? '0
                         : insert ? grown
                         : list_valid[l];

    // Flag a drop when old and new hits exceed the depth
    assign overflow_next = list_overflow[l]
                        || list_valid[l][LIST_DEPTH-1]
                        || (two && list_valid[l][LIST_DEPTH-2]);

    rsu_icg u_icg (
      .clk(clk),
      .en(insert || clear_list[l] || !rst_n || !cg_enable),
      .test_mode(test_mode),
      .gclk(gclk)
    );

    // Reset and hold are folded into the slot selects of the keys and valids
    always_ff @(posedge gclk) begin
      key <= key_next;
      valid <= valid_next[l];
      if (!rst_n || clear_list[l]) begin
        overflow <= 1'b0;
      end else if (insert) begin
        overflow <= overflow_next;
      end
    end

    assign list_key[l] = key;
    assign list_valid[l] = valid;
    assign list_overflow[l] = overflow;
  end

endmodule
