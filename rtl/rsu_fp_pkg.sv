// Lane arithmetic parameters

package rsu_fp_pkg;

  // pipelined units
  localparam int FP_ADD_LAT = 3;
  localparam int FP_MUL_LAT = 3;

  // rolled units: 12 / interval iteration stages of interval cycles, plus setup and rounding
  function automatic int sqrt_latency(int interval);
    return (12 / interval) * interval + 2;
  endfunction

  function automatic int div_latency(int interval);
    return (12 / interval) * interval + 2;
  endfunction

endpackage
