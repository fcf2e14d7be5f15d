// Output buffer and result sender

module rsu_top_output
  import rsu_pkg::*;
#(
  localparam int KEY_W = 32 + PRIM_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cg_enable,

  input  logic move_valid,
  input  logic [1:0] move_ctx,
  input  logic [CONTEXTS-1:0][LIST_DEPTH-1:0][KEY_W-1:0] list_key,
  input  logic [CONTEXTS-1:0][LIST_DEPTH-1:0] list_valid,
  input  logic [CONTEXTS-1:0] list_overflow,
  input  logic [CONTEXTS-1:0][TAG_W-1:0] ctx_tag,

  output logic res_valid,
  output logic [RES_W-1:0] res_data,
  input  logic res_ready,

  output logic busy,
  output logic [TAG_W-1:0] tag,
  output logic list_sent
);

  logic [LIST_DEPTH-1:0][KEY_W-1:0] key;
  logic [LIST_DEPTH-1:0] valid;
  logic overflow;
  logic buffer_gclk;

  logic [2:0] beat;
  logic [2:0] next_beat;
  logic advance;
  logic done;
  logic [RES_W-1:0] word;
  logic word_gclk;

  // Build the result word of entry n of a list
  function automatic logic [RES_W-1:0] result_word(
    input logic [KEY_W-1:0] entry_key,
    input logic [2:0] entry,
    input logic [LIST_DEPTH-1:0] entry_valid,
    input logic entry_overflow,
    input logic [TAG_W-1:0] entry_tag
  );
    logic any;
    logic last;
    any = entry_valid[0];
    last = entry == 3'(LIST_DEPTH - 1) || !entry_valid[entry + 3'd1];
    result_word = '0;
    result_word[31:0] = any ? entry_key[KEY_W-1:PRIM_W] : '0;
    result_word[RES_PRIM_LSB +: PRIM_W] = any ? entry_key[PRIM_W-1:0] : '0;
    result_word[RES_TAG_LSB +: TAG_W] = entry_tag;
    result_word[RES_ENTRY_LSB +: 3] = entry;
    result_word[RES_OVERFLOW] = entry_overflow;
    result_word[RES_HIT] = any;
    result_word[RES_LAST] = last;
  endfunction

  // Copy a finished list into the buffer
  rsu_icg u_icg_buffer (
    .clk(clk),
    .en(move_valid || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(buffer_gclk)
  );

  always_ff @(posedge buffer_gclk) begin
    if (!rst_n) begin
      key <= '0;
      valid <= '0;
      overflow <= 1'b0;
      tag <= '0;
    end else if (move_valid) begin
      key <= list_key[move_ctx];
      valid <= list_valid[move_ctx];
      overflow <= list_overflow[move_ctx];
      tag <= ctx_tag[move_ctx];
    end
  end

  // Send one entry per beat, starting in the cycle after the move. The word
  // of each beat is built a cycle ahead and leaves from its own register,
  // because the entry select by beat and the wires to the north edge missed
  // the output budget when res_data was taken from the select (run T10).
  assign next_beat = beat + 3'd1;
  assign advance = res_valid && res_ready;

  rsu_icg u_icg_word (
    .clk(clk),
    .en(move_valid || advance || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (move_valid) begin
      word <= result_word(list_key[move_ctx][0], 3'd0, list_valid[move_ctx], list_overflow[move_ctx],
                          ctx_tag[move_ctx]);
    end else if (advance) begin
      word <= result_word(key[next_beat], next_beat, valid, overflow, tag);
    end
  end

  assign res_data = word;
  assign done = advance && res_data[RES_LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= '0;
      list_sent <= 1'b0;
    end else begin
      list_sent <= done;
      if (move_valid) begin
        busy <= 1'b1;
        beat <= '0;
      end else if (done) begin
        busy <= 1'b0;
      end else if (advance) begin
        beat <= beat + 3'd1;
      end
    end
  end

  // Drop res_valid as soon as a core reset asserts
  assign res_valid = busy && rst_n;

endmodule
