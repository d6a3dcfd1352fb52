// FP adder lane: one FP32 or two BF16 adds or maxes a cycle, two stages deep.
module ncc_fp_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        bf16,      // two BF16 elements in place of one FP32
  input  logic        op_max,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result     // one cycle after the operands
);

  // OPERAND PLACEMENT
  // In BF16 mode the wide adder takes the high element, which already sits in the top half
  // of an FP32 frame, and the narrow adder takes the low element.
  logic [31:0] wide_a;
  logic [31:0] wide_b;
  logic [31:0] wide_result;
  logic [15:0] narrow_result;
  logic        bf16_q;

  assign wide_a = {a[31:16], a[15:0] & {16{~bf16}}};
  assign wide_b = {b[31:16], b[15:0] & {16{~bf16}}};

  ncc_fp_add #(
    .MANT_BITS (23)
  ) u_wide (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable),
    .op_max  (op_max),
    .narrow  (bf16),
    .a       (wide_a),
    .b       (wide_b),
    .result  (wide_result)
  );

  ncc_fp_add #(
    .MANT_BITS (7)
  ) u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable & bf16),
    .op_max  (op_max),
    .narrow  (1'b0),
    .a       (a[15:0]),
    .b       (b[15:0]),
    .result  (narrow_result)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      bf16_q <= bf16;
    end
  end

  assign result = bf16_q ? {wide_result[31:16], narrow_result} : wide_result;

endmodule
