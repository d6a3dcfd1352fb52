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

  // accumulator read for the fold, one-hot by set * SLOTS + slot, a cycle ahead
  input  logic [2*SLOTS-1:0]   fold_pick_next,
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

  // SLOT REGISTERS
  // The next slot is the upper half of the line in the line registers, else the lower half
  // of the next line. Its controls and operand picks are registered a cycle ahead, with a copy
  // for each lane, so that no single flop fans out to every operand bit of the lanes.
  logic take_upper;
  logic slot_load;

  assign take_upper = (SLOTS > 1) && line_valid;
  assign slot_load  = next_valid | take_upper;

  logic slot_valid;
  logic slot_reduce;
  logic slot_set;
  logic slot_parity;
  logic slot_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_load;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_reduce <= take_upper ? line_reduce : next_reduce;
      slot_set    <= take_upper ? line_set : next_set;
      slot_parity <= take_upper ? line_parity : next_parity;
      slot_index  <= take_upper;
    end
  end

  // LANE PICKS
  // pick_b[h] takes B half h, pick_acc[4*h + i] accumulator i (set * 2 + parity) of slot h.
  logic [FP_LANES-1:0]  lane_bf16;
  logic [FP_LANES-1:0]  lane_max;
  logic [FP_LANES-1:0]  lane_upper;
  logic [1:0]           lane_pick_b [FP_LANES];
  logic [4*SLOTS-1:0]   lane_pick_acc [FP_LANES];

  always_ff @(posedge clk) begin
    if (slot_load) begin
      for (int k = 0; k < FP_LANES; k++) begin
        lane_bf16[k]      <= take_upper ? line_bf16 : next_bf16;
        lane_max[k]       <= take_upper ? line_max : next_max;
        lane_upper[k]     <= take_upper;
        lane_pick_b[k][0] <= !take_upper && !next_reduce;
        lane_pick_b[k][1] <= take_upper && line_pick_b;
        for (int i = 0; i < 4; i++) begin
          lane_pick_acc[k][i] <= !take_upper && next_reduce && ({next_set, next_parity} == 2'(i));
          if (SLOTS > 1) begin
            lane_pick_acc[k][4*SLOTS-4+i] <= take_upper && line_pick_acc[i];
          end
        end
      end
    end
  end

  // SLOT OPERANDS
  logic [SLOT_BITS-1:0] a_high;
  logic [SLOT_BITS-1:0] b_high;
  logic [SLOT_BITS-1:0] accumulator [2][2][SLOTS];

  if (SLOTS == 1) begin : g_whole
    assign a_high = '0;
    assign b_high = '0;
  end else begin : g_halves
    logic upper_clk;

    ncc_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (line_valid),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      a_high <= a_line[127:64];
      b_high <= b_line[127:64];
    end
  end

  // LANES
  logic [SLOT_BITS-1:0] lane_result;

  for (genvar k = 0; k < FP_LANES; k++) begin : g_lane
    logic [31:0] a;
    logic [31:0] b;

    always_comb begin
      a = lane_upper[k] ? a_high[32*k +: 32] : a_line[32*k +: 32];
      b = ({32{lane_pick_b[k][0]}} & b_line[32*k +: 32]) | ({32{lane_pick_b[k][1]}} & b_high[32*k +: 32]);
      for (int h = 0; h < SLOTS; h++) begin
        for (int i = 0; i < 4; i++) begin
          b = b | ({32{lane_pick_acc[k][4*h + i]}} & accumulator[i / 2][i % 2][h][32*k +: 32]);
        end
      end
    end

    ncc_fp_lane u_lane (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (slot_valid),
      .bf16    (lane_bf16[k]),
      .op_max  (lane_max[k]),
      .a       (a),
      .b       (b),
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
    end
  end

  // FOLD READ
  // One pick copy for each lane and parity.
  logic [2*SLOTS-1:0] fold_pick [FP_LANES][2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < FP_LANES; k++) begin
      fold_pick[k][0] <= fold_pick_next;
      fold_pick[k][1] <= fold_pick_next;
    end
  end

  always_comb begin
    fold_even = '0;
    fold_odd  = '0;
    for (int k = 0; k < FP_LANES; k++) begin
      for (int j = 0; j < 2*SLOTS; j++) begin
        fold_even[32*k +: 32] = fold_even[32*k +: 32] | ({32{fold_pick[k][0][j]}} & accumulator[j / SLOTS][0][j % SLOTS][32*k +: 32]);
        fold_odd[32*k +: 32]  = fold_odd[32*k +: 32]  | ({32{fold_pick[k][1][j]}} & accumulator[j / SLOTS][1][j % SLOTS][32*k +: 32]);
      end
    end
  end

endmodule
