// Arbutus-RSU port rules

`timescale 1ns/1ps

module arbutus_rsu_port_rules (
  input logic clk_core,
  input logic clk_cfg,
  input logic rst_core_n,
  input logic rst_cfg_n,
  input logic job_valid,
  input logic [255:0] job_data,
  input logic job_ready,
  input logic res_valid,
  input logic [63:0] res_data,
  input logic res_ready,
  input logic fill_valid,
  input logic [10:0] fill_addr,
  input logic [255:0] fill_data,
  input logic fill_ready,
  input logic cfg_req,
  input logic cfg_write,
  input logic [7:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic cfg_ack,
  input logic [31:0] cfg_rdata,
  input logic [8:0] scan_out
);

  // limits of the bench's own behaviour
  localparam int RESULT_STALL_LIMIT = 1000;
  localparam int ACK_RISE_LIMIT = 300;
  localparam int ACK_FALL_LIMIT = 64;

  logic core_reset_seen = 1'b0;
  logic cfg_reset_seen = 1'b0;
  logic res_waiting = 1'b0;
  logic [63:0] res_held = '0;
  logic job_waiting = 1'b0;
  logic [255:0] job_held = '0;
  logic fill_waiting = 1'b0;
  logic [266:0] fill_held = '0;
  int result_stall = 0;
  logic req_before = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  logic write_before = 1'b0;
  int ack_rise_wait = 0;
  int ack_fall_wait = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL port rule at %0t ps: %s", $time, text);
    $finish;
  endtask

  // outputs fall as the reset asserts
  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    #0.005;
    if (!rst_core_n && job_ready)
      fail("job_ready did not fall as rst_core_n fell");
    if (!rst_core_n && fill_ready)
      fail("fill_ready did not fall as rst_core_n fell");
    if (!rst_core_n && res_valid)
      fail("res_valid did not fall as rst_core_n fell");
  end

  always @(negedge rst_cfg_n) begin
    cfg_reset_seen = 1'b1;
    #0.005;
    if (!rst_cfg_n && cfg_ack)
      fail("cfg_ack did not fall as rst_cfg_n fell");
  end

  // core links at every clk_core edge
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (job_ready)
        fail("job_ready is 1 during the core reset");
      if (fill_ready)
        fail("fill_ready is 1 during the core reset");
      if (res_valid)
        fail("res_valid is 1 during the core reset");
    end

    // an offered beat stays until it transfers
    if (res_waiting && rst_core_n && !core_reset_seen) begin
      if (!res_valid)
        fail($sformatf("res_valid fell before the beat %h transferred", res_held));
      else if (res_data !== res_held)
        fail($sformatf("res_data changed from %h to %h while waiting for res_ready", res_held, res_data));
    end
    if (job_waiting && rst_core_n && !core_reset_seen) begin
      if (!job_valid || job_data !== job_held)
        fail("the bench changed an offered job before it transferred");
    end
    if (fill_waiting && rst_core_n && !core_reset_seen) begin
      if (!fill_valid || {fill_addr, fill_data} !== fill_held)
        fail("the bench changed an offered fill beat before it transferred");
    end
    res_waiting = res_valid && !res_ready && rst_core_n;
    res_held = res_data;
    job_waiting = job_valid && !job_ready && rst_core_n;
    job_held = job_data;
    fill_waiting = fill_valid && !fill_ready && rst_core_n;
    fill_held = {fill_addr, fill_data};

    // the traversal unit takes results without waiting for the job link
    if (res_valid && !res_ready && rst_core_n)
      result_stall = result_stall + 1;
    else
      result_stall = 0;
    if (result_stall > RESULT_STALL_LIMIT)
      fail("the bench held res_ready low for too long while a result waited");

    if (rst_core_n && ((job_ready !== 1'b0 && job_ready !== 1'b1) || (fill_ready !== 1'b0 && fill_ready !== 1'b1)
                       || (res_valid !== 1'b0 && res_valid !== 1'b1)))
      fail("a core link control output is unknown");
    core_reset_seen = 1'b0;
  end

  // four-phase register port at every clk_cfg edge
  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      if (cfg_ack)
        fail("cfg_ack is 1 during the register-port reset");
    end else if (!cfg_reset_seen) begin
      if (cfg_ack && !ack_before && !cfg_req)
        fail("cfg_ack rose without cfg_req");
      if (!cfg_ack && ack_before && cfg_req)
        fail("cfg_ack fell while cfg_req was still 1");
      if (cfg_ack && ack_before && !write_before && cfg_rdata !== rdata_before)
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was 1", rdata_before, cfg_rdata));
      if (cfg_req && !cfg_ack)
        ack_rise_wait = ack_rise_wait + 1;
      else
        ack_rise_wait = 0;
      if (!cfg_req && cfg_ack)
        ack_fall_wait = ack_fall_wait + 1;
      else
        ack_fall_wait = 0;
      if (ack_rise_wait > ACK_RISE_LIMIT)
        fail("cfg_ack did not rise for a request");
      if (ack_fall_wait > ACK_FALL_LIMIT)
        fail("cfg_ack did not fall after cfg_req fell");
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail("cfg_ack is unknown");
    end
    req_before = cfg_req && rst_cfg_n;
    ack_before = cfg_ack && rst_cfg_n;
    rdata_before = cfg_rdata;
    write_before = cfg_write;
    cfg_reset_seen = 1'b0;
  end

endmodule
