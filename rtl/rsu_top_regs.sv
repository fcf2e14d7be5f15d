// Register port on clk_cfg

module rsu_top_regs
  import rsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [2:0] control,

  input  logic core_in_reset,
  input  logic acknowledge,
  input  logic [31:0] hold,
  output logic request,
  output logic [2:0] request_select,
  output logic [1:0] request_clear
);

  localparam logic [31:0] ID_VALUE = 32'h5253_5501;
  localparam logic [31:0] CONFIG_VALUE = {16'b0, 4'(LIST_DEPTH), 4'(CONTEXTS), 4'(SLICES), 4'(MULS)};
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0020;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CONFIG = 6'd1;
  localparam logic [5:0] WORD_CONTROL = 6'd2;
  localparam logic [5:0] WORD_STATUS = 6'd3;
  localparam logic [5:0] WORD_ERROR = 6'd4;
  localparam logic [5:0] WORD_LISTS = 6'd8;

  logic ack;
  logic core_reset_seen;
  logic acknowledge_sync;

  logic [5:0] word;
  logic aligned;
  logic crossing;
  logic status_read;
  logic [31:0] local_value;

  logic idle;
  logic start;
  logic local_done;
  logic reset_done;
  logic core_start;
  logic core_done;
  logic finish;
  logic [31:0] read_value;
  logic rdata_gclk;
  logic select_gclk;

  // Synchronize the core's reset flag and acknowledge
  rsu_sync #(.W(1)) u_sync_reset (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  rsu_sync #(.W(1)) u_sync_acknowledge (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Decode the address
  // STATUS, ERROR and the counters live in clk_core. A write to one of them
  // other than ERROR is ignored here.
  assign word = cfg_addr[7:2];
  assign aligned = cfg_addr[1:0] == 2'b00;
  assign crossing = aligned && (cfg_write ? word == WORD_ERROR
                                          : word >= WORD_STATUS && word <= WORD_LISTS);
  assign status_read = !cfg_write && word == WORD_STATUS;

  always_comb begin
    local_value = '0;
    if (aligned) begin
      case (word)
        WORD_ID: local_value = ID_VALUE;
        WORD_CONFIG: local_value = CONFIG_VALUE;
        WORD_CONTROL: local_value = {29'b0, control};
        default: local_value = '0;
      endcase
    end
  end

  // Sequence one access at a time
  // A crossing access starts only after the previous acknowledge has dropped.
  // It ends when the acknowledge arrives, or at once while the core is in reset.
  assign idle = !ack && !request;
  assign start = cfg_req && idle;
  assign local_done = start && !crossing;
  assign reset_done = (start && crossing && core_reset_seen)
                   || (request && !acknowledge_sync && core_reset_seen);
  assign core_start = start && crossing && !core_reset_seen && !acknowledge_sync;
  assign core_done = request && acknowledge_sync;
  assign finish = local_done || reset_done || core_done;

  always_comb begin
    if (cfg_write) begin
      read_value = '0;
    end else if (local_done) begin
      read_value = local_value;
    end else if (core_done) begin
      read_value = hold;
    end else begin
      read_value = status_read ? STATUS_IN_RESET : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      request <= 1'b0;
      control <= 3'b111;
    end else begin
      if (finish) begin
        ack <= 1'b1;
      end else if (!cfg_req) begin
        ack <= 1'b0;
      end
      if (core_start) begin
        request <= 1'b1;
      end else if (core_done || reset_done) begin
        request <= 1'b0;
      end
      if (local_done && cfg_write && aligned && word == WORD_CONTROL) begin
        control <= cfg_wdata[2:0];
      end
    end
  end

  assign cfg_ack = ack && rst_n;

  // Hold the read data while cfg_ack is high
  rsu_icg u_icg_rdata (
    .clk(clk),
    .en(finish || !rst_n || !control[2]),
    .test_mode(test_mode),
    .gclk(rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (finish) begin
      cfg_rdata <= read_value;
    end
  end

  // Hold the selection and clear mask for clk_core
  // Like the core's holding register these have no reset: they change only when
  // a crossing access starts and stay stable until it ends.
  rsu_icg u_icg_select (
    .clk(clk),
    .en(core_start || !rst_n || !control[2]),
    .test_mode(test_mode),
    .gclk(select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    if (core_start) begin
      request_select <= 3'(word - WORD_STATUS);
      request_clear <= cfg_write ? cfg_wdata[1:0] : 2'b00;
    end
  end

endmodule
