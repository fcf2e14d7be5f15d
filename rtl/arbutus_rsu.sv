// Arbutus-RSU top level

module arbutus_rsu
  import rsu_pkg::*;
(
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic rst_core_n,
  input  logic rst_cfg_n,

  input  logic job_valid,
  input  logic [JOB_W-1:0] job_data,
  output logic job_ready,

  output logic res_valid,
  output logic [RES_W-1:0] res_data,
  input  logic res_ready,

  input  logic fill_valid,
  input  logic [FILL_ADDR_W-1:0] fill_addr,
  input  logic [FILL_W-1:0] fill_data,
  output logic fill_ready,

  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int KEY_W = 32 + PRIM_W;

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic core_up;

  // Register crossing
  logic [2:0] control;
  logic job_enable;
  logic fill_enable;
  logic cg_enable;
  logic request;
  logic [2:0] request_select;
  logic [1:0] request_clear;
  logic acknowledge;
  logic [31:0] hold;

  // Jobs and contexts
  logic dispatch_free;
  logic dispatch_load;
  logic [1:0] dispatch_ctx;
  logic [PRIM_W-1:0] dispatch_first;
  logic [3:0] dispatch_count;
  logic dispatch_swept;
  logic dispatch_empty;
  logic credits_home;
  logic add_valid;
  logic [1:0] add_ctx;
  logic [4:0] add_tests;
  logic [CONTEXTS-1:0] ctx_open;
  logic [CONTEXTS-1:0] ctx_closing;
  logic [CONTEXTS-1:0][TAG_W-1:0] ctx_tag;
  logic job_accepted;
  logic error_swept;
  logic error_wrap;

  // Slice buses
  logic ray_pre;
  logic [1:0] ray_pre_ctx;
  logic [RAY_W-1:0] ray_data;
  logic [SLICES-1:0] rec_pre;
  logic [SLICES-1:0][RECBUS_W-1:0] rec_data;
  logic [SLICES-1:0] rec_credit;
  logic [SLICES-1:0] slice_fill_pre;
  logic [7:0] slice_fill_row;
  logic [FILL_W-1:0] slice_fill_data;
  logic [SLICES-1:0] tok_pre;
  logic [SLICES-1:0][TOK_W-1:0] tok_data;
  logic [SLICES-1:0] tok_credit;

  // Tokens, lists and results
  logic [SLICES-1:0] miss_valid;
  logic [SLICES-1:0][1:0] miss_ctx;
  logic hit_a_valid;
  logic [1:0] hit_a_ctx;
  logic [KEY_W-1:0] hit_a_key;
  logic hit_b_valid;
  logic [1:0] hit_b_ctx;
  logic [KEY_W-1:0] hit_b_key;
  logic [LIST_DEPTH-1:0][CONTEXTS-1:0] hit_a_select;
  logic [LIST_DEPTH-1:0][CONTEXTS-1:0] hit_b_select;
  logic tokens_empty;
  logic insert_a_valid;
  logic [1:0] insert_a_ctx;
  logic [2:0] insert_a_slice;
  logic insert_b_valid;
  logic [1:0] insert_b_ctx;
  logic [2:0] insert_b_slice;
  logic [CONTEXTS-1:0][LIST_DEPTH-1:0][KEY_W-1:0] list_key;
  logic [CONTEXTS-1:0][LIST_DEPTH-1:0] list_valid;
  logic [CONTEXTS-1:0] list_overflow;
  logic move_valid;
  logic [1:0] move_ctx;
  logic [CONTEXTS-1:0] clear_list;
  logic [3:0] tests_retired;
  logic [1:0] hits_inserted;
  logic output_busy;
  logic [TAG_W-1:0] output_tag;
  logic list_sent;
  logic idle;

  assign scan_out = '0;

  rsu_top_reset u_reset (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .slice_rst_n(slice_rst_n),
    .core_up(core_up)
  );

  rsu_top_regs u_regs (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .control(control),
    .core_in_reset(!core_rst_n),
    .acknowledge(acknowledge),
    .hold(hold),
    .request(request),
    .request_select(request_select),
    .request_clear(request_clear)
  );

  rsu_top_status u_status (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .control(control),
    .job_enable(job_enable),
    .fill_enable(fill_enable),
    .cg_enable(cg_enable),
    .request(request),
    .request_select(request_select),
    .request_clear(request_clear),
    .acknowledge(acknowledge),
    .hold(hold),
    .job_accepted(job_accepted),
    .tests_retired(tests_retired),
    .hits_inserted(hits_inserted),
    .list_sent(list_sent),
    .error_swept(error_swept),
    .error_wrap(error_wrap),
    .ctx_open(ctx_open),
    .output_busy(output_busy),
    .core_up(core_up),
    .idle(idle)
  );

  // Nothing open, nothing queued and every credit home
  assign idle = !(|ctx_open) && !output_busy && dispatch_empty && credits_home
             && tokens_empty;

  rsu_top_intake u_intake (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cg_enable(cg_enable),
    .job_enable(job_enable),
    .core_up(core_up),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_ready(job_ready),
    .dispatch_free(dispatch_free),
    .dispatch_load(dispatch_load),
    .dispatch_ctx(dispatch_ctx),
    .dispatch_first(dispatch_first),
    .dispatch_count(dispatch_count),
    .dispatch_swept(dispatch_swept),
    .add_valid(add_valid),
    .add_ctx(add_ctx),
    .add_tests(add_tests),
    .free_valid(move_valid),
    .free_ctx(move_ctx),
    .output_busy(output_busy),
    .output_tag(output_tag),
    .ctx_open(ctx_open),
    .ctx_closing(ctx_closing),
    .ctx_tag(ctx_tag),
    .ray_pre(ray_pre),
    .ray_pre_ctx(ray_pre_ctx),
    .ray_data(ray_data),
    .job_accepted(job_accepted),
    .error_swept(error_swept),
    .error_wrap(error_wrap)
  );

  rsu_top_dispatch u_dispatch (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cg_enable(cg_enable),
    .load(dispatch_load),
    .load_ctx(dispatch_ctx),
    .load_first(dispatch_first),
    .load_count(dispatch_count),
    .load_swept(dispatch_swept),
    .free(dispatch_free),
    .rec_credit(rec_credit),
    .rec_pre(rec_pre),
    .rec_data(rec_data),
    .credits_home(credits_home),
    .empty(dispatch_empty)
  );

  rsu_top_tokens u_tokens (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cg_enable(cg_enable),
    .tok_pre(tok_pre),
    .tok_data(tok_data),
    .tok_credit(tok_credit),
    .miss_valid(miss_valid),
    .miss_ctx(miss_ctx),
    .hit_a_valid(hit_a_valid),
    .hit_a_ctx(hit_a_ctx),
    .hit_a_key(hit_a_key),
    .hit_b_valid(hit_b_valid),
    .hit_b_ctx(hit_b_ctx),
    .hit_b_key(hit_b_key),
    .hit_a_select(hit_a_select),
    .hit_b_select(hit_b_select),
    .insert_a_valid(insert_a_valid),
    .insert_a_slice(insert_a_slice),
    .insert_b_valid(insert_b_valid),
    .insert_b_slice(insert_b_slice),
    .empty(tokens_empty)
  );

  rsu_top_list u_list (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cg_enable(cg_enable),
    .hit_a_valid(hit_a_valid),
    .hit_a_ctx(hit_a_ctx),
    .hit_a_key(hit_a_key),
    .hit_b_valid(hit_b_valid),
    .hit_b_ctx(hit_b_ctx),
    .hit_b_key(hit_b_key),
    .hit_a_select(hit_a_select),
    .hit_b_select(hit_b_select),
    .clear_list(clear_list),
    .insert_a_valid(insert_a_valid),
    .insert_a_ctx(insert_a_ctx),
    .insert_a_slice(insert_a_slice),
    .insert_b_valid(insert_b_valid),
    .insert_b_ctx(insert_b_ctx),
    .insert_b_slice(insert_b_slice),
    .list_key(list_key),
    .list_valid(list_valid),
    .list_overflow(list_overflow)
  );

  rsu_top_retire u_retire (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .add_valid(add_valid),
    .add_ctx(add_ctx),
    .add_tests(add_tests),
    .miss_valid(miss_valid),
    .miss_ctx(miss_ctx),
    .insert_a_valid(insert_a_valid),
    .insert_a_ctx(insert_a_ctx),
    .insert_b_valid(insert_b_valid),
    .insert_b_ctx(insert_b_ctx),
    .ctx_closing(ctx_closing),
    .output_busy(output_busy),
    .move_valid(move_valid),
    .move_ctx(move_ctx),
    .tests_retired(tests_retired),
    .hits_inserted(hits_inserted)
  );

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_clear
    assign clear_list[c] = move_valid && move_ctx == 2'(c);
  end

  rsu_top_output u_output (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cg_enable(cg_enable),
    .move_valid(move_valid),
    .move_ctx(move_ctx),
    .list_key(list_key),
    .list_valid(list_valid),
    .list_overflow(list_overflow),
    .ctx_tag(ctx_tag),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .busy(output_busy),
    .tag(output_tag),
    .list_sent(list_sent)
  );

  rsu_top_fill u_fill (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cg_enable(cg_enable),
    .fill_enable(fill_enable),
    .core_up(core_up),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .slice_fill_pre(slice_fill_pre),
    .slice_fill_row(slice_fill_row),
    .slice_fill_data(slice_fill_data)
  );

  // Slices
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    rsu_slice u_slice (
      .clk_core(clk_core),
      .rst_n(slice_rst_n[k]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[k]),
      .scan_out(),
      .cg_enable(cg_enable),
      .ray_pre(ray_pre),
      .ray_pre_ctx(ray_pre_ctx),
      .ray_data(ray_data),
      .rec_pre(rec_pre[k]),
      .rec_data(rec_data[k]),
      .rec_credit(rec_credit[k]),
      .fill_pre(slice_fill_pre[k]),
      .fill_row(slice_fill_row),
      .fill_data(slice_fill_data),
      .tok_pre(tok_pre[k]),
      .tok_data(tok_data[k]),
      .tok_credit(tok_credit[k])
    );
  end

endmodule
