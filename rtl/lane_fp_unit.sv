// FP compute lanes for MAP and REDUCE lines, with the REDUCE accumulators of both command sets.
module lane_fp_unit
  import ncc_pkg::*;
#(
  localparam int SLOT_BITS = 32 * FP_LANES,    // bits of a line done in one cycle
  localparam int SLOTS     = FP_CYCLES_PER_LINE
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FP line one cycle ahead of the operand registers
  input  logic                 next_valid,
  input  logic                 next_reduce,
  input  logic                 next_first,
  input  logic                 next_parity,
  input  logic                 next_set,
  input  logic                 next_bf16,
  input  logic                 next_max,

  // operands of the line
  input  logic [127:0]         a_line,
  input  logic [127:0]         b_line,

  // MAP result, one slot a cycle from the cycle after the line
  output logic [SLOT_BITS-1:0] map_result,

  // accumulator read for the fold
  input  logic                 fold_set,
  input  logic                 fold_slot,
  output logic [SLOT_BITS-1:0] fold_even,
  output logic [SLOT_BITS-1:0] fold_odd
);

  function automatic logic [31:0] identity(input logic bf16, input logic is_max);
    if (is_max) begin
      return bf16 ? 32'hff80ff80 : 32'hff800000;
    end
    return bf16 ? 32'h80008000 : 32'h80000000;
  endfunction

  // LINE REGISTERS
  // The operand of each lane is picked by a one-hot select that is decoded a cycle early.
  logic       line_valid;
  logic       line_reduce;
  logic       line_bf16;
  logic       line_max;
  logic       line_set;
  logic       line_parity;
  logic       line_pick_b;
  logic [3:0] line_pick_acc;     // set * 2 + parity

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      line_reduce <= next_reduce;
      line_bf16   <= next_bf16;
      line_max    <= next_max;
      line_set    <= next_set;
      line_parity <= next_parity;
      line_pick_b <= ~next_reduce;
      for (int i = 0; i < 4; i++) begin
        line_pick_acc[i] <= next_reduce && ({next_set, next_parity} == 2'(i));
      end
    end
  end

  // SLOT SEQUENCE
  // With two lanes the upper half of a line is held and done in the next cycle.
  logic                 slot_valid;
  logic                 slot_reduce;
  logic                 slot_bf16;
  logic                 slot_max;
  logic                 slot_set;
  logic                 slot_parity;
  logic                 slot_index;
  logic                 slot_pick_b;
  logic [3:0]           slot_pick_acc;
  logic [SLOT_BITS-1:0] slot_a;
  logic [SLOT_BITS-1:0] slot_b;
  logic [SLOT_BITS-1:0] slot_acc [4];

  if (SLOTS == 1) begin : g_whole
    assign slot_valid    = line_valid;
    assign slot_reduce   = line_reduce;
    assign slot_bf16     = line_bf16;
    assign slot_max      = line_max;
    assign slot_set      = line_set;
    assign slot_parity   = line_parity;
    assign slot_index    = 1'b0;
    assign slot_pick_b   = line_pick_b;
    assign slot_pick_acc = line_pick_acc;
    assign slot_a        = a_line;
    assign slot_b        = b_line;
  end else begin : g_halves
    logic        upper_valid;
    logic        upper_reduce;
    logic        upper_bf16;
    logic        upper_max;
    logic        upper_set;
    logic        upper_parity;
    logic        upper_pick_b;
    logic [3:0]  upper_pick_acc;
    logic        upper_clk;
    logic [63:0] upper_a;
    logic [63:0] upper_b;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_valid <= 1'b0;
      end else begin
        upper_valid <= line_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (line_valid) begin
        upper_reduce   <= line_reduce;
        upper_bf16     <= line_bf16;
        upper_max      <= line_max;
        upper_set      <= line_set;
        upper_parity   <= line_parity;
        upper_pick_b   <= line_pick_b;
        upper_pick_acc <= line_pick_acc;
      end
    end

    ncc_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (line_valid),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_a <= a_line[127:64];
      upper_b <= b_line[127:64];
    end

    assign slot_valid    = line_valid | upper_valid;
    assign slot_index    = upper_valid;
    assign slot_reduce   = upper_valid ? upper_reduce : line_reduce;
    assign slot_bf16     = upper_valid ? upper_bf16 : line_bf16;
    assign slot_max      = upper_valid ? upper_max : line_max;
    assign slot_set      = upper_valid ? upper_set : line_set;
    assign slot_parity   = upper_valid ? upper_parity : line_parity;
    assign slot_pick_b   = upper_valid ? upper_pick_b : line_pick_b;
    assign slot_pick_acc = upper_valid ? upper_pick_acc : line_pick_acc;
    assign slot_a        = upper_valid ? upper_a : a_line[63:0];
    assign slot_b        = upper_valid ? upper_b : b_line[63:0];
  end

  // LANES
  logic [SLOT_BITS-1:0] lane_b;
  logic [SLOT_BITS-1:0] lane_result;

  always_comb begin
    lane_b = {SLOT_BITS{slot_pick_b}} & slot_b;
    for (int i = 0; i < 4; i++) begin
      lane_b = lane_b | ({SLOT_BITS{slot_pick_acc[i]}} & slot_acc[i]);
    end
  end

  for (genvar k = 0; k < FP_LANES; k++) begin : g_lane
    ncc_fp_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (slot_valid),
      .bf16    (slot_bf16),
      .op_max  (slot_max),
      .a       (slot_a[32*k +: 32]),
      .b       (lane_b[32*k +: 32]),
      .result  (lane_result[32*k +: 32])
    );
  end

  assign map_result = lane_result;

  // ACCUMULATORS
  // accumulator[set][parity][slot]. The first line of a command loads the identity into
  // both parities of its set a cycle ahead, so the set must be free by then: its previous
  // command has sent its partial before this one issues.
  logic done_reduce;
  logic done_set;
  logic done_parity;
  logic done_index;
  logic start_set [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_reduce <= 1'b0;
    end else begin
      done_reduce <= slot_valid & slot_reduce;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      done_set    <= slot_set;
      done_parity <= slot_parity;
      done_index  <= slot_index;
    end
  end

  assign start_set[0] = next_valid & next_reduce & next_first & ~next_set;
  assign start_set[1] = next_valid & next_reduce & next_first & next_set;

  logic [SLOT_BITS-1:0] accumulator [2][2][SLOTS];

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar p = 0; p < 2; p++) begin : g_parity
      for (genvar h = 0; h < SLOTS; h++) begin : g_slot
        logic                 update;
        logic                 acc_clk;
        logic [SLOT_BITS-1:0] value;

        assign update = done_reduce && (done_set == s) && (done_parity == p) && (done_index == h);

        ncc_clock_gate u_acc_gate (
          .clk       (clk),
          .enable    (update | start_set[s]),
          .scan_en   (scan_en),
          .gated_clk (acc_clk)
        );

        always_ff @(posedge acc_clk) begin
          value <= start_set[s] ? {FP_LANES{identity(next_bf16, next_max)}} : lane_result;
        end

        assign accumulator[s][p][h] = value;
      end

      if (SLOTS == 1) begin : g_pick_whole
        assign slot_acc[2*s + p] = accumulator[s][p][0];
      end else begin : g_pick_halves
        assign slot_acc[2*s + p] = slot_index ? accumulator[s][p][SLOTS-1] : accumulator[s][p][0];
      end
    end
  end

  // FOLD READ
  logic fold_index;

  assign fold_index = (SLOTS == 1) ? 1'b0 : fold_slot;
  assign fold_even  = accumulator[fold_set][0][fold_index];
  assign fold_odd   = accumulator[fold_set][1][fold_index];

endmodule
