package ncc_bench_pkg;
  import ncc_pkg::*;
  import ncc_model_pkg::*;

  // ERROR COUNT
  int unsigned error_count = 0;

  // The first failure also prints the verdict, because Verilator stops at the first $error.
  function automatic void fail(input string message);
    error_count++;
    $display("[%0t] FAIL %s", $time, message);
    if (error_count == 1) $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // RANDOM NUMBERS
  // Our own xorshift generator, so both simulators draw the same stimulus from one seed.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(input int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 64'd1;
  endfunction

  function automatic logic [31:0] rand32();
    longint unsigned x;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  // inclusive range
  function automatic int unsigned rand_range(input int unsigned low, input int unsigned high);
    if (high <= low) return low;
    return low + (rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic logic [511:0] rand_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++) line[32*w +: 32] = rand32();
    return line;
  endfunction

  // LINE CONTENTS
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // contents of a line that nobody has written
  function automatic logic [511:0] hash_line(input logic [39:0] address);
    logic [511:0] line;
    for (int w = 0; w < 8; w++) line[64*w +: 64] = mix64({21'd0, w[2:0], address});
    return line;
  endfunction

  // finite values of moderate range, with a few zeros, subnormals and negatives
  function automatic logic [31:0] rand_fp32();
    logic [31:0] value;
    value = {rand32()};
    case (rand32() % 32)
      0:       value[30:23] = 8'd0;
      1:       value[30:0]  = 31'd0;
      default: value[30:23] = 8'(rand_range(112, 142));
    endcase
    return value;
  endfunction

  function automatic logic [511:0] typed_line(input logic [2:0] elem_type);
    logic [511:0] line;
    line = rand_line();
    if (elem_type == TYPE_FP32) begin
      for (int e = 0; e < 16; e++) line[32*e +: 32] = rand_fp32();
    end else if (elem_type == TYPE_BF16) begin
      for (int e = 0; e < 32; e++) line[16*e +: 16] = rand_fp32() >> 16;
    end
    return line;
  endfunction

  function automatic logic [511:0] fill_fp32(input logic [31:0] value);
    logic [511:0] line;
    for (int e = 0; e < 16; e++) line[32*e +: 32] = value;
    return line;
  endfunction

  // BF16 elements take the low 16 bits of value
  function automatic logic [511:0] put_fp(input logic [511:0] line, input logic [2:0] elem_type,
                                          input int unsigned index, input logic [31:0] value);
    if (elem_type == TYPE_BF16) line[16*index +: 16] = value[15:0];
    else line[32*index +: 32] = value;
    return line;
  endfunction

  function automatic logic [511:0] fill_fp(input logic [2:0] elem_type, input logic [31:0] value);
    logic [511:0] line;
    line = '0;
    for (int e = 0; e < ((elem_type == TYPE_BF16) ? 32 : 16); e++)
      line = put_fp(line, elem_type, e, value);
    return line;
  endfunction

  // a positive normal value, BF16 in the low 16 bits
  function automatic logic [31:0] rand_fp_normal(input logic [2:0] elem_type);
    logic [31:0] value;
    value        = rand32();
    value[31]    = 1'b0;
    value[30:23] = 8'(rand_range(112, 142));
    return (elem_type == TYPE_BF16) ? {16'd0, value[31:16]} : value;
  endfunction

  // SPECIAL VALUES
  // The special-value data comes from a second generator, so that the commands, addresses and
  // timing drawn from the first stay as they were before special values were added.
  longint unsigned data_state = 64'hD1B5_4A32_D192_ED03;

  function automatic void data_seed(input int unsigned seed);
    data_state = 64'hD1B5_4A32_D192_ED03 ^ ({32'd0, seed} * 64'h94D0_49BB_1331_11EB);
    if (data_state == 0) data_state = 64'd1;
  endfunction

  function automatic logic [31:0] data32();
    longint unsigned x;
    x = data_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    data_state = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned data_range(input int unsigned low, input int unsigned high);
    if (high <= low) return low;
    return low + (data32() % (high - low + 1));
  endfunction

  typedef enum int {
    PROFILE_ORDINARY,   // the released mix: exponents 112 to 142, a few zeros and subnormals
    PROFILE_MIXED,      // NaNs, infinities, zeros and subnormals among ordinary values
    PROFILE_TINY,       // exponents 1 to 3, subnormals and zeros
    PROFILE_HUGE        // exponents 250 to 254, the largest finite value and its half ulp
  } fp_profile_t;

  function automatic fp_profile_t draw_profile();
    case (data_range(0, 19))
      0, 1, 2, 3:  return PROFILE_MIXED;
      4, 5, 6:     return PROFILE_TINY;
      7, 8, 9:     return PROFILE_HUGE;
      default:     return PROFILE_ORDINARY;
    endcase
  endfunction

  // Mantissas of the crafted classes are zero, all ones or random, so that cancellations,
  // ties and rounding carries happen often.
  function automatic logic [22:0] crafted_mantissa();
    case (data_range(0, 2))
      0:       return 23'd0;
      1:       return '1;
      default: return 23'(data32());
    endcase
  endfunction

  typedef enum int {
    CLASS_QUIET_NAN,
    CLASS_SIGNALLING_NAN,
    CLASS_INF,
    CLASS_ZERO,
    CLASS_SUBNORMAL,
    CLASS_TINY,          // exponents 1 to 3
    CLASS_HUGE,          // exponents 250 to 254
    CLASS_LARGEST,       // the largest finite value
    CLASS_HALF_ULP,      // at least half an ulp of the largest finite value, below one ulp
    CLASS_ORDINARY       // exponents 112 to 142
  } fp_class_t;

  function automatic fp_class_t draw_class(input fp_profile_t profile);
    int unsigned draw;
    draw = data_range(0, 19);
    case (profile)
      PROFILE_MIXED:
        return (draw < 9) ? fp_class_t'(draw) : CLASS_ORDINARY;
      PROFILE_TINY:
        return (draw < 4) ? CLASS_SUBNORMAL : (draw < 6) ? CLASS_ZERO : CLASS_TINY;
      PROFILE_HUGE:
        return (draw < 4) ? CLASS_INF : (draw < 10) ? CLASS_HUGE : (draw < 15) ? CLASS_LARGEST
             : CLASS_HALF_ULP;
      default:
        return CLASS_ORDINARY;
    endcase
  endfunction

  // One value in FP32 layout. A BF16 value is the upper half, so its mantissa keeps 7 bits.
  function automatic logic [31:0] special_fp32(input logic bf16, input fp_profile_t profile);
    logic [22:0] field;
    logic        sign;
    logic [22:0] mantissa;

    field    = bf16 ? 23'h7F_0000 : '1;
    sign     = data32() % 2;
    mantissa = crafted_mantissa() & field;
    case (draw_class(profile))
      CLASS_QUIET_NAN:
        return {sign, 8'hFF, 1'b1, 22'(data32()) & field[21:0]};
      CLASS_SIGNALLING_NAN: begin
        mantissa = {1'b0, 22'(data32()) & field[21:0]};
        if (mantissa == 0) mantissa = bf16 ? 23'h1_0000 : 23'd1;
        return {sign, 8'hFF, mantissa};
      end
      CLASS_INF:
        return {sign, 8'hFF, 23'd0};
      CLASS_ZERO:
        return {sign, 31'd0};
      CLASS_SUBNORMAL: begin
        mantissa = 23'(data32()) & field;
        if (mantissa == 0) mantissa = bf16 ? 23'h1_0000 : 23'd1;
        return {sign, 8'd0, mantissa};
      end
      CLASS_TINY:
        return {sign, 8'(data_range(1, 3)), mantissa};
      CLASS_HUGE:
        return {sign, 8'(data_range(250, 254)), mantissa};
      CLASS_LARGEST:
        return {sign, 8'd254, field};
      CLASS_HALF_ULP:
        return {sign, bf16 ? 8'd246 : 8'd230, mantissa};
      default:
        return {sign, 8'(data_range(112, 142)), 23'(data32()) & field};
    endcase
  endfunction

  // element in the low bits, as the lines hold it
  function automatic logic [31:0] special_fp(input logic [2:0] elem_type, input fp_profile_t profile);
    logic [31:0] value;
    value = special_fp32(elem_type == TYPE_BF16, profile);
    return (elem_type == TYPE_BF16) ? {16'd0, value[31:16]} : value;
  endfunction

  function automatic logic [511:0] special_line(input logic [2:0] elem_type, input fp_profile_t profile);
    logic [511:0] line;
    line = '0;
    for (int e = 0; e < ((elem_type == TYPE_BF16) ? 32 : 16); e++)
      line = put_fp(line, elem_type, e, special_fp(elem_type, profile));
    return line;
  endfunction

  // FP RULES
  // Each FP operation that a checked response or write depends on is sorted by the rules of the
  // interface specification (section Floating point) that it exercises, and counted per column.
  typedef enum int {
    RULE_ZERO_EXPONENT,
    RULE_ADD_QUIET_NAN,
    RULE_ADD_SIGNALLING_NAN,
    RULE_MAX_QUIET_NAN,
    RULE_MAX_SIGNALLING_NAN,
    RULE_INF_MINUS_INF,
    RULE_INF_SUM,
    RULE_NEGATIVE_ZERO_SUM,
    RULE_POSITIVE_ZERO_SUM,
    RULE_TIE,
    RULE_OVERFLOW,
    RULE_CARRY_OVERFLOW,
    RULE_UNDERFLOW,
    RULE_MAX_ORDER,
    RULE_MAX_ZEROS,
    RULE_MAX_PLUS_INF,
    RULE_MAX_MINUS_INF
  } fp_rule_t;

  localparam int RULES   = 17;
  localparam int COLUMNS = 4;   // MAP BF16, MAP FP32, REDUCE BF16, REDUCE FP32

  function automatic string rule_name(input int rule);
    /* verilator no_inline_task */
    case (rule)
      RULE_ZERO_EXPONENT:      return "zero_exponent_input";
      RULE_ADD_QUIET_NAN:      return "add_quiet_nan";
      RULE_ADD_SIGNALLING_NAN: return "add_signalling_nan";
      RULE_MAX_QUIET_NAN:      return "max_quiet_nan";
      RULE_MAX_SIGNALLING_NAN: return "max_signalling_nan";
      RULE_INF_MINUS_INF:      return "inf_minus_inf";
      RULE_INF_SUM:            return "inf_plus_finite_or_inf";
      RULE_NEGATIVE_ZERO_SUM:  return "minus_zero_sum";
      RULE_POSITIVE_ZERO_SUM:  return "plus_zero_sum";
      RULE_TIE:                return "tie_to_even";
      RULE_OVERFLOW:           return "overflow";
      RULE_CARRY_OVERFLOW:     return "overflow_by_rounding_carry";
      RULE_UNDERFLOW:          return "underflow";
      RULE_MAX_ORDER:          return "max_of_finite_values";
      RULE_MAX_ZEROS:          return "max_plus_and_minus_zero";
      RULE_MAX_PLUS_INF:       return "max_plus_inf";
      RULE_MAX_MINUS_INF:      return "max_minus_inf";
      default:                 return "rule?";
    endcase
  endfunction

  function automatic string column_name(input int column);
    /* verilator no_inline_task */
    case (column)
      0:       return "map_bf16";
      1:       return "map_fp32";
      2:       return "reduce_bf16";
      default: return "reduce_fp32";
    endcase
  endfunction

  function automatic int rule_column(input bit reduce, input logic [2:0] elem_type);
    return (reduce ? 2 : 0) + ((elem_type == TYPE_FP32) ? 1 : 0);
  endfunction

  int unsigned rule_hits [COLUMNS][RULES];
  bit          rule_goal = 1'b0;   // the run must hit every rule in every column

  // exact value of a flushed finite FP32-layout value, in units of 2^-149
  function automatic logic [279:0] fp_units(input logic [31:0] value);
    /* verilator no_inline_task */
    if (value[30:23] == 8'd0) return '0;
    return 280'({1'b1, value[22:0]}) << (int'(value[30:23]) - 1);
  endfunction

  function automatic logic [RULES-1:0] fp_rules(input logic [2:0] elem_type, input logic [3:0] op,
                                                input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    logic [RULES-1:0] hits;
    logic [31:0]      x;
    logic [31:0]      y;
    logic             nan_x;
    logic             nan_y;
    logic [279:0]     magnitude;
    logic [279:0]     rounded;
    logic [279:0]     limit;
    int               top;
    int               drop;
    int unsigned      precision;
    logic             guard;
    logic             sticky;

    hits = '0;
    x = (elem_type == TYPE_BF16) ? {a[15:0], 16'd0} : a;
    y = (elem_type == TYPE_BF16) ? {b[15:0], 16'd0} : b;
    if ((x[30:23] == 8'd0 && x[22:0] != 0) || (y[30:23] == 8'd0 && y[22:0] != 0))
      hits[RULE_ZERO_EXPONENT] = 1'b1;
    x = fp_flush(x);
    y = fp_flush(y);
    nan_x = fp_is_nan(x);
    nan_y = fp_is_nan(y);

    // NaN inputs, quiet when the top mantissa bit is set
    if (nan_x || nan_y) begin
      if ((nan_x && x[22]) || (nan_y && y[22]))
        hits[(op == OP_MAX) ? RULE_MAX_QUIET_NAN : RULE_ADD_QUIET_NAN] = 1'b1;
      if ((nan_x && !x[22]) || (nan_y && !y[22]))
        hits[(op == OP_MAX) ? RULE_MAX_SIGNALLING_NAN : RULE_ADD_SIGNALLING_NAN] = 1'b1;
      return hits;
    end

    if (op == OP_MAX) begin
      if (!fp_is_inf(x) && !fp_is_inf(y) && x[30:0] != y[30:0]) hits[RULE_MAX_ORDER] = 1'b1;
      if (x[30:0] == 0 && y[30:0] == 0 && x[31] != y[31]) hits[RULE_MAX_ZEROS] = 1'b1;
      if (x == 32'h7F80_0000 || y == 32'h7F80_0000) hits[RULE_MAX_PLUS_INF] = 1'b1;
      if (x == 32'hFF80_0000 || y == 32'hFF80_0000) hits[RULE_MAX_MINUS_INF] = 1'b1;
      return hits;
    end

    // infinities
    if (fp_is_inf(x) && fp_is_inf(y) && x[31] != y[31]) begin
      hits[RULE_INF_MINUS_INF] = 1'b1;
      return hits;
    end
    if (fp_is_inf(x) || fp_is_inf(y)) begin
      hits[RULE_INF_SUM] = 1'b1;
      return hits;
    end

    // exact sum of finite values
    if (x[31] == y[31]) magnitude = fp_units(x) + fp_units(y);
    else if (fp_units(x) >= fp_units(y)) magnitude = fp_units(x) - fp_units(y);
    else magnitude = fp_units(y) - fp_units(x);
    if (magnitude == 0) begin
      hits[(x[31] && y[31]) ? RULE_NEGATIVE_ZERO_SUM : RULE_POSITIVE_ZERO_SUM] = 1'b1;
      return hits;
    end
    if (magnitude < 280'(1 << 23)) begin
      hits[RULE_UNDERFLOW] = 1'b1;
      return hits;
    end

    // rounding at the format's precision
    precision = (elem_type == TYPE_BF16) ? 8 : 24;
    top = 0;
    for (int i = 279; i >= 0; i--) begin
      if (magnitude[i]) begin
        top = i;
        break;
      end
    end
    drop    = top + 1 - int'(precision);
    rounded = magnitude;
    if (drop > 0) begin
      guard  = magnitude[drop - 1];
      sticky = (magnitude & ((280'(1) << (drop - 1)) - 280'(1))) != 0;
      if (guard && !sticky) hits[RULE_TIE] = 1'b1;
      rounded = magnitude >> drop;
      if (guard && (sticky || rounded[0])) rounded = rounded + 280'(1);
      rounded = rounded << drop;
    end
    limit = 280'(1) << 277;
    if (rounded >= limit) hits[(magnitude >= limit) ? RULE_OVERFLOW : RULE_CARRY_OVERFLOW] = 1'b1;
    return hits;
  endfunction

  function automatic void count_fp(input int column, input logic [2:0] elem_type, input logic [3:0] op,
                                   input logic [31:0] a, input logic [31:0] b);
    logic [RULES-1:0] hits;
    hits = fp_rules(elem_type, op, a, b);
    for (int r = 0; r < RULES; r++)
      if (hits[r]) rule_hits[column][r]++;
  endfunction

  // elements of a MAP line whose bytes are all written
  function automatic void count_map_line(input logic [2:0] elem_type, input logic [3:0] op,
                                         input logic [511:0] a, input logic [511:0] b,
                                         input logic [63:0] mask);
    int unsigned width;
    int unsigned bytes;
    width = element_bits(elem_type);
    bytes = width / 8;
    for (int unsigned e = 0; e < 512 / width; e++) begin
      if ((mask >> (e * bytes)) % (64'd1 << bytes) == (64'd1 << bytes) - 1)
        count_fp(rule_column(1'b0, elem_type), elem_type, op, line_element(elem_type, a, e),
                 line_element(elem_type, b, e));
    end
  endfunction

  function automatic logic [31:0] counted_apply(input logic [2:0] elem_type, input logic [3:0] op,
                                                input logic [31:0] a, input logic [31:0] b);
    count_fp(rule_column(1'b1, elem_type), elem_type, op, a, b);
    return fp_apply(elem_type, op, a, b);
  endfunction

  // Every step of an FP REDUCE, in the fold order of the interface specification.
  function automatic void count_reduce(input logic [2:0] elem_type, input logic [3:0] op,
                                       input logic [511:0] lines[], input int unsigned count);
    int unsigned width;
    int unsigned per_lane;
    logic [31:0] identity;
    logic [31:0] even;
    logic [31:0] odd;
    logic [31:0] partial [8];
    logic [31:0] lane_partial [LANES];
    logic [31:0] left;
    logic [31:0] right;

    width    = element_bits(elem_type);
    per_lane = 128 / width;
    if (elem_type == TYPE_BF16) identity = (op == OP_MAX) ? 32'h0000_FF80 : 32'h0000_8000;
    else identity = (op == OP_MAX) ? 32'hFF80_0000 : 32'h8000_0000;

    for (int k = 0; k < LANES; k++) begin
      for (int unsigned e = 0; e < per_lane; e++) begin
        even = identity;
        odd  = identity;
        for (int unsigned j = 0; j < count; j++) begin
          if (j % 2) odd = counted_apply(elem_type, op, odd, line_element(elem_type, lines[j], k * per_lane + e));
          else even = counted_apply(elem_type, op, even, line_element(elem_type, lines[j], k * per_lane + e));
        end
        partial[e] = counted_apply(elem_type, op, even, odd);
      end
      left = counted_apply(elem_type, op, counted_apply(elem_type, op, partial[0], partial[1]),
                           counted_apply(elem_type, op, partial[2], partial[3]));
      if (elem_type == TYPE_BF16) begin
        right = counted_apply(elem_type, op, counted_apply(elem_type, op, partial[4], partial[5]),
                              counted_apply(elem_type, op, partial[6], partial[7]));
        left  = counted_apply(elem_type, op, left, right);
      end
      lane_partial[k] = left;
    end
    left  = counted_apply(elem_type, op, lane_partial[0], lane_partial[1]);
    right = counted_apply(elem_type, op, lane_partial[2], lane_partial[3]);
    void'(counted_apply(elem_type, op, left, right));
  endfunction

  // bit position of every element of the given width
  function automatic logic [511:0] bit_column(input int unsigned width, input int unsigned position);
    logic [511:0] column;
    column = '0;
    for (int i = 0; i < 512; i++) column[i] = (i % width) == position;
    return column;
  endfunction

  // LLC TRAFFIC
  typedef enum int {
    LLC_OFF,
    LLC_LIGHT,
    LLC_HEAVY,
    LLC_FILL_BURSTS,
    LLC_STEADY_FILL
  } llc_mode_t;

  // MESH STOP AT A MESH RESET
  // STOP_DROPS is reset with the pin and drops its valid at once. STOP_KEEPS is not reset and holds
  // valid and payload until the transfer. STOP_RESTARTS is reset at its first mesh_clk edge in
  // reset, so a transfer at that edge counts, and then starts its command again at flit 0.
  typedef enum int {
    STOP_DROPS,
    STOP_KEEPS,
    STOP_RESTARTS
  } stop_reset_t;

  // COMMANDS
  // Offered while the mesh side is in reset. Its opcode is illegal, so a flit taken by mistake
  // would also show up as an extra response.
  localparam logic [127:0] POISON_FLIT = 128'hDEAD_BEEF_0BAD_F00D_0BAD_F00D_0BAD_F00F;

  typedef struct packed {
    logic [127:0] flit1;
    logic [127:0] flit0;
    logic [1:0]   flits;
  } command_t;

  function automatic command_t make_map(input logic [2:0] elem_type, input logic [3:0] op,
                                        input int unsigned lines, input logic [39:0] a,
                                        input logic [39:0] b, input logic [39:0] dst,
                                        input logic [63:0] mask);
    command_t command;
    command = '0;
    command.flits = 2;
    command.flit0[3:0]    = OPC_MAP;
    command.flit0[6:4]    = elem_type;
    command.flit0[10:7]   = op;
    command.flit0[23:12]  = 12'(lines - 1);
    command.flit0[71:32]  = a;
    command.flit0[111:72] = dst;
    command.flit1[63:0]   = mask;
    command.flit1[103:64] = b;
    return command;
  endfunction

  function automatic command_t make_map_scalar(input logic [2:0] elem_type, input logic [3:0] op,
                                               input int unsigned lines, input logic [39:0] a,
                                               input logic [63:0] value, input logic [39:0] dst,
                                               input logic [63:0] mask);
    command_t command;
    command = make_map(elem_type, op, lines, a, '0, dst, mask);
    command.flit0[11]      = 1'b1;
    command.flit1[127:64]  = value;
    return command;
  endfunction

  function automatic command_t make_reduce(input logic [2:0] elem_type, input logic [3:0] op,
                                           input int unsigned lines, input logic [39:0] a);
    command_t command;
    command = '0;
    command.flits = 1;
    command.flit0[3:0]   = OPC_REDUCE;
    command.flit0[6:4]   = elem_type;
    command.flit0[10:7]  = op;
    command.flit0[23:12] = 12'(lines - 1);
    command.flit0[71:32] = a;
    return command;
  endfunction

  function automatic command_t make_tlb_write(input int unsigned set, input int unsigned way,
                                              input logic [63:0] entry);
    command_t command;
    command = '0;
    command.flits = 1;
    command.flit0[3:0]   = OPC_CONFIG;
    command.flit0[7:4]   = CFG_TLB_WRITE;
    command.flit0[13:8]  = 6'(set);
    command.flit0[15:14] = 2'(way);
    command.flit0[95:32] = entry;
    return command;
  endfunction

  function automatic command_t make_tlb_flush();
    command_t command;
    command = '0;
    command.flits = 1;
    command.flit0[3:0] = OPC_CONFIG;
    command.flit0[7:4] = CFG_TLB_FLUSH;
    return command;
  endfunction

  function automatic command_t make_register_write(input logic [7:0] register,
                                                   input logic [63:0] value);
    command_t command;
    command = '0;
    command.flits = 1;
    command.flit0[3:0]   = OPC_CONFIG;
    command.flit0[7:4]   = CFG_REG_WRITE;
    command.flit0[23:16] = register;
    command.flit0[95:32] = value;
    return command;
  endfunction

  // one-flit command with a raw flit 0; MAP opcodes get a second flit
  function automatic command_t make_raw(input logic [127:0] flit0, input logic [127:0] flit1);
    command_t command;
    command.flit0 = flit0;
    command.flit1 = flit1;
    command.flits = (flit0[3:0] == OPC_MAP) ? 2'd2 : 2'd1;
    return command;
  endfunction

  function automatic string type_name(input logic [2:0] elem_type);
    case (elem_type)
      TYPE_INT8:  return "INT8";
      TYPE_INT16: return "INT16";
      TYPE_INT32: return "INT32";
      TYPE_BF16:  return "BF16";
      TYPE_FP32:  return "FP32";
      default:    return "type?";
    endcase
  endfunction

  // COMMAND RECORD
  class command_record;
    int unsigned  id;
    logic [127:0] flit0;
    logic [127:0] flit1;
    logic [3:0]   opcode;
    logic [2:0]   elem_type;
    logic [3:0]   op;
    logic         scalar;
    int unsigned  lines;
    logic [39:0]  a;
    logic [39:0]  b;
    logic [39:0]  dst;
    logic [63:0]  mask;
    logic [63:0]  value;
    bit           legal;

    // prediction
    bit           faulted;
    logic [7:0]   cause;
    int unsigned  fault_line;
    int unsigned  a_limit;          // A reads allowed below this line
    int unsigned  b_limit;
    int unsigned  read_required;    // A and B reads that must take place
    int unsigned  write_limit;      // dst writes, exactly
    logic [39:0]  pa_a[];
    logic [39:0]  pa_b[];
    logic [39:0]  pa_dst[];

    // seen at the ports
    int unsigned  a_issued;
    int unsigned  b_issued;
    int unsigned  a_returned;
    int unsigned  b_returned;
    int unsigned  writes;
    logic [511:0] a_data[];
    logic [511:0] b_data[];
    bit           discarded;
    bit           maybe;           // taken before a mesh reset: runs whole or not at all
    bit           started;

    function new(input int unsigned id, input logic [127:0] flit0);
      this.id         = id;
      this.flit0      = flit0;
      this.flit1      = '0;
      this.opcode     = flit0[3:0];
      this.elem_type  = flit0[6:4];
      this.op         = flit0[10:7];
      this.scalar     = flit0[11];
      this.lines      = int'(flit0[23:12]) + 1;
      this.a          = flit0[71:32];
      this.dst        = flit0[111:72];
      this.b          = '0;
      this.mask       = '0;
      this.value      = '0;
      this.legal      = 1'b0;
      this.faulted    = 1'b0;
      this.cause      = '0;
      this.fault_line = 0;
      this.a_limit    = 0;
      this.b_limit    = 0;
      this.read_required = 0;
      this.write_limit   = 0;
      this.a_issued   = 0;
      this.b_issued   = 0;
      this.a_returned = 0;
      this.b_returned = 0;
      this.writes     = 0;
      this.discarded  = 1'b0;
      this.maybe      = 1'b0;
      this.started    = 1'b0;
    endfunction

    function bit is_map();
      return opcode == OPC_MAP;
    endfunction

    function bit uses_b();
      return opcode == OPC_MAP && !scalar;
    endfunction

    function bit complete();
      if (opcode == OPC_MAP)
        return writes == write_limit && a_issued >= read_required
            && (scalar || b_issued >= read_required);
      return a_issued >= read_required;
    endfunction

    function string describe();
      return $sformatf("command %0d (op%0d %s op %0d, %0d lines, a %h)", id, opcode,
                       type_name(elem_type), op, lines, a);
    endfunction
  endclass

  // TLB ENTRIES
  function automatic logic [63:0] tlb_entry(input logic valid, input logic writable,
                                            input logic [33:0] vpn, input logic [33:0] ppn);
    return {valid, writable, vpn[33:6], ppn};
  endfunction

  function automatic logic [33:0] scramble_page(input logic [33:0] vpn);
    return 34'(mix64({30'd0, vpn}));
  endfunction

endpackage
