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

  // token of the cycle before start
  input  logic                 next_start,
  input  logic                 next_set,
  input  logic                 next_fp,
  input  logic                 next_bf16,
  input  logic                 next_max,

  // one token a command, in the cycle after the last line's accumulator update
  input  logic                 start,
  input  logic                 start_set,
  input  logic                 start_fp,
  input  logic                 start_bf16,
  input  logic                 start_max,

  // accumulator read, one-hot by set * SLOTS + slot, for the cycle after
  output logic [2*SLOTS-1:0]   read_pick_next,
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
  // The second slot of a two-lane build is read one cycle later, for the token one stage on.
  // Read picks and lane controls of every level are registered a cycle ahead, a copy for each
  // lane, so that no held token flag has to choose them in the cycle of use.
  logic                 p_upper_next;
  logic                 p_set_next;
  logic                 p_enable;
  logic [FP_LANES-1:0]  p_bf16;
  logic [FP_LANES-1:0]  p_max;
  logic [SLOT_BITS-1:0] p_result;
  logic [SLOT_BITS-1:0] p_value;

  assign p_upper_next = (SLOTS > 1) && busy[0];
  assign p_set_next   = p_upper_next ? token_set[0] : next_set;

  always_comb begin
    for (int j = 0; j < 2*SLOTS; j++) begin
      read_pick_next[j] = (p_set_next == (j / SLOTS)) && ((SLOTS == 1) || (p_upper_next == (j % SLOTS)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_enable <= 1'b0;
    end else begin
      p_enable <= (next_start & next_fp) | p_upper_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FP_LANES; k++) begin
      p_bf16[k] <= p_upper_next ? token_bf16[0] : next_bf16;
      p_max[k]  <= p_upper_next ? token_max[0] : next_max;
    end
  end

  for (genvar k = 0; k < FP_LANES; k++) begin : g_p_lane
    ncc_fp_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (p_enable),
      .bf16    (p_bf16[k]),
      .op_max  (p_max[k]),
      .a       (read_even[32*k +: 32]),
      .b       (read_odd[32*k +: 32]),
      .result  (p_result[32*k +: 32])
    );
  end

  // Level 1 takes the slots of a token in turn, so one register holds both and needs no pick.
  logic p_clk;

  ncc_clock_gate u_p_gate (
    .clk       (clk),
    .enable    (busy[1] | ((SLOTS > 1) && busy[2])),
    .scan_en   (scan_en),
    .gated_clk (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_value <= p_result;
  end

  // LEVEL 1: ELEMENT PAIRS
  localparam int L1_LANES = FP_LANES / 2;
  localparam int L1_BITS  = 32 * L1_LANES;

  logic                   l1_upper_next;
  logic                   l1_enable;
  logic [L1_LANES-1:0]    l1_pair_bf16;     // copy of l1_bf16 for the pair swap
  logic [L1_LANES-1:0]    l1_bf16;
  logic [L1_LANES-1:0]    l1_max;
  logic [L1_BITS-1:0]     l1_result;
  logic [63:0]            l1_value;

  assign l1_upper_next = (SLOTS > 1) && busy[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_enable <= 1'b0;
    end else begin
      l1_enable <= busy[1] | l1_upper_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < L1_LANES; j++) begin
      l1_pair_bf16[j] <= l1_upper_next ? token_bf16[2] : token_bf16[1];
      l1_bf16[j]      <= l1_upper_next ? token_bf16[2] : token_bf16[1];
      l1_max[j]       <= l1_upper_next ? token_max[2] : token_max[1];
    end
  end

  for (genvar j = 0; j < L1_LANES; j++) begin : g_l1_lane
    logic [63:0] operands;

    assign operands = pair_up(p_value[64*j +: 64], l1_pair_bf16[j]);

    ncc_fp_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (l1_enable),
      .bf16    (l1_bf16[j]),
      .op_max  (l1_max[j]),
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
  logic        l2_bf16;     // copy of token_bf16[L2_STAGE] for the lane

  always_ff @(posedge clk) begin
    l2_bf16 <= token_bf16[L2_STAGE-1];
  end

  assign l2_operands = pair_up(l1_value, token_bf16[L2_STAGE]);

  ncc_fp_lane u_l2_lane (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (busy[L2_STAGE]),
    .bf16    (l2_bf16),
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
