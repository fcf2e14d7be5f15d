// Counters, ERROR and register crossing on clk_core

module rsu_top_status
  import rsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [2:0] control,
  output logic job_enable,
  output logic fill_enable,
  output logic cg_enable,

  input  logic request,
  input  logic [2:0] request_select,
  input  logic [1:0] request_clear,
  output logic acknowledge,
  output logic [31:0] hold,

  input  logic job_accepted,
  input  logic [3:0] tests_retired,
  input  logic [1:0] hits_inserted,
  input  logic list_sent,
  input  logic error_swept,
  input  logic error_wrap,

  input  logic [CONTEXTS-1:0] ctx_open,
  input  logic output_busy,
  input  logic core_up,
  input  logic idle
);

  logic [2:0] control_sync;
  logic request_sync;
  logic armed;
  logic capture;
  logic hold_gclk;

  logic [31:0] jobs;
  logic [31:0] tests;
  logic [31:0] hits;
  logic [31:0] lists;
  logic [1:0] error;
  logic [31:0] status;
  logic idle_seen;
  logic [31:0] selected;

  // Bring CONTROL into clk_core
  rsu_sync #(.W(3)) u_sync_control (
    .clk(clk),
    .rst_n(rst_n),
    .d(control),
    .q(control_sync)
  );

  assign job_enable = control_sync[0];
  assign fill_enable = control_sync[1];
  assign cg_enable = control_sync[2];

  // Answer register requests from clk_cfg
  // A request still high when a core reset ends is left alone until it has
  // dropped once, so an ERROR clear from before the reset is never applied.
  rsu_sync #(.W(1)) u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  assign capture = request_sync && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed || !request_sync;
      acknowledge <= request_sync && (acknowledge || capture);
    end
  end

  // Count events
  rsu_top_counter #(.STEP_W(1)) u_jobs (
    .clk(clk),
    .rst_n(rst_n),
    .step(job_accepted),
    .value(jobs)
  );

  rsu_top_counter #(.STEP_W(4)) u_tests (
    .clk(clk),
    .rst_n(rst_n),
    .step(tests_retired),
    .value(tests)
  );

  rsu_top_counter #(.STEP_W(2)) u_hits (
    .clk(clk),
    .rst_n(rst_n),
    .step(hits_inserted),
    .value(hits)
  );

  rsu_top_counter #(.STEP_W(1)) u_lists (
    .clk(clk),
    .rst_n(rst_n),
    .step(list_sent),
    .value(lists)
  );

  // Keep ERROR bits until a write clears them
  // A new error in the cycle of a clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~(capture ? request_clear : 2'b00)) | {error_wrap, error_swept};
    end
  end

  // Assemble STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= idle;
    end
  end

  always_comb begin
    status = '0;
    status[CONTEXTS-1:0] = ctx_open;
    status[4] = output_busy;
    status[5] = !core_up;
    status[6] = idle_seen;
  end

  always_comb begin
    case (request_select)
      3'd0: selected = status;
      3'd1: selected = {30'b0, error};
      3'd2: selected = jobs;
      3'd3: selected = tests;
      3'd4: selected = hits;
      3'd5: selected = lists;
      default: selected = '0;
    endcase
  end

  // Capture the value for clk_cfg
  // The holding register has no reset and changes only on a new request, so it
  // is stable whenever clk_cfg samples it after the acknowledge.
  rsu_icg u_icg_hold (
    .clk(clk),
    .en(capture || !rst_n || !cg_enable),
    .test_mode(test_mode),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (capture) begin
      hold <= selected;
    end
  end

endmodule
