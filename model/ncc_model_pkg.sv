// Reference model of the vector operations, for the testbench.
package ncc_model_pkg;

  import ncc_pkg::*;

  // The API takes whole flits and containers of which only some fields are read.
  /* verilator lint_off UNUSEDSIGNAL */

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;  // BF16 gets 0x7FC0 from the upper half

  // FLOATING POINT

  // BF16 is handled in FP32 layout with the low 16 bits zero, rounded at 8 bits.
  function automatic logic [31:0] fp_flush(input logic [31:0] value);
    return (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
  endfunction

  function automatic logic fp_is_nan(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic fp_is_inf(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  function automatic logic [31:0] fp_add_round(input logic [31:0] a, input logic [31:0] b,
                                               input int unsigned precision);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] larger;
    logic [31:0] smaller;
    int          shift;
    logic [63:0] larger_wide;
    logic [63:0] smaller_wide;
    logic [63:0] lost_mask;
    logic        lost;
    logic [63:0] sum;
    logic        sign;
    int          top;
    int          exponent;
    int          lsb;
    logic [63:0] normal;
    logic [63:0] kept;
    logic        round_bit;
    logic        sticky;

    x = fp_flush(a);
    y = fp_flush(b);

    // specials
    if (fp_is_nan(x) || fp_is_nan(y))
      return FP32_QNAN;
    if (fp_is_inf(x) && fp_is_inf(y) && (x[31] != y[31]))
      return FP32_QNAN;
    if (fp_is_inf(x))
      return x;
    if (fp_is_inf(y))
      return y;
    if ((x[30:0] == 31'd0) && (y[30:0] == 31'd0))
      return {x[31] & y[31], 31'd0};
    if (x[30:0] == 31'd0)
      return y;
    if (y[30:0] == 31'd0)
      return x;

    // align the smaller magnitude
    if (x[30:0] >= y[30:0]) begin
      larger  = x;
      smaller = y;
    end else begin
      larger  = y;
      smaller = x;
    end
    shift = int'(larger[30:23]) - int'(smaller[30:23]);

    // The hidden bit sits at bit 55, leaving 32 guard bits. Bits shifted out below bit 0
    // are kept as a sticky bit in bit 0, which is far enough below the round bit even
    // after the one-place normalization that a subtraction with shift >= 2 can need.
    larger_wide  = {8'd0, 1'b1, larger[22:0], 32'd0};
    smaller_wide = {8'd0, 1'b1, smaller[22:0], 32'd0};
    if (shift >= 56) begin
      lost         = 1'b1;
      smaller_wide = 64'd0;
    end else begin
      lost_mask    = (64'd1 << shift) - 64'd1;
      lost         = (smaller_wide & lost_mask) != 64'd0;
      smaller_wide = smaller_wide >> shift;
    end
    smaller_wide[0] = smaller_wide[0] | lost;

    // add or subtract magnitudes
    sign = larger[31];
    if (larger[31] == smaller[31])
      sum = larger_wide + smaller_wide;
    else
      sum = larger_wide - smaller_wide;
    if (sum == 64'd0)
      return 32'd0;

    // normalize
    top = 0;
    for (int i = 0; i < 64; i++)
      if (sum[i])
        top = i;
    exponent = int'(larger[30:23]) + top - 55;
    if (exponent < 1)
      return {sign, 31'd0};
    normal = sum << (63 - top);

    // round to nearest, ties to even
    lsb       = 64 - precision;
    kept      = normal >> lsb;
    round_bit = normal[lsb - 1];
    sticky    = (normal & ((64'd1 << (lsb - 1)) - 64'd1)) != 64'd0;
    if (round_bit && (sticky || kept[0]))
      kept = kept + 64'd1;
    if (kept[precision]) begin
      kept     = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};

    kept = (kept & ((64'd1 << (precision - 1)) - 64'd1)) << (24 - precision);
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [31:0] fp_max_any(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] x_key;
    logic [31:0] y_key;

    x = fp_flush(a);
    y = fp_flush(b);
    if (fp_is_nan(x) || fp_is_nan(y))
      return FP32_QNAN;

    // Map each value to an unsigned key in value order, which puts -0 just below +0.
    x_key = x[31] ? ~x : {1'b1, x[30:0]};
    y_key = y[31] ? ~y : {1'b1, y[30:0]};
    return (x_key >= y_key) ? x : y;
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    return fp_add_round(a, b, 24);
  endfunction

  function automatic logic [31:0] fp32_max(input logic [31:0] a, input logic [31:0] b);
    return fp_max_any(a, b);
  endfunction

  function automatic logic [15:0] bf16_add(input logic [15:0] a, input logic [15:0] b);
    logic [31:0] sum;
    sum = fp_add_round({a, 16'd0}, {b, 16'd0}, 8);
    return sum[31:16];
  endfunction

  function automatic logic [15:0] bf16_max(input logic [15:0] a, input logic [15:0] b);
    logic [31:0] larger;
    larger = fp_max_any({a, 16'd0}, {b, 16'd0});
    return larger[31:16];
  endfunction

  // FP ADD or MAX on an element held in the low bits of 32
  function automatic logic [31:0] fp_apply(input logic [2:0] elem_type, input logic [3:0] op,
                                           input logic [31:0] a, input logic [31:0] b);
    if (elem_type == TYPE_BF16)
      return {16'd0, (op == OP_MAX) ? bf16_max(a[15:0], b[15:0]) : bf16_add(a[15:0], b[15:0])};
    return (op == OP_MAX) ? fp32_max(a, b) : fp32_add(a, b);
  endfunction

  // COMMAND CHECKS

  function automatic logic command_legal(input logic [3:0] opcode, input logic [2:0] elem_type,
                                         input logic [3:0] op);
    logic integer_type;
    logic float_type;

    integer_type = (elem_type == TYPE_INT8) || (elem_type == TYPE_INT16) || (elem_type == TYPE_INT32);
    float_type   = (elem_type == TYPE_BF16) || (elem_type == TYPE_FP32);

    // CONFIG carries a target in place of type and op, so only config_legal applies to it.
    case (opcode)
      OPC_MAP:
        return (integer_type && (op <= OP_CMPGT))
            || (float_type && ((op == OP_ADD) || (op == OP_MAX)));
      OPC_REDUCE:
        return (integer_type && (op != OP_SUB) && (op <= OP_XOR))
            || (float_type && ((op == OP_ADD) || (op == OP_MAX)));
      OPC_CONFIG:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic config_legal(input logic [127:0] flit0);
    logic [3:0] target;
    logic [7:0] register_number;

    target          = flit0[CF_TARGET_LSB +: 4];
    register_number = flit0[CF_REG_LSB +: 8];
    case (target)
      CFG_TLB_WRITE,
      CFG_TLB_FLUSH:
        return 1'b1;
      CFG_REG_WRITE:
        return register_number == REG_ARB_SHARE;
      default:
        return 1'b0;
    endcase
  endfunction

  // ELEMENTS

  function automatic int unsigned element_bits(input logic [2:0] elem_type);
    case (elem_type)
      TYPE_INT8:               return 8;
      TYPE_INT16, TYPE_BF16:   return 16;
      default:                 return 32;
    endcase
  endfunction

  function automatic logic [31:0] element_mask(input logic [2:0] elem_type);
    return 32'hFFFF_FFFF >> (32 - element_bits(elem_type));
  endfunction

  function automatic logic signed [63:0] sign_extend(input logic [2:0] elem_type,
                                                      input logic [31:0] element);
    int unsigned width;
    width = element_bits(elem_type);
    return $signed({element, 32'd0} << (32 - width)) >>> (64 - width);
  endfunction

  function automatic logic [31:0] line_element(input logic [2:0] elem_type, input logic [511:0] line,
                                               input int unsigned index);
    return 32'(line >> (index * element_bits(elem_type))) & element_mask(elem_type);
  endfunction

  // MAP

  function automatic logic [511:0] scalar_line(input logic [2:0] elem_type, input logic [63:0] value);
    logic [511:0] line;
    int unsigned  width;

    width = element_bits(elem_type);
    line  = '0;
    for (int unsigned e = 0; e < 512 / width; e++)
      line = line | (512'(value[31:0] & element_mask(elem_type)) << (e * width));
    return line;
  endfunction

  function automatic logic [31:0] map_element(input logic [2:0] elem_type, input logic [3:0] op,
                                              input logic [31:0] a, input logic [31:0] b);
    logic signed [63:0] a_signed;
    logic signed [63:0] b_signed;
    logic [31:0]        result;

    if (is_fp(elem_type))
      return ((op == OP_ADD) || (op == OP_MAX)) ? fp_apply(elem_type, op, a, b) : 32'd0;

    a_signed = sign_extend(elem_type, a);
    b_signed = sign_extend(elem_type, b);
    case (op)
      OP_ADD:   result = a + b;
      OP_SUB:   result = a - b;
      OP_MIN:   result = (a_signed < b_signed) ? a : b;
      OP_MAX:   result = (a_signed > b_signed) ? a : b;
      OP_AND:   result = a & b;
      OP_OR:    result = a | b;
      OP_XOR:   result = a ^ b;
      OP_CMPEQ: result = (a == b) ? 32'hFFFF_FFFF : 32'd0;
      OP_CMPGT: result = (a_signed > b_signed) ? 32'hFFFF_FFFF : 32'd0;
      default:  result = 32'd0;
    endcase
    return result & element_mask(elem_type);
  endfunction

  function automatic logic [511:0] map_line(input logic [2:0] elem_type, input logic [3:0] op,
                                            input logic [511:0] a, input logic [511:0] b);
    logic [511:0] line;
    int unsigned  width;
    logic [31:0]  result;

    width = element_bits(elem_type);
    line  = '0;
    for (int unsigned e = 0; e < 512 / width; e++) begin
      result = map_element(elem_type, op, line_element(elem_type, a, e), line_element(elem_type, b, e));
      line   = line | (512'(result) << (e * width));
    end
    return line;
  endfunction

  // REDUCE

  typedef struct packed {
    logic [2:0]                     elem_type;
    logic [3:0]                     op;
    logic [LANES-1:0][63:0]         lane_total;  // integer partial per lane partition
    logic [LANES-1:0][7:0][31:0]    even;        // FP partial over even lines, per lane and element
    logic [LANES-1:0][7:0][31:0]    odd;         // FP partial over odd lines
  } reduce_state_t;

  function automatic reduce_state_t reduce_start(input logic [2:0] elem_type, input logic [3:0] op);
    reduce_state_t state;
    logic [63:0]   integer_identity;
    logic [31:0]   fp_identity;

    case (op)
      OP_MIN:  integer_identity = 64'h7FFF_FFFF_FFFF_FFFF;
      OP_MAX:  integer_identity = 64'h8000_0000_0000_0000;
      OP_AND:  integer_identity = 64'hFFFF_FFFF_FFFF_FFFF;
      default: integer_identity = 64'd0;
    endcase

    if (elem_type == TYPE_BF16)
      fp_identity = (op == OP_MAX) ? 32'h0000_FF80 : 32'h0000_8000;
    else
      fp_identity = (op == OP_MAX) ? 32'hFF80_0000 : 32'h8000_0000;

    state.elem_type = elem_type;
    state.op        = op;
    for (int k = 0; k < LANES; k++) begin
      state.lane_total[k] = integer_identity;
      for (int e = 0; e < 8; e++) begin
        state.even[k][e] = fp_identity;
        state.odd[k][e]  = fp_identity;
      end
    end
    return state;
  endfunction

  function automatic logic [63:0] integer_apply(input logic [3:0] op, input logic [63:0] total,
                                                input logic [63:0] value);
    case (op)
      OP_ADD:  return total + value;
      OP_MIN:  return ($signed(value) < $signed(total)) ? value : total;
      OP_MAX:  return ($signed(value) > $signed(total)) ? value : total;
      OP_AND:  return total & value;
      OP_OR:   return total | value;
      OP_XOR:  return total ^ value;
      default: return total;
    endcase
  endfunction

  function automatic reduce_state_t reduce_line(input reduce_state_t state, input logic [511:0] line,
                                                input int unsigned index);
    reduce_state_t next;
    int unsigned   width;
    int unsigned   per_lane;
    logic [127:0]  slice;
    logic [31:0]   element;
    logic [63:0]   value;

    next     = state;
    width    = element_bits(state.elem_type);
    per_lane = 128 / width;
    for (int k = 0; k < LANES; k++) begin
      slice = line[128 * k +: 128];
      for (int unsigned e = 0; e < per_lane; e++) begin
        element = 32'(slice >> (e * width)) & element_mask(state.elem_type);
        if (is_fp(state.elem_type)) begin
          if (index[0])
            next.odd[k][e] = fp_apply(state.elem_type, state.op, next.odd[k][e], element);
          else
            next.even[k][e] = fp_apply(state.elem_type, state.op, next.even[k][e], element);
        end else begin
          // ADD, MIN and MAX see signed elements, the bitwise ops the raw element bits.
          if ((state.op == OP_ADD) || (state.op == OP_MIN) || (state.op == OP_MAX))
            value = sign_extend(state.elem_type, element);
          else
            value = {32'd0, element};
          next.lane_total[k] = integer_apply(state.op, next.lane_total[k], value);
        end
      end
    end
    return next;
  endfunction

  function automatic logic [63:0] reduce_result(input reduce_state_t state);
    logic [2:0]  elem_type;
    logic [3:0]  op;
    logic [63:0] total;
    logic [31:0] partial [8];
    logic [31:0] lane_partial [LANES];
    logic [31:0] left;
    logic [31:0] right;

    elem_type = state.elem_type;
    op        = state.op;

    // integer lanes
    if (!is_fp(elem_type)) begin
      total = state.lane_total[0];
      for (int k = 1; k < LANES; k++)
        total = integer_apply(op, total, state.lane_total[k]);
      if ((op == OP_AND) || (op == OP_OR) || (op == OP_XOR))
        total = total & {32'd0, element_mask(elem_type)};
      return total;
    end

    // FP fold inside each lane
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < 8; e++)
        partial[e] = fp_apply(elem_type, op, state.even[k][e], state.odd[k][e]);
      left  = fp_apply(elem_type, op, fp_apply(elem_type, op, partial[0], partial[1]),
                                      fp_apply(elem_type, op, partial[2], partial[3]));
      right = fp_apply(elem_type, op, fp_apply(elem_type, op, partial[4], partial[5]),
                                      fp_apply(elem_type, op, partial[6], partial[7]));
      lane_partial[k] = (elem_type == TYPE_BF16) ? fp_apply(elem_type, op, left, right) : left;
    end

    // FP fold across lanes
    left  = fp_apply(elem_type, op, lane_partial[0], lane_partial[1]);
    right = fp_apply(elem_type, op, lane_partial[2], lane_partial[3]);
    return {32'd0, fp_apply(elem_type, op, left, right)};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
