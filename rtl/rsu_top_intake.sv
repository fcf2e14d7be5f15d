// Job intake, context table and ray broadcast

module rsu_top_intake
  import rsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cg_enable,
  input  logic job_enable,
  input  logic core_up,

  input  logic job_valid,
  input  logic [JOB_W-1:0] job_data,
  output logic job_ready,

  input  logic dispatch_free,
  output logic dispatch_load,
  output logic [1:0] dispatch_ctx,
  output logic [PRIM_W-1:0] dispatch_first,
  output logic [3:0] dispatch_count,
  output logic dispatch_swept,

  output logic add_valid,
  output logic [1:0] add_ctx,
  output logic [4:0] add_tests,

  input  logic free_valid,
  input  logic [1:0] free_ctx,
  input  logic output_busy,
  input  logic [TAG_W-1:0] output_tag,

  output logic [CONTEXTS-1:0] ctx_open,
  output logic [CONTEXTS-1:0] ctx_closing,
  output logic [CONTEXTS-1:0][TAG_W-1:0] ctx_tag,

  output logic ray_pre,
  output logic [1:0] ray_pre_ctx,
  output logic [RAY_W-1:0] ray_data,

  output logic job_accepted,
  output logic error_swept,
  output logic error_wrap
);

  logic [TAG_W-1:0] tag;
  logic swept;
  logic last;
  logic [PRIM_W-1:0] first;
  logic [3:0] count;
  logic [PRIM_W-1:0] first_fixed;
  logic [3:0] count_fixed;
  logic malformed;
  logic wraps;

  logic [CONTEXTS-1:0] match_open;
  logic [CONTEXTS-1:0] match_closing;
  logic blocked;
  logic found;
  logic [1:0] found_ctx;
  logic has_free;
  logic [1:0] free_pick;
  logic takeable;

  logic ready;
  logic ready_new;
  logic [1:0] ready_ctx;
  logic accept;

  logic [RAY_W-1:0] ray;
  logic job_gclk;
  logic table_gclk;

  // Split the offered job word
  // The sender holds an offered job until it transfers, so the decision is
  // taken on the job at the port and job_ready rises in the next cycle.
  assign tag = job_data[JOB_TAG_LSB +: TAG_W];
  assign swept = job_data[JOB_SWEPT];
  assign last = job_data[JOB_LAST];
  assign first = job_data[JOB_FIRST_LSB +: PRIM_W];
  assign count = job_data[JOB_COUNT_LSB +: 4];

  // Correct a malformed swept leaf and detect index wrap
  assign malformed = swept && (first[0] || !count[0]);
  assign first_fixed = swept ? {first[PRIM_W-1:1], 1'b0} : first;
  assign count_fixed = swept ? {count[3:1], 1'b1} : count;
  assign wraps = ({1'b0, first_fixed} + {{PRIM_W-3{1'b0}}, count_fixed}) > {1'b0, {PRIM_W{1'b1}}};

  // Match the tag against the context table and the list being sent
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_match
    assign match_open[c] = ctx_open[c] && !ctx_closing[c] && ctx_tag[c] == tag;
    assign match_closing[c] = ctx_open[c] && ctx_closing[c] && ctx_tag[c] == tag;
  end

  assign blocked = (|match_closing) || (output_busy && output_tag == tag);

  always_comb begin
    found = 1'b0;
    found_ctx = '0;
    has_free = 1'b0;
    free_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (match_open[c]) begin
        found = 1'b1;
        found_ctx = 2'(c);
      end
      if (!ctx_open[c]) begin
        has_free = 1'b1;
        free_pick = 2'(c);
      end
    end
  end

  assign takeable = found || (!blocked && has_free);

  // Raise job_ready for an offered job that can be taken
  // Nothing but an accepted job opens or closes a context, and a context that
  // frees in between only helps, so the decision holds at the transfer. The
  // cycle of a transfer always ends with job_ready low, which also keeps the
  // ray in the intake register through the cycle after ray_pre.
  assign accept = job_valid && job_ready;
  assign job_ready = ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_new <= 1'b0;
      ready_ctx <= '0;
    end else begin
      ready <= job_enable && core_up && job_valid && !accept && takeable && dispatch_free;
      ready_new <= !found;
      ready_ctx <= found ? found_ctx : free_pick;
    end
  end

  // Keep the ray of the accepted job for the broadcast
  rsu_icg u_icg_job (
    .clk(clk),
    .en(accept || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(job_gclk)
  );

  always_ff @(posedge job_gclk) begin
    if (!rst_n) begin
      ray <= '0;
    end else if (accept) begin
      ray <= job_data[RAY_W-1:0];
    end
  end

  assign ray_data = ray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_pre <= 1'b0;
      ray_pre_ctx <= '0;
    end else begin
      ray_pre <= accept && ready_new;
      ray_pre_ctx <= ready_ctx;
    end
  end

  // Hand the records to the dispatcher
  assign dispatch_load = accept;
  assign dispatch_ctx = ready_ctx;
  assign dispatch_first = first_fixed;
  assign dispatch_count = count_fixed;
  assign dispatch_swept = swept;

  // Open, close and free contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_open <= '0;
      ctx_closing <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (accept && ready_ctx == 2'(c)) begin
          ctx_open[c] <= 1'b1;
          ctx_closing[c] <= ctx_closing[c] || last;
        end else if (free_valid && free_ctx == 2'(c)) begin
          ctx_open[c] <= 1'b0;
          ctx_closing[c] <= 1'b0;
        end
      end
    end
  end

  rsu_icg u_icg_table (
    .clk(clk),
    .en((accept && ready_new) || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    if (!rst_n) begin
      ctx_tag <= '0;
    end else if (accept && ready_new) begin
      ctx_tag[ready_ctx] <= tag;
    end
  end

  // Count the tests that the job adds to its ray
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_ctx <= '0;
      add_tests <= '0;
    end else begin
      add_valid <= accept;
      add_ctx <= ready_ctx;
      add_tests <= swept ? {2'b0, count_fixed[3:1]} + 5'd1 : {1'b0, count_fixed} + 5'd1;
    end
  end

  // Report events to the counters and ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_accepted <= 1'b0;
      error_swept <= 1'b0;
      error_wrap <= 1'b0;
    end else begin
      job_accepted <= accept;
      error_swept <= accept && malformed;
      error_wrap <= accept && wraps;
    end
  end

endmodule
