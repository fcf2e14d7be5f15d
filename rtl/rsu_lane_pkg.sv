// Lane programs and schedule

package rsu_lane_pkg;

  import rsu_fp_pkg::*;

  // Unit kinds. U_LOW and U_HIGH are the two outputs of one select operation.
  localparam int U_ADD = 0;
  localparam int U_MUL = 1;
  localparam int U_SQRT = 2;
  localparam int U_DIV = 3;
  localparam int U_LOW = 4;
  localparam int U_HIGH = 5;
  localparam int U_DECIDE = 6;
  localparam int U_IN = 7;
  localparam int KINDS = 8;

  // programs
  localparam int P_SPHERE = 0;
  localparam int P_SWEPT = 1;

  // adder operand forms
  localparam int F_ADD = 0;
  localparam int F_SUB = 1;
  localparam int F_COPY = 2;
  localparam int F_NEG_SUB = 3;
  localparam int F_NEG_COPY = 4;
  // divider form: a quotient that is infinite or NaN is replaced by +0
  localparam int F_FINITE = 5;

  // sizes of the tables
  localparam int MAX_OPS = 96;
  localparam int MAX_INST = 16;
  localparam int MAX_REGS = 16;
  localparam int MAX_STAGES = 40;
  localparam int MAX_SOURCES = 64;
  // register stages of rsu_lane_select, and the token register after rsu_lane_decide
  localparam int SELECT_LAT = 3;
  localparam int DECIDE_LAT = 1;

  // Input fields follow the operations in the source numbering
  localparam int IN_BASE = 96;
  localparam int FIELDS = 15;
  localparam int NONE = 127;
  localparam int I_OX = IN_BASE + 0;
  localparam int I_OY = IN_BASE + 1;
  localparam int I_OZ = IN_BASE + 2;
  localparam int I_DX = IN_BASE + 3;
  localparam int I_DY = IN_BASE + 4;
  localparam int I_DZ = IN_BASE + 5;
  localparam int I_TMAX = IN_BASE + 6;
  localparam int I_C0X = IN_BASE + 7;
  localparam int I_C0Y = IN_BASE + 8;
  localparam int I_C0Z = IN_BASE + 9;
  localparam int I_R0 = IN_BASE + 10;
  localparam int I_C1X = IN_BASE + 11;
  localparam int I_C1Y = IN_BASE + 12;
  localparam int I_C1Z = IN_BASE + 13;
  localparam int I_R1 = IN_BASE + 14;

  // Fields 3 to 6 (direction and tmax) are kept per context, not per test
  localparam int CTX_FIRST = 3;
  localparam int CTX_FIELDS = 4;

  // Sphere program
  localparam int S_FX = 0;
  localparam int S_FY = 1;
  localparam int S_FZ = 2;
  localparam int S_PX = 3;
  localparam int S_PY = 4;
  localparam int S_PZ = 5;
  localparam int S_BP = 6;
  localparam int S_B = 7;
  localparam int S_EX = 8;
  localparam int S_EY = 9;
  localparam int S_EZ = 10;
  localparam int S_LX = 11;
  localparam int S_LY = 12;
  localparam int S_LZ = 13;
  localparam int S_SX = 14;
  localparam int S_SY = 15;
  localparam int S_SZ = 16;
  localparam int S_LLP = 17;
  localparam int S_LL = 18;
  localparam int S_RR = 19;
  localparam int S_DISC = 20;
  localparam int S_BB = 21;
  localparam int S_CC = 22;
  localparam int S_SQ = 23;
  localparam int S_Q = 24;
  localparam int S_T2 = 25;
  localparam int S_LO = 26;
  localparam int S_HI = 27;
  localparam int S_TOKEN = 28;
  localparam int S_OPS = 29;

  // Swept program
  localparam int W_FX = 0;
  localparam int W_FY = 1;
  localparam int W_FZ = 2;
  localparam int W_PX = 3;
  localparam int W_PY = 4;
  localparam int W_PZ = 5;
  localparam int W_BP = 6;
  localparam int W_B0 = 7;
  localparam int W_EX = 8;
  localparam int W_EY = 9;
  localparam int W_EZ = 10;
  localparam int W_L0X = 11;
  localparam int W_L0Y = 12;
  localparam int W_L0Z = 13;
  localparam int W_AX = 14;
  localparam int W_AY = 15;
  localparam int W_AZ = 16;
  localparam int W_WX = 17;
  localparam int W_WY = 18;
  localparam int W_WZ = 19;
  localparam int W_M2P = 20;
  localparam int W_M2 = 21;
  localparam int W_HX = 22;
  localparam int W_HY = 23;
  localparam int W_HZ = 24;
  localparam int W_APX = 25;
  localparam int W_APY = 26;
  localparam int W_APZ = 27;
  localparam int W_PPX = 28;
  localparam int W_PPY = 29;
  localparam int W_PPZ = 30;
  localparam int W_PPP = 31;
  localparam int W_P = 32;
  localparam int W_QQX = 33;
  localparam int W_QQY = 34;
  localparam int W_QQZ = 35;
  localparam int W_QP0 = 36;
  localparam int W_Q = 37;
  localparam int W_AL = 38;
  localparam int W_NAX = 39;
  localparam int W_NAY = 40;
  localparam int W_NAZ = 41;
  localparam int W_NX = 42;
  localparam int W_NY = 43;
  localparam int W_NZ = 44;
  localparam int W_NNX = 45;
  localparam int W_NNY = 46;
  localparam int W_NNZ = 47;
  localparam int W_HHP = 48;
  localparam int W_HH = 49;
  localparam int W_R0SQ = 50;
  localparam int W_R1SQ = 51;
  localparam int W_AQ = 52;
  localparam int W_D0H = 53;
  localparam int W_DISC0 = 54;
  localparam int W_QPS = 55;
  localparam int W_X1 = 56;
  localparam int W_Y1 = 57;
  localparam int W_LL1 = 58;
  localparam int W_DISC1 = 59;
  localparam int W_RD = 60;
  localparam int W_RDSQ = 61;
  localparam int W_R0RD = 62;
  localparam int W_K2 = 63;
  localparam int W_BB = 64;
  localparam int W_ARD = 65;
  localparam int W_RN = 66;
  localparam int W_RNSQ = 67;
  localparam int W_PRN = 68;
  localparam int W_KHH = 69;
  localparam int W_DL = 70;
  localparam int W_M2SQ = 71;
  localparam int W_D2 = 72;
  localparam int W_MB = 73;
  localparam int W_MD = 74;
  localparam int W_CB = 75;
  localparam int W_S0 = 76;
  localparam int W_S1 = 77;
  localparam int W_SDL = 78;
  localparam int W_SD2 = 79;
  localparam int W_RT = 80;
  localparam int W_QB = 81;
  localparam int W_YQ = 82;
  localparam int W_YC = 83;
  localparam int W_MYQ = 84;
  localparam int W_MYC = 85;
  localparam int W_UQ = 86;
  localparam int W_UC = 87;
  localparam int W_NEAR1 = 88;
  localparam int W_FAR1 = 89;
  localparam int W_LO = 90;
  localparam int W_HI = 91;
  localparam int W_TIN = 92;
  localparam int W_TOUT = 93;
  localparam int W_TOKEN = 94;
  localparam int W_OPS = 95;

  // Operation word: [2:0] kind, [5:3] form, [6+7j +: 7] source j
  function automatic logic [63:0] op(input int kind, input int form, input int s0, input int s1,
                                     input int s2, input int s3, input int s4, input int s5,
                                     input int s6, input int s7);
    logic [63:0] word;
    word = 64'(kind) | (64'(form) << 3);
    word = word | (64'(s0) << 6) | (64'(s1) << 13) | (64'(s2) << 20) | (64'(s3) << 27);
    word = word | (64'(s4) << 34) | (64'(s5) << 41) | (64'(s6) << 48) | (64'(s7) << 55);
    return word;
  endfunction

  function automatic logic [63:0] op2(input int kind, input int form, input int a, input int b);
    return op(kind, form, a, b, NONE, NONE, NONE, NONE, NONE, NONE);
  endfunction

  function automatic int op_kind(input logic [63:0] word);
    return int'(word[2:0]);
  endfunction

  function automatic int op_form(input logic [63:0] word);
    return int'(word[5:3]);
  endfunction

  function automatic int op_source(input logic [63:0] word, input int j);
    logic [63:0] shifted;
    shifted = word >> (6 + 7 * j);
    return int'(shifted[6:0]);
  endfunction

  // Sphere test in the order of the lane arithmetic
  function automatic logic [63:0] sphere_op(input int k);
    case (k)
      S_FX: return op2(U_ADD, F_SUB, I_C0X, I_OX);
      S_FY: return op2(U_ADD, F_SUB, I_C0Y, I_OY);
      S_FZ: return op2(U_ADD, F_SUB, I_C0Z, I_OZ);
      S_PX: return op2(U_MUL, F_ADD, S_FX, I_DX);
      S_PY: return op2(U_MUL, F_ADD, S_FY, I_DY);
      S_PZ: return op2(U_MUL, F_ADD, S_FZ, I_DZ);
      S_BP: return op2(U_ADD, F_ADD, S_PX, S_PY);
      S_B: return op2(U_ADD, F_ADD, S_BP, S_PZ);
      S_EX: return op2(U_MUL, F_ADD, S_B, I_DX);
      S_EY: return op2(U_MUL, F_ADD, S_B, I_DY);
      S_EZ: return op2(U_MUL, F_ADD, S_B, I_DZ);
      S_LX: return op2(U_ADD, F_SUB, S_FX, S_EX);
      S_LY: return op2(U_ADD, F_SUB, S_FY, S_EY);
      S_LZ: return op2(U_ADD, F_SUB, S_FZ, S_EZ);
      S_SX: return op2(U_MUL, F_ADD, S_LX, S_LX);
      S_SY: return op2(U_MUL, F_ADD, S_LY, S_LY);
      S_SZ: return op2(U_MUL, F_ADD, S_LZ, S_LZ);
      S_LLP: return op2(U_ADD, F_ADD, S_SX, S_SY);
      S_LL: return op2(U_ADD, F_ADD, S_LLP, S_SZ);
      S_RR: return op2(U_MUL, F_ADD, I_R0, I_R0);
      S_DISC: return op2(U_ADD, F_SUB, S_RR, S_LL);
      S_BB: return op2(U_MUL, F_ADD, S_B, S_B);
      S_CC: return op2(U_ADD, F_SUB, S_BB, S_DISC);
      S_SQ: return op2(U_SQRT, F_ADD, S_DISC, NONE);
      S_Q: return op2(U_ADD, F_COPY, S_B, S_SQ);
      S_T2: return op2(U_DIV, F_ADD, S_CC, S_Q);
      S_LO: return op(U_LOW, F_ADD, NONE, S_Q, S_T2, NONE, NONE, NONE, NONE, NONE);
      S_HI: return op(U_HIGH, F_ADD, NONE, S_Q, S_T2, NONE, NONE, NONE, NONE, NONE);
      S_TOKEN: return op(U_DECIDE, F_ADD, S_LO, S_HI, I_TMAX, NONE, NONE, NONE, NONE, NONE);
      default: return op2(U_IN, F_ADD, NONE, NONE);
    endcase
  endfunction

  // Swept test in the order of the lane arithmetic
  function automatic logic [63:0] swept_op(input int k);
    case (k)
      W_FX: return op2(U_ADD, F_SUB, I_C0X, I_OX);
      W_FY: return op2(U_ADD, F_SUB, I_C0Y, I_OY);
      W_FZ: return op2(U_ADD, F_SUB, I_C0Z, I_OZ);
      W_PX: return op2(U_MUL, F_ADD, W_FX, I_DX);
      W_PY: return op2(U_MUL, F_ADD, W_FY, I_DY);
      W_PZ: return op2(U_MUL, F_ADD, W_FZ, I_DZ);
      W_BP: return op2(U_ADD, F_ADD, W_PX, W_PY);
      W_B0: return op2(U_ADD, F_ADD, W_BP, W_PZ);
      W_EX: return op2(U_MUL, F_ADD, W_B0, I_DX);
      W_EY: return op2(U_MUL, F_ADD, W_B0, I_DY);
      W_EZ: return op2(U_MUL, F_ADD, W_B0, I_DZ);
      W_L0X: return op2(U_ADD, F_SUB, W_FX, W_EX);
      W_L0Y: return op2(U_ADD, F_SUB, W_FY, W_EY);
      W_L0Z: return op2(U_ADD, F_SUB, W_FZ, W_EZ);
      W_AX: return op2(U_ADD, F_SUB, I_C1X, I_C0X);
      W_AY: return op2(U_ADD, F_SUB, I_C1Y, I_C0Y);
      W_AZ: return op2(U_ADD, F_SUB, I_C1Z, I_C0Z);
      W_WX: return op2(U_MUL, F_ADD, W_AX, I_DX);
      W_WY: return op2(U_MUL, F_ADD, W_AY, I_DY);
      W_WZ: return op2(U_MUL, F_ADD, W_AZ, I_DZ);
      W_M2P: return op2(U_ADD, F_ADD, W_WX, W_WY);
      W_M2: return op2(U_ADD, F_ADD, W_M2P, W_WZ);
      W_HX: return op2(U_MUL, F_ADD, W_M2, I_DX);
      W_HY: return op2(U_MUL, F_ADD, W_M2, I_DY);
      W_HZ: return op2(U_MUL, F_ADD, W_M2, I_DZ);
      W_APX: return op2(U_ADD, F_SUB, W_AX, W_HX);
      W_APY: return op2(U_ADD, F_SUB, W_AY, W_HY);
      W_APZ: return op2(U_ADD, F_SUB, W_AZ, W_HZ);
      W_PPX: return op2(U_MUL, F_ADD, W_APX, W_APX);
      W_PPY: return op2(U_MUL, F_ADD, W_APY, W_APY);
      W_PPZ: return op2(U_MUL, F_ADD, W_APZ, W_APZ);
      W_PPP: return op2(U_ADD, F_ADD, W_PPX, W_PPY);
      W_P: return op2(U_ADD, F_ADD, W_PPP, W_PPZ);
      W_QQX: return op2(U_MUL, F_ADD, W_L0X, W_APX);
      W_QQY: return op2(U_MUL, F_ADD, W_L0Y, W_APY);
      W_QQZ: return op2(U_MUL, F_ADD, W_L0Z, W_APZ);
      W_QP0: return op2(U_ADD, F_ADD, W_QQX, W_QQY);
      W_Q: return op2(U_ADD, F_ADD, W_QP0, W_QQZ);
      W_AL: return op2(U_DIV, F_FINITE, W_Q, W_P);
      W_NAX: return op2(U_MUL, F_ADD, W_AL, W_APX);
      W_NAY: return op2(U_MUL, F_ADD, W_AL, W_APY);
      W_NAZ: return op2(U_MUL, F_ADD, W_AL, W_APZ);
      W_NX: return op2(U_ADD, F_SUB, W_L0X, W_NAX);
      W_NY: return op2(U_ADD, F_SUB, W_L0Y, W_NAY);
      W_NZ: return op2(U_ADD, F_SUB, W_L0Z, W_NAZ);
      W_NNX: return op2(U_MUL, F_ADD, W_NX, W_NX);
      W_NNY: return op2(U_MUL, F_ADD, W_NY, W_NY);
      W_NNZ: return op2(U_MUL, F_ADD, W_NZ, W_NZ);
      W_HHP: return op2(U_ADD, F_ADD, W_NNX, W_NNY);
      W_HH: return op2(U_ADD, F_ADD, W_HHP, W_NNZ);
      W_R0SQ: return op2(U_MUL, F_ADD, I_R0, I_R0);
      W_R1SQ: return op2(U_MUL, F_ADD, I_R1, I_R1);
      W_AQ: return op2(U_MUL, F_ADD, W_AL, W_Q);
      W_D0H: return op2(U_ADD, F_SUB, W_R0SQ, W_HH);
      W_DISC0: return op2(U_ADD, F_SUB, W_D0H, W_AQ);
      W_QPS: return op2(U_ADD, F_ADD, W_Q, W_P);
      W_X1: return op2(U_MUL, F_ADD, W_AL, W_QPS);
      W_Y1: return op2(U_ADD, F_ADD, W_X1, W_QPS);
      W_LL1: return op2(U_ADD, F_ADD, W_HH, W_Y1);
      W_DISC1: return op2(U_ADD, F_SUB, W_R1SQ, W_LL1);
      W_RD: return op2(U_ADD, F_SUB, I_R0, I_R1);
      W_RDSQ: return op2(U_MUL, F_ADD, W_RD, W_RD);
      W_R0RD: return op2(U_MUL, F_ADD, I_R0, W_RD);
      W_K2: return op2(U_ADD, F_SUB, W_P, W_RDSQ);
      W_BB: return op2(U_ADD, F_ADD, W_R0RD, W_Q);
      W_ARD: return op2(U_MUL, F_ADD, W_AL, W_RD);
      W_RN: return op2(U_ADD, F_ADD, I_R0, W_ARD);
      W_RNSQ: return op2(U_MUL, F_ADD, W_RN, W_RN);
      W_PRN: return op2(U_MUL, F_ADD, W_P, W_RNSQ);
      W_KHH: return op2(U_MUL, F_ADD, W_K2, W_HH);
      W_DL: return op2(U_ADD, F_SUB, W_PRN, W_KHH);
      W_M2SQ: return op2(U_MUL, F_ADD, W_M2, W_M2);
      W_D2: return op2(U_ADD, F_ADD, W_M2SQ, W_K2);
      W_MB: return op2(U_MUL, F_ADD, W_M2, W_BB);
      W_MD: return op2(U_MUL, F_ADD, W_M2SQ, W_DISC0);
      W_CB: return op2(U_ADD, F_NEG_SUB, W_DL, W_MD);
      W_S0: return op2(U_SQRT, F_ADD, W_DISC0, NONE);
      W_S1: return op2(U_SQRT, F_ADD, W_DISC1, NONE);
      W_SDL: return op2(U_SQRT, F_ADD, W_DL, NONE);
      W_SD2: return op2(U_SQRT, F_ADD, W_D2, NONE);
      W_RT: return op2(U_MUL, F_ADD, W_SDL, W_SD2);
      W_QB: return op2(U_ADD, F_NEG_COPY, W_MB, W_RT);
      W_YQ: return op2(U_DIV, F_ADD, W_QB, W_K2);
      W_YC: return op2(U_DIV, F_ADD, W_CB, W_QB);
      W_MYQ: return op2(U_MUL, F_ADD, W_M2, W_YQ);
      W_MYC: return op2(U_MUL, F_ADD, W_M2, W_YC);
      W_UQ: return op2(U_ADD, F_SUB, W_BB, W_MYQ);
      W_UC: return op2(U_ADD, F_SUB, W_BB, W_MYC);
      W_NEAR1: return op2(U_ADD, F_SUB, W_M2, W_S1);
      W_FAR1: return op2(U_ADD, F_ADD, W_M2, W_S1);
      W_LO: return op(U_LOW, F_ADD, W_S0, W_NEAR1, W_FAR1, W_YQ, W_YC, W_UQ, W_UC, W_D2);
      W_HI: return op(U_HIGH, F_ADD, W_S0, W_NEAR1, W_FAR1, W_YQ, W_YC, W_UQ, W_UC, W_D2);
      W_TIN: return op2(U_ADD, F_ADD, W_B0, W_LO);
      W_TOUT: return op2(U_ADD, F_ADD, W_B0, W_HI);
      W_TOKEN: return op(U_DECIDE, F_ADD, W_TIN, W_TOUT, I_TMAX, NONE, NONE, NONE, NONE, NONE);
      default: return op2(U_IN, F_ADD, NONE, NONE);
    endcase
  endfunction

  function automatic logic [63:0] program_op(input int prog, input int k);
    if (prog == P_SPHERE) begin
      return sphere_op(k);
    end
    return swept_op(k);
  endfunction

  function automatic int op_count(input int prog);
    return (prog == P_SPHERE) ? S_OPS : W_OPS;
  endfunction

  function automatic int token_op(input int prog);
    return (prog == P_SPHERE) ? S_TOKEN : W_TOKEN;
  endfunction

  // Rates and unit counts

  function automatic int interval(input int muls);
    return 12 / muls;
  endfunction

  function automatic int kind_ops(input int prog, input int kind);
    int count;
    count = 0;
    for (int k = 0; k < op_count(prog); k++) begin
      if (op_kind(program_op(prog, k)) == kind) begin
        count++;
      end
    end
    return count;
  endfunction

  // Operation counts, evaluated once
  localparam int SWEPT_MULTIPLIES = kind_ops(P_SWEPT, U_MUL);
  localparam int SWEPT_DIVIDES = kind_ops(P_SWEPT, U_DIV);
  localparam int SWEPT_ROOTS = kind_ops(P_SWEPT, U_SQRT);
  localparam int SWEPT_ROLLED = (SWEPT_DIVIDES > SWEPT_ROOTS) ? SWEPT_DIVIDES : SWEPT_ROOTS;
  localparam int SWEPT_ADDS = kind_ops(P_SWEPT, U_ADD);
  localparam int SPHERE_ADDS = kind_ops(P_SPHERE, U_ADD);

  // A swept test takes as many cycles as its multiplies need on MULS multipliers, and at
  // least one interval for each operation of the square root and the divider, rounded up
  // to whole intervals, so that the issues of each rolled unit stay whole intervals apart.
  function automatic int period(input int prog, input int muls);
    int multiply;
    int rolled;
    int cycles;
    if (prog == P_SPHERE) begin
      return 12 / muls;
    end
    multiply = (SWEPT_MULTIPLIES + muls - 1) / muls;
    rolled = SWEPT_ROLLED * interval(muls);
    cycles = (multiply > rolled) ? multiply : rolled;
    return (cycles + interval(muls) - 1) / interval(muls) * interval(muls);
  endfunction

  // Adders: enough slots for the busier program
  function automatic int adders(input int muls);
    int sphere;
    int swept;
    sphere = (SPHERE_ADDS + period(P_SPHERE, muls) - 1) / period(P_SPHERE, muls);
    swept = (SWEPT_ADDS + period(P_SWEPT, muls) - 1) / period(P_SWEPT, muls);
    return (sphere > swept) ? sphere : swept;
  endfunction

  function automatic int units(input int kind, input int muls);
    case (kind)
      U_ADD: return adders(muls);
      U_MUL: return muls;
      U_IN: return FIELDS;
      default: return 1;
    endcase
  endfunction

  function automatic int latency(input int kind, input int muls);
    case (kind)
      U_ADD: return FP_ADD_LAT;
      U_MUL: return FP_MUL_LAT;
      U_SQRT: return sqrt_latency(interval(muls));
      U_DIV: return div_latency(interval(muls));
      U_LOW: return SELECT_LAT;
      U_HIGH: return SELECT_LAT;
      U_DECIDE: return DECIDE_LAT;
      default: return 0;
    endcase
  endfunction

  // Schedule word per operation: [16k +: 8] issue cycle, [16k+8 +: 4] unit instance
  localparam int SCHED_W = MAX_OPS * 16;

  function automatic int at_time(input logic [SCHED_W-1:0] sched, input int k);
    return int'(sched[16*k +: 8]);
  endfunction

  function automatic int at_unit(input logic [SCHED_W-1:0] sched, input int k);
    return int'(sched[16*k+8 +: 4]);
  endfunction

  // Modulo list schedule. Operations are placed in order of their latest start on the
  // critical path, each at the first cycle after its operands in which a unit of its kind
  // is free modulo the period. Square root and divide issues keep a fixed spacing of one
  // interval so that the rolled units never see two operations closer than that.
  function automatic logic [SCHED_W-1:0] schedule(input int prog, input int muls);
    int n;
    int ii;
    int spacing;
    int kinds [MAX_OPS];
    int lat [MAX_OPS];
    int sources [MAX_OPS*8];
    int height [MAX_OPS];
    int earliest [MAX_OPS];
    int placed_at [MAX_OPS];
    logic [MAX_OPS-1:0] placed;
    logic [KINDS*MAX_INST*64-1:0] busy;
    logic [SCHED_W-1:0] sched;
    logic [63:0] word;
    int crit;
    int best;
    int k;
    int s;
    int t;
    int found;
    int base;
    int kind;
    int ready;

    n = op_count(prog);
    ii = period(prog, muls);
    spacing = interval(muls);
    sched = '0;
    busy = '0;
    placed = '0;

    // decode the program
    for (int i = 0; i < n; i++) begin
      word = program_op(prog, i);
      kinds[i] = op_kind(word);
      lat[i] = latency(kinds[i], muls);
      for (int j = 0; j < 8; j++) begin
        sources[8*i+j] = op_source(word, j);
      end
    end

    // measure heights to the end of the test
    for (int i = 0; i < n; i++) begin
      height[i] = lat[i] + 1;
    end
    for (int i = n - 1; i >= 0; i--) begin
      for (int j = 0; j < 8; j++) begin
        s = sources[8*i+j];
        if (s < IN_BASE) begin
          if (lat[s] + 1 + height[i] > height[s]) begin
            height[s] = lat[s] + 1 + height[i];
          end
        end
      end
    end

    // as soon as possible
    for (int i = 0; i < n; i++) begin
      earliest[i] = 1;
      for (int j = 0; j < 8; j++) begin
        s = sources[8*i+j];
        if (s < IN_BASE) begin
          if (earliest[s] + lat[s] + 1 > earliest[i]) begin
            earliest[i] = earliest[s] + lat[s] + 1;
          end
        end
      end
    end
    crit = 0;
    for (int i = 0; i < n; i++) begin
      if (height[i] > crit) begin
        crit = height[i];
      end
    end

    // place one operation per round
    for (int round = 0; round < n; round++) begin
      k = -1;
      best = 0;
      for (int i = 0; i < n; i++) begin
        if (!placed[i]) begin
          if (k < 0 || (crit - height[i]) * 256 + earliest[i] < best) begin
            k = i;
            best = (crit - height[i]) * 256 + earliest[i];
          end
        end
      end
      kind = kinds[k];
      ready = 1;
      for (int j = 0; j < 8; j++) begin
        s = sources[8*k+j];
        if (s < IN_BASE) begin
          if (placed_at[s] + lat[s] + 1 > ready) begin
            ready = placed_at[s] + lat[s] + 1;
          end
        end
      end
      found = -1;
      t = ready;
      while (found < 0 && t < ready + 4 * ii) begin
        for (int u = 0; u < units(kind, muls); u++) begin
          base = (kind * MAX_INST + u) * 64;
          if (found < 0 && !busy[base + (t % ii)]) begin
            found = u;
            if (kind == U_SQRT || kind == U_DIV) begin
              for (int r = 0; r < ii; r++) begin
                if (busy[base + r] && ((r - (t % ii) + ii) % spacing) != 0) begin
                  found = -1;
                end
              end
            end
          end
        end
        if (found < 0) begin
          t++;
        end
      end
      busy[(kind * MAX_INST + found) * 64 + (t % ii)] = 1'b1;
      placed[k] = 1'b1;
      placed_at[k] = t;
      sched = sched | (SCHED_W'(t) << (16 * k)) | (SCHED_W'(found) << (16 * k + 8));
    end
    return sched;
  endfunction

  // Check a schedule: valid units, operands born before use, no two operations on one
  // unit in one phase, rolled units spaced by whole intervals
  function automatic bit schedule_ok(input int prog, input int muls, input logic [SCHED_W-1:0] sched);
    logic [63:0] word;
    logic [63:0] other;
    int s;
    int ii;
    bit ok;
    ok = 1'b1;
    ii = period(prog, muls);
    for (int k = 0; k < op_count(prog); k++) begin
      word = program_op(prog, k);
      if (at_unit(sched, k) >= units(op_kind(word), muls)) begin
        ok = 1'b0;
      end
      for (int j = 0; j < 8; j++) begin
        s = op_source(word, j);
        if (s < IN_BASE) begin
          if (at_time(sched, k) < at_time(sched, s) + latency(op_kind(program_op(prog, s)), muls) + 1) begin
            ok = 1'b0;
          end
        end
      end
      for (int c = 0; c < k; c++) begin
        other = program_op(prog, c);
        if (op_kind(other) == op_kind(word) && at_unit(sched, c) == at_unit(sched, k) && op_kind(word) != U_HIGH) begin
          if (at_time(sched, c) % ii == at_time(sched, k) % ii) begin
            ok = 1'b0;
          end
          if ((op_kind(word) == U_SQRT || op_kind(word) == U_DIV) &&
              (at_time(sched, c) - at_time(sched, k)) % interval(muls) != 0) begin
            ok = 1'b0;
          end
        end
      end
    end
    return ok;
  endfunction

  // Values are the operations of a program followed by the input fields
  localparam int VALUES = IN_BASE + FIELDS;
  localparam int ALLOC_W = VALUES * 16;

  function automatic bit context_field(input int f);
    return f >= CTX_FIRST && f < CTX_FIRST + CTX_FIELDS;
  endfunction

  function automatic int value_kind(input int prog, input int v);
    if (v >= IN_BASE) begin
      return U_IN;
    end
    return op_kind(program_op(prog, v));
  endfunction

  function automatic int value_unit(input logic [SCHED_W-1:0] sched, input int v);
    if (v >= IN_BASE) begin
      return v - IN_BASE;
    end
    return at_unit(sched, v);
  endfunction

  // Cycle in which a value is first seen: the unit output, or the test port for an input
  function automatic int birth(input int prog, input int muls, input logic [SCHED_W-1:0] sched, input int v);
    if (v >= IN_BASE) begin
      return 0;
    end
    return at_time(sched, v) + latency(op_kind(program_op(prog, v)), muls);
  endfunction

  // Storage of one program. Per value: [16v +: 6] register, [16v+6 +: 6] stages, [16v+12]
  // chain flag. A value read within one period after it is born shares a register of its
  // unit with other such values whose holding cycles differ modulo the period. A value read
  // later takes a chain of stages shifted once a period. Chains are pooled across units and
  // numbered deepest first, so that the two programs share them.
  function automatic logic [ALLOC_W-1:0] allocate(input int prog, input int muls, input logic [SCHED_W-1:0] sched);
    logic [ALLOC_W-1:0] alloc;
    logic [63:0] word;
    int n;
    int ii;
    int kinds [VALUES];
    int unit_of [VALUES];
    int born [VALUES];
    int last [VALUES];
    int stages [VALUES];
    int hold [VALUES];
    int candidates [VALUES];
    logic [VALUES-1:0] done;
    logic [63:0] used [MAX_REGS];
    logic [63:0] need;
    int count;
    int pick;
    int rank;
    int reg_index;
    int s;
    int b;

    n = op_count(prog);
    ii = period(prog, muls);
    alloc = '0;

    // births and last reads; operands are selected the cycle before issue
    for (int v = 0; v < VALUES; v++) begin
      kinds[v] = value_kind(prog, v);
      unit_of[v] = value_unit(sched, v);
      born[v] = (v < n || v >= IN_BASE) ? birth(prog, muls, sched, v) : 0;
      last[v] = -1;
    end
    for (int k = 0; k < n; k++) begin
      word = program_op(prog, k);
      for (int j = 0; j < 8; j++) begin
        s = op_source(word, j);
        if (s != NONE && at_time(sched, k) - 1 > last[s]) begin
          last[s] = at_time(sched, k) - 1;
        end
      end
    end
    for (int v = 0; v < VALUES; v++) begin
      stages[v] = 0;
      hold[v] = 0;
      if (last[v] > born[v] && !(v >= IN_BASE && context_field(v - IN_BASE))) begin
        hold[v] = last[v] - born[v];
        stages[v] = (hold[v] + ii - 1) / ii;
      end
    end

    // chains, deepest first
    done = '0;
    rank = 0;
    for (int round = 0; round < VALUES; round++) begin
      pick = -1;
      for (int v = 0; v < VALUES; v++) begin
        if (!done[v] && stages[v] > 1 && (pick < 0 || stages[v] > stages[pick])) begin
          pick = v;
        end
      end
      if (pick >= 0) begin
        done[pick] = 1'b1;
        alloc[16*pick +: 16] = 16'(rank) | 16'(stages[pick] << 6) | 16'h1000;
        rank++;
      end
    end

    // short values per unit, longest hold first, first register that is free
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int unit = 0; unit < units(kind, muls); unit++) begin
        count = 0;
        for (int v = 0; v < VALUES; v++) begin
          if (!done[v] && stages[v] == 1 && kinds[v] == kind && unit_of[v] == unit) begin
            candidates[count] = v;
            count++;
          end
        end
        for (int r = 0; r < MAX_REGS; r++) begin
          used[r] = '0;
        end
        for (int round = 0; round < count; round++) begin
          pick = -1;
          for (int c = 0; c < count; c++) begin
            if (!done[candidates[c]]) begin
              if (pick < 0 || hold[candidates[c]] > hold[pick]) begin
                pick = candidates[c];
              end
            end
          end
          done[pick] = 1'b1;
          b = born[pick];
          need = '0;
          for (int c = 1; c <= hold[pick]; c++) begin
            need[(b + c) % ii] = 1'b1;
          end
          reg_index = -1;
          for (int r = 0; r < MAX_REGS; r++) begin
            if (reg_index < 0 && (used[r] & need) == '0) begin
              reg_index = r;
            end
          end
          used[reg_index] = used[reg_index] | need;
          alloc[16*pick +: 16] = 16'(reg_index) | 16'(1 << 6);
        end
      end
    end
    return alloc;
  endfunction

  function automatic int value_reg(input logic [ALLOC_W-1:0] alloc, input int v);
    return int'(alloc[16*v +: 6]);
  endfunction

  function automatic int value_stages(input logic [ALLOC_W-1:0] alloc, input int v);
    return int'(alloc[16*v+6 +: 6]);
  endfunction

  function automatic bit value_chained(input logic [ALLOC_W-1:0] alloc, input int v);
    return alloc[16*v+12];
  endfunction

  // Registers of the busiest unit (chained = 0) or chains (chained = 1) in use
  function automatic int registers_used(input logic [ALLOC_W-1:0] alloc, input bit chained);
    int most;
    most = 0;
    for (int v = 0; v < VALUES; v++) begin
      if (value_stages(alloc, v) > 0 && value_chained(alloc, v) == chained && value_reg(alloc, v) + 1 > most) begin
        most = value_reg(alloc, v) + 1;
      end
    end
    return most;
  endfunction

  // Physical registers shared by both programs. A slot holds one register and the chain
  // behind it: short registers are numbered by storing unit, chains come after them.
  localparam int STORING_UNITS = 30;
  localparam int MAX_CHAINS = 64;
  localparam int CHAIN_BASE = STORING_UNITS * MAX_REGS;
  localparam int SLOTS = CHAIN_BASE + MAX_CHAINS;

  function automatic int unit_base(input int kind);
    case (kind)
      U_ADD: return 0;
      U_MUL: return 7;
      U_SQRT: return 11;
      U_DIV: return 12;
      U_LOW: return 13;
      U_HIGH: return 14;
      default: return 15;
    endcase
  endfunction

  function automatic int slot(input int kind, input int unit, input int r);
    return (unit_base(kind) + unit) * MAX_REGS + r;
  endfunction

  // Source numbering of the operand multiplexers: unit outputs, test ports, per-context
  // fields by tag stage, then the register stages slot by slot
  localparam int MAX_DEPTH = 32;
  localparam int SRC_PORT = KINDS * MAX_INST;
  localparam int SRC_CTX = SRC_PORT + MAX_INST;
  localparam int SRC_REG = SRC_CTX + CTX_FIELDS * MAX_STAGES;

  // Value table of one program, 48 bits a value: [0 +: 10] slot, [10 +: 6] stages,
  // [16 +: 5] birth phase, [21 +: 8] source of the value at birth, [29 +: 10] birth cycle
  localparam int VT_W = VALUES * 48;

  function automatic logic [VT_W-1:0] value_table(input int prog, input int muls, input logic [SCHED_W-1:0] sched,
                                                  input logic [ALLOC_W-1:0] alloc);
    logic [VT_W-1:0] vt;
    int b;
    int place;
    int feed;
    vt = '0;
    for (int v = 0; v < VALUES; v++) begin
      if (value_stages(alloc, v) > 0 || v < op_count(prog) || v >= IN_BASE) begin
        b = birth(prog, muls, sched, v);
        if (value_chained(alloc, v)) begin
          place = CHAIN_BASE + value_reg(alloc, v);
        end else begin
          place = slot(value_kind(prog, v), value_unit(sched, v), value_reg(alloc, v));
        end
        if (v >= IN_BASE) begin
          feed = SRC_PORT + v - IN_BASE;
        end else begin
          feed = value_kind(prog, v) * MAX_INST + value_unit(sched, v);
        end
        vt[48*v +: 10] = 10'(place);
        vt[48*v+10 +: 6] = 6'(value_stages(alloc, v));
        vt[48*v+16 +: 5] = 5'(b % period(prog, muls));
        vt[48*v+21 +: 8] = 8'(feed);
        vt[48*v+29 +: 10] = 10'(b);
      end
    end
    return vt;
  endfunction

  function automatic int vt_slot(input logic [VT_W-1:0] vt, input int v);
    return int'(vt[48*v +: 10]);
  endfunction

  function automatic int vt_stages(input logic [VT_W-1:0] vt, input int v);
    return int'(vt[48*v+10 +: 6]);
  endfunction

  function automatic int vt_phase(input logic [VT_W-1:0] vt, input int v);
    return int'(vt[48*v+16 +: 5]);
  endfunction

  function automatic int vt_feed(input logic [VT_W-1:0] vt, input int v);
    return int'(vt[48*v+21 +: 8]);
  endfunction

  function automatic int vt_birth(input logic [VT_W-1:0] vt, input int v);
    return int'(vt[48*v+29 +: 10]);
  endfunction

  // Stages of every slot, the longest value either program keeps there, and the number of
  // its stage 0 among all stages: [20k +: 8] stages, [20k+8 +: 12] first stage
  localparam int DEPTHS_W = SLOTS * 20;

  function automatic logic [DEPTHS_W-1:0] slot_depths(input logic [VT_W-1:0] vt_sphere, input logic [VT_W-1:0] vt_swept);
    int depth [SLOTS];
    logic [DEPTHS_W-1:0] out;
    int i;
    int first;
    for (int k = 0; k < SLOTS; k++) begin
      depth[k] = 0;
    end
    for (int v = 0; v < VALUES; v++) begin
      if (vt_stages(vt_sphere, v) > 0) begin
        i = vt_slot(vt_sphere, v);
        if (vt_stages(vt_sphere, v) > depth[i]) begin
          depth[i] = vt_stages(vt_sphere, v);
        end
      end
      if (vt_stages(vt_swept, v) > 0) begin
        i = vt_slot(vt_swept, v);
        if (vt_stages(vt_swept, v) > depth[i]) begin
          depth[i] = vt_stages(vt_swept, v);
        end
      end
    end
    first = 0;
    for (int k = 0; k < SLOTS; k++) begin
      out[20*k +: 8] = 8'(depth[k]);
      out[20*k+8 +: 12] = 12'(first);
      first = first + depth[k];
    end
    return out;
  endfunction

  function automatic int slot_stages(input logic [DEPTHS_W-1:0] depths, input int i);
    return int'(depths[20*i +: 8]);
  endfunction

  function automatic int slot_first(input logic [DEPTHS_W-1:0] depths, input int i);
    return int'(depths[20*i+8 +: 12]);
  endfunction

  function automatic int total_stages(input logic [DEPTHS_W-1:0] depths);
    return slot_first(depths, SLOTS - 1) + slot_stages(depths, SLOTS - 1);
  endfunction

  // Phases at which stage e of a slot loads in a program: stage 0 when one of its values is
  // born, later stages when the chained value is born. A later stage also loads in a program
  // whose chain there is shorter, shifting values that nothing reads.
  function automatic logic [31:0] slot_load(input logic [VT_W-1:0] vt, input int i, input int e);
    logic [31:0] mask;
    mask = '0;
    for (int v = 0; v < VALUES; v++) begin
      if (vt_stages(vt, v) > 0 && vt_slot(vt, v) == i && (e == 0 || vt_stages(vt, v) > 1)) begin
        mask[vt_phase(vt, v)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Source that a slot loads stage 0 from in a program, -1 when the program leaves it unused
  function automatic int slot_feed(input logic [VT_W-1:0] vt, input int i);
    int feed;
    feed = -1;
    for (int v = 0; v < VALUES; v++) begin
      if (vt_stages(vt, v) > 0 && vt_slot(vt, v) == i) begin
        feed = vt_feed(vt, v);
      end
    end
    return feed;
  endfunction

  // Source holding value v in the cycle m (counted from the accept cycle)
  function automatic int read_source(input int prog, input int muls, input logic [VT_W-1:0] vt,
                                     input logic [DEPTHS_W-1:0] depths, input int v, input int m);
    int ii;
    int b;
    int f;
    ii = period(prog, muls);
    b = vt_birth(vt, v);
    if (m == b) begin
      return vt_feed(vt, v);
    end
    f = v - IN_BASE;
    if (v >= IN_BASE && context_field(f)) begin
      return SRC_CTX + (f - CTX_FIRST) * MAX_STAGES + (m - 1) / ii;
    end
    return SRC_REG + slot_first(depths, vt_slot(vt, v)) + (m - b - 1) / ii;
  endfunction

  // Sources of one operand port. Word: [7:0] count, then per entry [16 bits source,
  // 32 bits sphere phase mask, 32 bits swept phase mask].
  localparam int ENTRY_W = 80;
  localparam int LIST_W = 8 + MAX_SOURCES * ENTRY_W;

  function automatic logic [LIST_W-1:0] port_sources(input int kind, input int unit, input int j, input int muls,
                                                     input logic [SCHED_W-1:0] sched_sphere,
                                                     input logic [SCHED_W-1:0] sched_swept,
                                                     input logic [VT_W-1:0] vt_sphere,
                                                     input logic [VT_W-1:0] vt_swept,
                                                     input logic [DEPTHS_W-1:0] depths);
    int ids [MAX_SOURCES];
    logic [31:0] masks [2*MAX_SOURCES];
    logic [31:0] mask;
    int count;
    int id;
    int m;
    int hit;
    int s;
    logic [63:0] word;
    logic [SCHED_W-1:0] sched;
    logic [VT_W-1:0] vt;
    logic [LIST_W-1:0] list;
    count = 0;
    for (int i = 0; i < MAX_SOURCES; i++) begin
      ids[i] = 0;
      masks[2*i] = '0;
      masks[2*i+1] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      sched = (p == P_SPHERE) ? sched_sphere : sched_swept;
      vt = (p == P_SPHERE) ? vt_sphere : vt_swept;
      for (int k = 0; k < op_count(p); k++) begin
        word = program_op(p, k);
        s = op_source(word, j);
        if (op_kind(word) == kind && at_unit(sched, k) == unit && s != NONE) begin
          m = at_time(sched, k) - 1;
          id = read_source(p, muls, vt, depths, s, m);
          hit = -1;
          for (int i = 0; i < count; i++) begin
            if (ids[i] == id) begin
              hit = i;
            end
          end
          if (hit < 0) begin
            hit = count;
            ids[count] = id;
            count++;
          end
          mask = masks[2*hit+p];
          mask[m % period(p, muls)] = 1'b1;
          masks[2*hit+p] = mask;
        end
      end
    end
    list = '0;
    list[7:0] = 8'(count);
    for (int i = 0; i < count; i++) begin
      list[8+ENTRY_W*i +: 16] = 16'(ids[i]);
      list[8+ENTRY_W*i+16 +: 32] = masks[2*i];
      list[8+ENTRY_W*i+48 +: 32] = masks[2*i+1];
    end
    return list;
  endfunction

  function automatic int list_count(input logic [LIST_W-1:0] list);
    return int'(list[7:0]);
  endfunction

  function automatic int list_source(input logic [LIST_W-1:0] list, input int i);
    return int'(list[8+ENTRY_W*i +: 16]);
  endfunction

  function automatic logic [31:0] list_mask(input logic [LIST_W-1:0] list, input int i, input int prog);
    return list[8+ENTRY_W*i+16+32*prog +: 32];
  endfunction

  // Phases (operand cycle modulo the period) at which an adder applies a sign change:
  // which = 0 negates a, 1 negates b, 2 gives b the sign of a after its own negation
  function automatic logic [31:0] form_mask(input int prog, input int muls, input logic [SCHED_W-1:0] sched,
                                            input int unit, input int which);
    logic [31:0] mask;
    logic [63:0] word;
    int form;
    bit take;
    mask = '0;
    for (int k = 0; k < op_count(prog); k++) begin
      word = program_op(prog, k);
      form = op_form(word);
      if (op_kind(word) == U_ADD && at_unit(sched, k) == unit) begin
        case (which)
          0: take = form == F_NEG_SUB || form == F_NEG_COPY;
          1: take = form == F_SUB || form == F_NEG_SUB;
          default: take = form == F_COPY || form == F_NEG_COPY;
        endcase
        if (take) begin
          mask[(at_time(sched, k) - 1) % period(prog, muls)] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // Phases (birth cycle modulo the period) at which the divider's result takes the finite form
  function automatic logic [31:0] finite_mask(input int prog, input int muls, input logic [SCHED_W-1:0] sched);
    logic [31:0] mask;
    logic [63:0] word;
    mask = '0;
    for (int k = 0; k < op_count(prog); k++) begin
      word = program_op(prog, k);
      if (op_kind(word) == U_DIV && op_form(word) == F_FINITE) begin
        mask[birth(prog, muls, sched, k) % period(prog, muls)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Tag stages needed up to the token
  function automatic int tag_stages(input int prog, input int muls, input logic [SCHED_W-1:0] sched);
    return (at_time(sched, token_op(prog)) - 1) / period(prog, muls) + 1;
  endfunction

endpackage
