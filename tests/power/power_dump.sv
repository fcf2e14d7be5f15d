// Activity dump of the bench's unit

`timescale 1ns/1ps

module power_dump;

  real from_ns = 0.0;
  real to_ns = -1.0;
  string file = "";
  logic watch = 1'b0;
  logic watching = 1'b0;
  logic [689:0] ports_before;
  int moves = 0;
  int cycles = 0;

  // Every port of the unit but the clocks
  wire [689:0] ports = {
    arbutus_rsu_tb.rst_core_n, arbutus_rsu_tb.rst_cfg_n,
    arbutus_rsu_tb.job_valid, arbutus_rsu_tb.job_data, arbutus_rsu_tb.job_ready,
    arbutus_rsu_tb.res_valid, arbutus_rsu_tb.res_data, arbutus_rsu_tb.res_ready,
    arbutus_rsu_tb.fill_valid, arbutus_rsu_tb.fill_addr, arbutus_rsu_tb.fill_data,
    arbutus_rsu_tb.fill_ready,
    arbutus_rsu_tb.cfg_req, arbutus_rsu_tb.cfg_write, arbutus_rsu_tb.cfg_addr,
    arbutus_rsu_tb.cfg_wdata, arbutus_rsu_tb.cfg_ack, arbutus_rsu_tb.cfg_rdata,
    arbutus_rsu_tb.test_mode, arbutus_rsu_tb.scan_en, arbutus_rsu_tb.scan_in,
    arbutus_rsu_tb.scan_out
  };

  // Dump one window. Verilator ignores $dumpoff, so a run that must end at
  // the window's end is stopped there.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      void'($value$plusargs("power_to_ns=%f", to_ns));
      watch = $test$plusargs("power_watch");
      #(from_ns);
      $display("power_dump: dump of arbutus_rsu_tb.dut from %0.1f ns into %s", $realtime, file);
      $dumpfile(file);
      $dumpvars(0, arbutus_rsu_tb.dut);
      ports_before = ports;
      watching = watch;
      if (to_ns > from_ns) begin
        #(to_ns - from_ns);
        watching = 1'b0;
        if (!watch) begin
          $display("power_dump: dump ends at %0.1f ns", $realtime);
          $finish;
        end
      end
    end
  end

  // Count the port moves through a watched window
  always @(posedge arbutus_rsu_tb.clk_core) begin
    if (watching) begin
      cycles = cycles + 1;
      if (ports !== ports_before) begin
        moves = moves + 1;
        ports_before = ports;
      end
    end
  end

  // The bench may finish in the window's last time step
  final begin
    if (watch)
      $display("power_dump: watched to %0.1f ns, %0d clk_core cycles, %0d port moves", to_ns, cycles, moves);
  end

  // Hold every clock gate open through a watched window; the generated
  // clock-gate models read this flag
  logic gates_open = 1'b0;

  initial begin
    if ($test$plusargs("power_open_gates") && $test$plusargs("power_watch")
        && $value$plusargs("power_from_ns=%f", from_ns)) begin
      #(from_ns);
      gates_open = 1'b1;
      $display("power_dump: every clock gate held open");
    end
  end

endmodule
