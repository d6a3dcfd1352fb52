// REDUCE fold: the even and odd accumulators, then the elements in a fixed tree, one level after another.
module lane_fold
  import ncc_pkg::*;
#(
  localparam int SLOT_BITS = 32 * FP_LANES,
  localparam int SLOTS     = FP_CYCLES_PER_LINE,
  localparam int LAST      = 6 + FP_CYCLES_PER_LINE    // stage of the result, counted from start
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // one token a command, in the cycle after the last line's accumulator update
  input  logic                 start,
  input  logic                 start_set,
  input  logic                 start_fp,
  input  logic                 start_bf16,
  input  logic                 start_max,

  // accumulator read
  output logic                 read_set,
  output logic                 read_slot,
  input  logic [SLOT_BITS-1:0] read_even,
  input  logic [SLOT_BITS-1:0] read_odd,

  // token at the last stage, with the FP value
  output logic                 done,
  output logic                 done_set,
  output logic                 done_fp,
  output logic [63:0]          done_value
);

  // Two 16-bit halves of a 64-bit word pair up as (0, 1) and (2, 3) in BF16, the two words in FP32.
  function automatic logic [63:0] pair_up(input logic [63:0] word, input logic bf16);
    if (bf16) begin
      return {word[63:48], word[31:16], word[47:32], word[15:0]};
    end
    return word;
  endfunction

  // TOKENS
  // token_*[k] describes the command at stage k; stage 0 is the start input itself.
  logic token_valid [LAST+1];
  logic token_set   [LAST+1];
  logic token_fp    [LAST+1];
  logic token_bf16  [LAST+1];
  logic token_max   [LAST+1];
  logic held_valid  [1:LAST];
  logic held_set    [1:LAST];
  logic held_fp     [1:LAST];
  logic held_bf16   [1:LAST];
  logic held_max    [1:LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= LAST; k++) begin
        held_valid[k] <= 1'b0;
      end
    end else begin
      for (int k = 1; k <= LAST; k++) begin
        held_valid[k] <= token_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= LAST; k++) begin
      held_set[k]  <= token_set[k-1];
      held_fp[k]   <= token_fp[k-1];
      held_bf16[k] <= token_bf16[k-1];
      held_max[k]  <= token_max[k-1];
    end
  end

  always_comb begin
    token_valid[0] = start;
    token_set[0]   = start_set;
    token_fp[0]    = start_fp;
    token_bf16[0]  = start_bf16;
    token_max[0]   = start_max;
    for (int k = 1; k <= LAST; k++) begin
      token_valid[k] = held_valid[k];
      token_set[k]   = held_set[k];
      token_fp[k]    = held_fp[k];
      token_bf16[k]  = held_bf16[k];
      token_max[k]   = held_max[k];
    end
  end

  // An adder level works at stage k of an FP token.
  logic busy [LAST+1];

  always_comb begin
    for (int k = 0; k <= LAST; k++) begin
      busy[k] = token_valid[k] & token_fp[k];
    end
  end

  // LEVEL 0: EVEN WITH ODD
  // The second slot of a two-lane build reads one cycle later, from the token one stage on.
  logic                 p_enable;
  logic                 p_bf16;
  logic                 p_max;
  logic [SLOT_BITS-1:0] p_result;
  logic [127:0]         p_value;

  if (SLOTS == 1) begin : g_p_whole
    assign read_slot = 1'b0;
    assign read_set  = token_set[0];
    assign p_enable  = busy[0];
    assign p_bf16    = token_bf16[0];
    assign p_max     = token_max[0];
  end else begin : g_p_halves
    assign read_slot = busy[1];
    assign read_set  = read_slot ? token_set[1] : token_set[0];
    assign p_enable  = busy[0] | busy[1];
    assign p_bf16    = read_slot ? token_bf16[1] : token_bf16[0];
    assign p_max     = read_slot ? token_max[1] : token_max[0];
  end

  for (genvar k = 0; k < FP_LANES; k++) begin : g_p_lane
    ncc_fp_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (p_enable),
      .bf16    (p_bf16),
      .op_max  (p_max),
      .a       (read_even[32*k +: 32]),
      .b       (read_odd[32*k +: 32]),
      .result  (p_result[32*k +: 32])
    );
  end

  for (genvar h = 0; h < SLOTS; h++) begin : g_p_store
    logic store_clk;

    ncc_clock_gate u_gate (
      .clk       (clk),
      .enable    (busy[h + 1]),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    logic [SLOT_BITS-1:0] value;

    always_ff @(posedge store_clk) begin
      value <= p_result;
    end

    assign p_value[SLOT_BITS*h +: SLOT_BITS] = value;
  end

  // LEVEL 1: ELEMENT PAIRS
  localparam int L1_LANES = FP_LANES / 2;
  localparam int L1_BITS  = 32 * L1_LANES;

  logic               l1_enable;
  logic               l1_bf16;
  logic               l1_max;
  logic [L1_BITS-1:0] l1_result;
  logic [63:0]        l1_value;
  logic [64*L1_LANES-1:0] l1_source;

  if (SLOTS == 1) begin : g_l1_whole
    assign l1_enable = busy[2];
    assign l1_bf16   = token_bf16[2];
    assign l1_max    = token_max[2];
    assign l1_source = p_value;
  end else begin : g_l1_halves
    assign l1_enable = busy[2] | busy[3];
    assign l1_bf16   = busy[3] ? token_bf16[3] : token_bf16[2];
    assign l1_max    = busy[3] ? token_max[3] : token_max[2];
    assign l1_source = busy[3] ? p_value[127:64] : p_value[63:0];
  end

  for (genvar j = 0; j < L1_LANES; j++) begin : g_l1_lane
    logic [63:0] operands;

    assign operands = pair_up(l1_source[64*j +: 64], l1_bf16);

    ncc_fp_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (l1_enable),
      .bf16    (l1_bf16),
      .op_max  (l1_max),
      .a       (operands[31:0]),
      .b       (operands[63:32]),
      .result  (l1_result[32*j +: 32])
    );
  end

  for (genvar h = 0; h < SLOTS; h++) begin : g_l1_store
    logic store_clk;

    ncc_clock_gate u_gate (
      .clk       (clk),
      .enable    (busy[h + 3]),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    logic [L1_BITS-1:0] value;

    always_ff @(posedge store_clk) begin
      value <= l1_result;
    end

    assign l1_value[L1_BITS*h +: L1_BITS] = value;
  end

  // LEVEL 2: PAIRS OF PAIRS
  localparam int L2_STAGE = 3 + SLOTS;

  logic [63:0] l2_operands;
  logic [31:0] l2_result;
  logic [31:0] l2_value;
  logic        l2_clk;

  assign l2_operands = pair_up(l1_value, token_bf16[L2_STAGE]);

  ncc_fp_lane u_l2_lane (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (busy[L2_STAGE]),
    .bf16    (token_bf16[L2_STAGE]),
    .op_max  (token_max[L2_STAGE]),
    .a       (l2_operands[31:0]),
    .b       (l2_operands[63:32]),
    .result  (l2_result)
  );

  ncc_clock_gate u_l2_gate (
    .clk       (clk),
    .enable    (busy[L2_STAGE + 1]),
    .scan_en   (scan_en),
    .gated_clk (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_value <= l2_result;
  end

  // LEVEL 3: BF16 HALVES, FP32 HELD
  localparam int L3_STAGE = L2_STAGE + 2;

  logic [15:0] l3_result;
  logic [31:0] fp32_value;
  logic        fp32_clk;

  ncc_fp_add #(
    .MANT_BITS (7)
  ) u_l3_add (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (busy[L3_STAGE] && token_bf16[L3_STAGE]),
    .op_max  (token_max[L3_STAGE]),
    .narrow  (1'b0),
    .a       (l2_value[15:0]),
    .b       (l2_value[31:16]),
    .result  (l3_result)
  );

  ncc_clock_gate u_fp32_gate (
    .clk       (clk),
    .enable    (busy[L3_STAGE] && !token_bf16[L3_STAGE]),
    .scan_en   (scan_en),
    .gated_clk (fp32_clk)
  );

  always_ff @(posedge fp32_clk) begin
    fp32_value <= l2_value;
  end

  // RESULT
  assign done       = token_valid[LAST];
  assign done_set   = token_set[LAST];
  assign done_fp    = token_fp[LAST];
  assign done_value = token_bf16[LAST] ? {48'h0, l3_result} : {32'h0, fp32_value};

endmodule
