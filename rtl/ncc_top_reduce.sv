// Top reduction: folds the four lane partials of a REDUCE as (L0 op L1) op (L2 op L3).
module ncc_top_reduce
  import ncc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PARTIALS
  input  logic         part_valid,
  input  logic [63:0]  part_data [LANES],
  input  logic [2:0]   part_slot,
  input  logic         part_drop,
  input  logic         part_fp,
  input  logic         part_bf16,
  input  logic [3:0]   part_op,

  // RESULT
  output logic         result_valid,
  output logic [2:0]   result_slot,
  output logic [63:0]  result_data
);

  // Both folds take four cycles after the input register, so results leave in order.

  // INTEGER OPERATION
  // A fold is split over two cycles. The first adds the two halves apart and compares, and the
  // second carries into the high half or, for the minimum and maximum, takes b in place of a.
  function automatic logic a_below(input logic [63:0] a, input logic [63:0] b);
    logic high_less;
    logic high_equal;
    logic low_less;
    high_less  = $signed(a[63:32]) < $signed(b[63:32]);
    high_equal = a[63:32] == b[63:32];
    low_less   = a[31:0] < b[31:0];
    return high_less || (high_equal && low_less);
  endfunction

  function automatic logic [63:0] fold_lead(input logic [3:0] op, input logic [63:0] a, input logic [63:0] b);
    case (op)
      OP_MIN,
      OP_MAX:  return a;
      OP_AND:  return a & b;
      OP_OR:   return a | b;
      OP_XOR:  return a ^ b;
      default: return {a[63:32] + b[63:32], a[31:0] + b[31:0]};
    endcase
  endfunction

  function automatic logic fold_take(input logic [3:0] op, input logic [63:0] a, input logic [63:0] b);
    case (op)
      OP_MIN:  return !a_below(a, b);
      OP_MAX:  return a_below(a, b);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic fold_carry(input logic [3:0] op, input logic [63:0] a, input logic [63:0] b);
    logic [32:0] low_sum;
    low_sum = {1'b0, a[31:0]} + {1'b0, b[31:0]};
    case (op)
      OP_MIN,
      OP_MAX,
      OP_AND,
      OP_OR,
      OP_XOR:  return 1'b0;
      default: return low_sum[32];
    endcase
  endfunction

  function automatic logic [63:0] fold_finish(input logic take, input logic carry, input logic [63:0] lead,
                                              input logic [63:0] b);
    return take ? b : {lead[63:32] + 32'(carry), lead[31:0]};
  endfunction

  // FLOATING-POINT OPERANDS
  // A BF16 value travels in the top half of an FP32 frame and is rounded to 8 significant bits.
  function automatic logic [31:0] frame(input logic bf16, input logic [31:0] value);
    return bf16 ? {value[15:0], 16'h0000} : value;
  endfunction

  // INPUT REGISTER
  // The partials come from the lane port registers across the hub, so they are registered here
  // before any fold logic. BF16 operands are framed on the way in, which is safe for integer
  // partials because only a BF16 command sets part_bf16.
  logic        held_valid;
  logic [63:0] held_data [LANES];
  logic [2:0]  held_slot;
  logic        held_fp;
  logic        held_bf16;
  logic [3:0]  held_op;
  logic        held_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= part_valid && !part_drop;
    end
  end

  ncc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (part_valid && !part_drop),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int k = 0; k < LANES; k++) begin
      held_data[k] <= {part_data[k][63:32], frame(part_bf16, part_data[k][31:0])};
    end
    held_slot <= part_slot;
    held_fp   <= part_fp;
    held_bf16 <= part_bf16;
    held_op   <= part_op;
  end

  // TAG PIPELINE
  logic [3:0] stage_valid;
  logic [2:0] stage_slot [4];
  logic [3:0] stage_fp;
  logic [3:0] stage_bf16;
  logic [3:0] stage_op   [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], held_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0] <= held_slot;
    stage_fp[0]   <= held_fp;
    stage_bf16[0] <= held_bf16;
    stage_op[0]   <= held_op;
    for (int s = 1; s < 4; s++) begin
      stage_slot[s] <= stage_slot[s-1];
      stage_fp[s]   <= stage_fp[s-1];
      stage_bf16[s] <= stage_bf16[s-1];
      stage_op[s]   <= stage_op[s-1];
    end
  end

  // FLOATING-POINT PAIRS
  logic        fp_pair;
  logic [31:0] fp_low;
  logic [31:0] fp_high;
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic        pair_clk;

  assign fp_pair = held_valid && held_fp;

  ncc_fp_add #(
    .MANT_BITS (23)
  ) u_fp_low (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fp_pair),
    .op_max  (held_op == OP_MAX),
    .narrow  (held_bf16),
    .a       (held_data[0][31:0]),
    .b       (held_data[1][31:0]),
    .result  (fp_low)
  );

  ncc_fp_add #(
    .MANT_BITS (23)
  ) u_fp_high (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fp_pair),
    .op_max  (held_op == OP_MAX),
    .narrow  (held_bf16),
    .a       (held_data[2][31:0]),
    .b       (held_data[3][31:0]),
    .result  (fp_high)
  );

  ncc_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (stage_valid[0] && stage_fp[0]),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_low  <= fp_low;
    pair_high <= fp_high;
  end

  // FLOATING-POINT FINAL
  logic [31:0] fp_final;
  logic [31:0] fp_result;
  logic        fp_result_clk;

  ncc_fp_add #(
    .MANT_BITS (23)
  ) u_fp_final (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage_valid[1] && stage_fp[1]),
    .op_max  (stage_op[1] == OP_MAX),
    .narrow  (stage_bf16[1]),
    .a       (pair_low),
    .b       (pair_high),
    .result  (fp_final)
  );

  ncc_clock_gate u_fp_result_gate (
    .clk       (clk),
    .enable    (stage_valid[2] && stage_fp[2]),
    .scan_en   (scan_en),
    .gated_clk (fp_result_clk)
  );

  always_ff @(posedge fp_result_clk) begin
    fp_result <= fp_final;
  end

  // INTEGER PAIRS
  // Index 0 folds L0 and L1, index 1 folds L2 and L3.
  logic [63:0] pair_lead  [2];
  logic [63:0] pair_b     [2];
  logic [1:0]  pair_take;
  logic [1:0]  pair_carry;
  logic [63:0] int_low;
  logic [63:0] int_high;
  logic        int_pair_clk;
  logic        int_pair_done_clk;

  ncc_clock_gate u_int_pair_gate (
    .clk       (clk),
    .enable    (held_valid && !held_fp),
    .scan_en   (scan_en),
    .gated_clk (int_pair_clk)
  );

  always_ff @(posedge int_pair_clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_lead[p]  <= fold_lead(held_op, held_data[2*p], held_data[2*p+1]);
      pair_b[p]     <= held_data[2*p+1];
      pair_take[p]  <= fold_take(held_op, held_data[2*p], held_data[2*p+1]);
      pair_carry[p] <= fold_carry(held_op, held_data[2*p], held_data[2*p+1]);
    end
  end

  ncc_clock_gate u_int_pair_done_gate (
    .clk       (clk),
    .enable    (stage_valid[0] && !stage_fp[0]),
    .scan_en   (scan_en),
    .gated_clk (int_pair_done_clk)
  );

  always_ff @(posedge int_pair_done_clk) begin
    int_low  <= fold_finish(pair_take[0], pair_carry[0], pair_lead[0], pair_b[0]);
    int_high <= fold_finish(pair_take[1], pair_carry[1], pair_lead[1], pair_b[1]);
  end

  // INTEGER FINAL
  logic [63:0] final_lead;
  logic [63:0] final_b;
  logic        final_take;
  logic        final_carry;
  logic [63:0] int_result;
  logic        int_final_clk;
  logic        int_result_clk;

  ncc_clock_gate u_int_final_gate (
    .clk       (clk),
    .enable    (stage_valid[1] && !stage_fp[1]),
    .scan_en   (scan_en),
    .gated_clk (int_final_clk)
  );

  always_ff @(posedge int_final_clk) begin
    final_lead  <= fold_lead(stage_op[1], int_low, int_high);
    final_b     <= int_high;
    final_take  <= fold_take(stage_op[1], int_low, int_high);
    final_carry <= fold_carry(stage_op[1], int_low, int_high);
  end

  ncc_clock_gate u_int_result_gate (
    .clk       (clk),
    .enable    (stage_valid[2] && !stage_fp[2]),
    .scan_en   (scan_en),
    .gated_clk (int_result_clk)
  );

  always_ff @(posedge int_result_clk) begin
    int_result <= fold_finish(final_take, final_carry, final_lead, final_b);
  end

  // RESULT
  // The result is selected after its registers to keep the select off the end of the FP adder.
  always_comb begin
    if (!stage_fp[3]) begin
      result_data = int_result;
    end else if (stage_bf16[3]) begin
      result_data = {48'd0, fp_result[31:16]};
    end else begin
      result_data = {32'd0, fp_result};
    end
  end

  assign result_valid = stage_valid[3];
  assign result_slot  = stage_slot[3];

endmodule
