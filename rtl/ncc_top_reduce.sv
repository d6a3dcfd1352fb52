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

  // Integer and floating-point folds take the same five cycles, so results leave in order.

  // INTEGER OPERATION
  // The sum is built as two halves with a carry select and the signed compare from the two halves,
  // which keeps both off a 64-bit carry chain.
  function automatic logic [63:0] fold(input logic [3:0] op, input logic [63:0] a, input logic [63:0] b);
    logic [32:0] low_sum;
    logic [31:0] high_sum;
    logic [32:0] high_sum_carry;
    logic        high_less;
    logic        high_equal;
    logic        low_less;
    logic        a_less;
    low_sum        = {1'b0, a[31:0]} + {1'b0, b[31:0]};
    high_sum       = a[63:32] + b[63:32];
    high_sum_carry = {a[63:32], 1'b1} + {b[63:32], 1'b1};
    high_less      = $signed(a[63:32]) < $signed(b[63:32]);
    high_equal     = a[63:32] == b[63:32];
    low_less       = a[31:0] < b[31:0];
    a_less         = high_less || (high_equal && low_less);
    case (op)
      OP_MIN:  return a_less ? a : b;
      OP_MAX:  return a_less ? b : a;
      OP_AND:  return a & b;
      OP_OR:   return a | b;
      OP_XOR:  return a ^ b;
      default: return {low_sum[32] ? high_sum_carry[32:1] : high_sum, low_sum[31:0]};
    endcase
  endfunction

  // FLOATING-POINT OPERANDS
  // A BF16 value travels in the top half of an FP32 frame and is rounded to 8 significant bits.
  function automatic logic [31:0] frame(input logic bf16, input logic [31:0] value);
    return bf16 ? {value[15:0], 16'h0000} : value;
  endfunction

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
      stage_valid <= {stage_valid[2:0], part_valid && !part_drop};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0] <= part_slot;
    stage_fp[0]   <= part_fp;
    stage_bf16[0] <= part_bf16;
    stage_op[0]   <= part_op;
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

  assign fp_pair = part_valid && !part_drop && part_fp;

  ncc_fp_add #(
    .MANT_BITS (23)
  ) u_fp_low (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fp_pair),
    .op_max  (part_op == OP_MAX),
    .narrow  (part_bf16),
    .a       (frame(part_bf16, part_data[0][31:0])),
    .b       (frame(part_bf16, part_data[1][31:0])),
    .result  (fp_low)
  );

  ncc_fp_add #(
    .MANT_BITS (23)
  ) u_fp_high (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fp_pair),
    .op_max  (part_op == OP_MAX),
    .narrow  (part_bf16),
    .a       (frame(part_bf16, part_data[2][31:0])),
    .b       (frame(part_bf16, part_data[3][31:0])),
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

  // INTEGER FOLD
  // One fold a cycle, then a wait of one cycle, so an integer result comes out in step with a
  // floating-point one that started a cycle earlier.
  logic [63:0] int_low;
  logic [63:0] int_high;
  logic [63:0] int_final;
  logic [63:0] int_wait;
  logic        int_pair_clk;
  logic        int_final_clk;
  logic        int_wait_clk;

  ncc_clock_gate u_int_pair_gate (
    .clk       (clk),
    .enable    (part_valid && !part_drop && !part_fp),
    .scan_en   (scan_en),
    .gated_clk (int_pair_clk)
  );

  ncc_clock_gate u_int_final_gate (
    .clk       (clk),
    .enable    (stage_valid[0] && !stage_fp[0]),
    .scan_en   (scan_en),
    .gated_clk (int_final_clk)
  );

  ncc_clock_gate u_int_wait_gate (
    .clk       (clk),
    .enable    (stage_valid[1] && !stage_fp[1]),
    .scan_en   (scan_en),
    .gated_clk (int_wait_clk)
  );

  always_ff @(posedge int_pair_clk) begin
    int_low  <= fold(part_op, part_data[0], part_data[1]);
    int_high <= fold(part_op, part_data[2], part_data[3]);
  end

  always_ff @(posedge int_final_clk) begin
    int_final <= fold(stage_op[0], int_low, int_high);
  end

  always_ff @(posedge int_wait_clk) begin
    int_wait <= int_final;
  end

  // RESULT REGISTER
  logic result_clk;

  ncc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!stage_fp[2]) begin
      result_data <= int_wait;
    end else if (stage_bf16[2]) begin
      result_data <= {48'd0, fp_final[31:16]};
    end else begin
      result_data <= {32'd0, fp_final};
    end
  end

  assign result_valid = stage_valid[3];
  assign result_slot  = stage_slot[3];

endmodule
