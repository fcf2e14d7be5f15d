// Arithmetic unit testbench

module rsu_fp_tb #(
  parameter int INTERVAL = 4
);

  import rsu_fp_pkg::*;

  localparam int SQRT_LAT = sqrt_latency(INTERVAL);
  localparam int DIV_LAT = div_latency(INTERVAL);
  localparam int UNITS = 4;

  // Unit 0 is the adder, 1 the multiplier, 2 the square root and 3 the divider. Each
  // unit reads its own vector file of lines "gap a b sub" (hex), where gap is the
  // number of idle cycles before the operation, and writes "result latency" per result.
  string unit_name [UNITS] = '{"add", "mul", "sqrt", "div"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // units under test
  logic in_valid [UNITS];
  logic [31:0] operand_a [UNITS];
  logic [31:0] operand_b [UNITS];
  logic operand_sub [UNITS];
  logic out_valid [UNITS];
  logic [31:0] result [UNITS];

  rsu_fp_add u_add (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid[0]),
    .a(operand_a[0]),
    .b(operand_b[0]),
    .sub(operand_sub[0]),
    .out_valid(out_valid[0]),
    .result(result[0])
  );

  rsu_fp_mul u_mul (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid[1]),
    .a(operand_a[1]),
    .b(operand_b[1]),
    .out_valid(out_valid[1]),
    .result(result[1])
  );

  rsu_fp_sqrt #(
    .INTERVAL(INTERVAL)
  ) u_sqrt (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid[2]),
    .a(operand_a[2]),
    .out_valid(out_valid[2]),
    .result(result[2])
  );

  rsu_fp_div #(
    .INTERVAL(INTERVAL)
  ) u_div (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid[3]),
    .a(operand_a[3]),
    .b(operand_b[3]),
    .out_valid(out_valid[3]),
    .result(result[3])
  );

  // issue bookkeeping, a ring of issue cycles per unit
  localparam int RING = 32;
  int issue_cycle [UNITS][RING];
  int issued [UNITS];
  int completed [UNITS];
  bit driver_done [UNITS];
  int output_file [UNITS];
  string directory;

  // drive one unit from its vector file on falling edges
  task automatic drive(input int unit);
    int input_file;
    int fields;
    logic [31:0] gap;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_sub;
    input_file = $fopen({directory, "/", unit_name[unit], "_in.txt"}, "r");
    if (input_file == 0) begin
      $fatal(1, "cannot open vectors for %s", unit_name[unit]);
    end
    while (!$feof(input_file)) begin
      fields = $fscanf(input_file, "%h %h %h %h\n", gap, value_a, value_b, value_sub);
      if (fields == 4) begin
        repeat (gap) begin
          @(negedge clk);
          in_valid[unit] = 1'b0;
        end
        @(negedge clk);
        in_valid[unit] = 1'b1;
        operand_a[unit] = value_a;
        operand_b[unit] = value_b;
        operand_sub[unit] = value_sub[0];
        issue_cycle[unit][issued[unit] % RING] = cycle;
        issued[unit]++;
      end
    end
    @(negedge clk);
    in_valid[unit] = 1'b0;
    $fclose(input_file);
    driver_done[unit] = 1'b1;
  endtask

  // record every result with its latency
  always @(negedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (rst_n && out_valid[unit]) begin
        if (completed[unit] >= issued[unit]) begin
          $fwrite(output_file[unit], "%08h -1\n", result[unit]);
        end else begin
          $fwrite(output_file[unit], "%08h %0d\n", result[unit], cycle - issue_cycle[unit][completed[unit] % RING]);
        end
        completed[unit]++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      in_valid[unit] = 1'b0;
      operand_a[unit] = 32'd0;
      operand_b[unit] = 32'd0;
      operand_sub[unit] = 1'b0;
      issued[unit] = 0;
      completed[unit] = 0;
      driver_done[unit] = 1'b0;
      output_file[unit] = $fopen({directory, "/", unit_name[unit], "_out.txt"}, "w");
    end
    $display("rsu_fp_tb: INTERVAL %0d, latencies add %0d mul %0d sqrt %0d div %0d", INTERVAL,
             FP_ADD_LAT, FP_MUL_LAT, SQRT_LAT, DIV_LAT);

    // hold reset for a few cycles
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    fork
      drive(0);
      drive(1);
      drive(2);
      drive(3);
    join

    // drain the pipelines
    repeat (DIV_LAT + SQRT_LAT + 8) @(negedge clk);
    for (int unit = 0; unit < UNITS; unit++) begin
      $fclose(output_file[unit]);
      $display("rsu_fp_tb: %s issued %0d completed %0d", unit_name[unit], issued[unit], completed[unit]);
    end
    $display("rsu_fp_tb: done at cycle %0d", cycle);
    $finish;
  end

endmodule
