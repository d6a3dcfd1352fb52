// Lane partition: operand and result buffers, integer and FP compute, and the REDUCE partial.
module ncc_lane
  import ncc_pkg::*;
(
  input  logic         core_clk,
  input  logic         lane_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         stage_valid,
  input  logic         stage_target,
  input  logic [6:0]   stage_index,
  input  logic [127:0] stage_data,

  input  logic         issue_valid,
  input  logic         issue_reduce,
  input  logic [2:0]   issue_type,
  input  logic [3:0]   issue_op,
  input  logic         issue_scalar_en,
  input  logic [31:0]  issue_scalar,
  input  logic [6:0]   issue_index,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic         issue_parity,

  input  logic         drain_valid,
  input  logic [6:0]   drain_index,
  output logic [127:0] drain_data,

  output logic         part_valid,
  output logic [63:0]  part_data
);

  localparam int SLOT_BITS = 32 * FP_LANES;

  // Scan chains are stitched by the flow, and test_mode only matters at the top.
  assign scan_out = 4'b0000;

  // EDGE REGISTERS
  logic         reset_n;
  logic         stage_take;
  logic         issue_take;
  logic         drain_take;
  logic         stage_target_q;
  logic [6:0]   stage_index_q;
  logic [127:0] stage_data_q;
  logic         issue_reduce_q;
  logic [2:0]   issue_type_q;
  logic [3:0]   issue_op_q;
  logic         issue_scalar_en_q;
  logic [31:0]  issue_scalar_q;
  logic [6:0]   issue_index_q;
  logic         issue_first_q;
  logic         issue_last_q;
  logic         issue_parity_q;
  logic [6:0]   drain_index_q;

  always_ff @(posedge core_clk) begin
    reset_n <= lane_rst_n;
  end

  // The valid flops are qualified by the registered reset rather than cleared by it,
  // so that a transfer in the first cycle after lane_rst_n rises is taken.
  logic stage_valid_q;
  logic issue_valid_q;
  logic drain_valid_q;

  always_ff @(posedge core_clk) begin
    stage_valid_q <= stage_valid;
    issue_valid_q <= issue_valid;
    drain_valid_q <= drain_valid;
  end

  assign stage_take = stage_valid_q & reset_n;
  assign issue_take = issue_valid_q & reset_n;
  assign drain_take = drain_valid_q & reset_n;

  // Every input pin goes straight to a flop. The control flops load every cycle and are read only
  // with their valid, and the data flops sit behind a clock gate that the valid pin enables.
  logic stage_data_clk;
  logic issue_scalar_clk;

  ncc_clock_gate u_stage_data_gate (
    .clk       (core_clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_data_clk)
  );

  ncc_clock_gate u_issue_scalar_gate (
    .clk       (core_clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (issue_scalar_clk)
  );

  always_ff @(posedge stage_data_clk) begin
    stage_data_q <= stage_data;
  end

  always_ff @(posedge issue_scalar_clk) begin
    issue_scalar_q <= issue_scalar;
  end

  always_ff @(posedge core_clk) begin
    stage_target_q    <= stage_target;
    stage_index_q     <= stage_index;
    issue_reduce_q    <= issue_reduce;
    issue_type_q      <= issue_type;
    issue_op_q        <= issue_op;
    issue_scalar_en_q <= issue_scalar_en;
    issue_index_q     <= issue_index;
    issue_first_q     <= issue_first;
    issue_last_q      <= issue_last;
    issue_parity_q    <= issue_parity;
    drain_index_q     <= drain_index;
  end

  // COMMAND SET
  // Each REDUCE command takes the other accumulator set from the one before it.
  logic current_set;
  logic line_set;

  assign line_set = issue_first_q ? ~current_set : current_set;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      current_set <= 1'b0;
    end else if (issue_take && issue_reduce_q) begin
      current_set <= line_set;
    end
  end

  // BUFFERS
  logic         operand_write;
  logic         result_stage_write;
  logic         result_map_write;
  logic         result_read;
  logic [127:0] operand_read_data;
  logic [127:0] result_read_data;
  logic [6:0]   map_write_index;
  logic [127:0] map_write_data;

  assign operand_write      = stage_take & ~stage_target_q;
  assign result_stage_write = stage_take & stage_target_q;
  assign result_read        = drain_take | (issue_take & ~issue_reduce_q & ~issue_scalar_en_q);

  ncc_buffer_ram u_operand_buffer (
    .clk          (core_clk),
    .write_enable (operand_write),
    .write_index  (stage_index_q),
    .write_data   (stage_data_q),
    .read_enable  (issue_take),
    .read_index   (issue_index_q),
    .read_data    (operand_read_data)
  );

  ncc_buffer_ram u_result_buffer (
    .clk          (core_clk),
    .write_enable (result_stage_write | result_map_write),
    .write_index  (result_stage_write ? stage_index_q : map_write_index),
    .write_data   (result_stage_write ? stage_data_q : map_write_data),
    .read_enable  (result_read),
    .read_index   (drain_take ? drain_index_q : issue_index_q),
    .read_data    (result_read_data)
  );

  // ISSUE PIPELINE
  // Stage n holds the line that was at the pins n cycles before.
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        reduce2;
  logic        reduce3;
  logic        reduce4;
  logic        fp2;
  logic        fp3;
  logic        fp4;
  logic        bf16_2;
  logic        bf16_3;
  logic        bf16_4;
  logic        max2;
  logic        max3;
  logic        max4;
  logic        first2;
  logic        first3;
  logic        last2;
  logic        last3;
  logic        last4;
  logic        parity2;
  logic        set2;
  logic        set3;
  logic        set4;
  logic        scalar_en2;
  logic [2:0]  type2;
  logic [3:0]  op2;
  logic [6:0]  index2;
  logic [6:0]  index3;
  logic [6:0]  index4;
  logic [31:0] scalar2;
  logic [31:0] scalar_word;

  always_comb begin
    case (issue_type_q)
      TYPE_INT8:  scalar_word = {4{issue_scalar_q[7:0]}};
      TYPE_INT16,
      TYPE_BF16:  scalar_word = {2{issue_scalar_q[15:0]}};
      default:    scalar_word = issue_scalar_q;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid2 <= issue_take;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_take) begin
      reduce2    <= issue_reduce_q;
      fp2        <= is_fp(issue_type_q);
      bf16_2     <= (issue_type_q == TYPE_BF16);
      max2       <= (issue_op_q == OP_MAX);
      first2     <= issue_first_q;
      last2      <= issue_last_q;
      parity2    <= issue_parity_q;
      set2       <= line_set;
      scalar_en2 <= issue_scalar_en_q;
      type2      <= issue_type_q;
      op2        <= issue_op_q;
      index2     <= issue_index_q;
      scalar2    <= scalar_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (valid2) begin
      reduce3    <= reduce2;
      fp3        <= fp2;
      bf16_3     <= bf16_2;
      max3       <= max2;
      first3     <= first2;
      last3      <= last2;
      set3       <= set2;
      index3     <= index2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (valid3) begin
      reduce4 <= reduce3;
      fp4     <= fp3;
      bf16_4  <= bf16_3;
      max4    <= max3;
      last4   <= last3;
      set4    <= set3;
      index4  <= index3;
    end
  end

  // READ DATA
  // B of a MAP is the scalar or the result buffer word. Drains keep a register of their own,
  // because a drain may come in the cycle of a scalar MAP.
  logic         drain2;
  logic         drain3;
  logic         operand_clk;
  logic         b_clk;
  logic         drain_clk;
  logic [127:0] a_line;
  logic [127:0] b_line;
  logic [127:0] drain_line;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drain2 <= 1'b0;
      drain3 <= 1'b0;
    end else begin
      drain2 <= drain_take;
      drain3 <= drain2;
    end
  end

  ncc_clock_gate u_operand_gate (
    .clk       (core_clk),
    .enable    (valid2),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  ncc_clock_gate u_b_gate (
    .clk       (core_clk),
    .enable    (valid2 & ~reduce2),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  ncc_clock_gate u_drain_gate (
    .clk       (core_clk),
    .enable    (drain2),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_line <= operand_read_data;
  end

  always_ff @(posedge b_clk) begin
    b_line <= scalar_en2 ? {4{scalar2}} : result_read_data;
  end

  always_ff @(posedge drain_clk) begin
    drain_line <= result_read_data;
  end

  // INTEGER MAP
  logic [8:0]   alu_select;
  logic [3:0]   alu_subtract;
  logic         alu_width8;
  logic         alu_width16;
  logic [127:0] alu_result;

  always_ff @(posedge core_clk) begin
    if (valid2) begin
      for (int i = 0; i < 9; i++) begin
        alu_select[i] <= (op2 == 4'(i));
      end
      for (int w = 0; w < 4; w++) begin
        alu_subtract[w] <= (op2 != OP_ADD);
      end
      alu_width8  <= (type2 == TYPE_INT8);
      alu_width16 <= (type2 == TYPE_INT16);
    end
  end

  lane_int_alu u_int_alu (
    .op_select (alu_select),
    .subtract  (alu_subtract),
    .width8    (alu_width8),
    .width16   (alu_width16),
    .a         (a_line),
    .b         (b_line),
    .result    (alu_result)
  );

  // FP LANES
  logic [SLOT_BITS-1:0]            fp_result;
  logic [2*FP_CYCLES_PER_LINE-1:0] fold_pick_next;
  logic [SLOT_BITS-1:0] fold_even;
  logic [SLOT_BITS-1:0] fold_odd;

  lane_fp_unit u_fp_unit (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .next_valid     (valid2 & fp2),
    .next_reduce    (reduce2),
    .next_first     (first2),
    .next_parity    (parity2),
    .next_set       (set2),
    .next_bf16      (bf16_2),
    .next_max       (max2),
    .a_line         (a_line),
    .b_line         (b_line),
    .map_result     (fp_result),
    .fold_pick_next (fold_pick_next),
    .fold_even      (fold_even),
    .fold_odd       (fold_odd)
  );

  // RESULT WRITE
  // Every MAP result is written in the cycle t+7 after its issue at the pins, for every type,
  // so that a drain at t+8 sees it. A stage write reaches the buffer at s+1, so the two writes
  // meet only for s = t+6, which the hub keeps free.
  logic         map5;
  logic         map6;
  logic         map7;
  logic [6:0]   index5;
  logic [6:0]   index6;
  logic [6:0]   index7;
  logic         result4_clk;
  logic         result5_clk;
  logic         result6_clk;
  logic         result7_clk;
  logic [127:0] result4;
  logic [127:0] result5;
  logic [127:0] result6;
  logic [127:0] result7;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      map5 <= 1'b0;
      map6 <= 1'b0;
      map7 <= 1'b0;
    end else begin
      map5 <= valid4 & ~reduce4;
      map6 <= map5;
      map7 <= map6;
    end
  end

  always_ff @(posedge core_clk) begin
    index5 <= index4;
    index6 <= index5;
    index7 <= index6;
  end

  ncc_clock_gate u_result4_gate (.clk(core_clk), .enable(valid3 & ~reduce3 & ~fp3), .scan_en(scan_en), .gated_clk(result4_clk));
  ncc_clock_gate u_result5_gate (.clk(core_clk), .enable(valid4 & ~reduce4), .scan_en(scan_en), .gated_clk(result5_clk));
  ncc_clock_gate u_result6_gate (.clk(core_clk), .enable(map5), .scan_en(scan_en), .gated_clk(result6_clk));
  ncc_clock_gate u_result7_gate (.clk(core_clk), .enable(map6), .scan_en(scan_en), .gated_clk(result7_clk));

  always_ff @(posedge result4_clk) begin
    result4 <= alu_result;
  end

  always_ff @(posedge result5_clk) begin
    result5 <= fp4 ? {FP_CYCLES_PER_LINE{fp_result}} : result4;
  end

  // With two FP lanes the upper half of an FP line comes one cycle after the lower half.
  if (FP_CYCLES_PER_LINE == 1) begin : g_result6_whole
    always_ff @(posedge result6_clk) begin
      result6 <= result5;
    end
  end else begin : g_result6_halves
    logic fp5;

    always_ff @(posedge core_clk) begin
      fp5 <= fp4;
    end

    always_ff @(posedge result6_clk) begin
      result6 <= fp5 ? {fp_result, result5[63:0]} : result5;
    end
  end

  always_ff @(posedge result7_clk) begin
    result7 <= result6;
  end

  assign result_map_write = map7;
  assign map_write_index  = index7;
  assign map_write_data   = result7;

  // INTEGER REDUCE
  logic        fold_done;
  logic        fold_done_set;
  logic        fold_done_fp;
  logic [63:0] fold_value;
  logic [63:0] int_partial;

  lane_int_reduce u_int_reduce (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .next_valid (valid2 & reduce2 & ~fp2),
    .next_type  (type2),
    .next_op    (op2),
    .line_valid (valid3 & reduce3 & ~fp3),
    .line_first (first3),
    .line_set   (set3),
    .a_line     (a_line),
    .read_set   (fold_done_set),
    .partial    (int_partial)
  );

  // FOLD
  // The token leaves stage 4 with the last line, when its accumulators are complete.
  logic fold_next;
  logic fold_start;
  logic fold_start_set;
  logic fold_start_fp;
  logic fold_start_bf16;
  logic fold_start_max;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fold_start <= 1'b0;
    end else begin
      fold_start <= fold_next;
    end
  end

  assign fold_next = valid4 & reduce4 & last4;

  always_ff @(posedge core_clk) begin
    fold_start_set  <= set4;
    fold_start_fp   <= fp4;
    fold_start_bf16 <= bf16_4;
    fold_start_max  <= max4;
  end

  lane_fold u_fold (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .next_start     (fold_next),
    .next_set       (set4),
    .next_fp        (fp4),
    .next_bf16      (bf16_4),
    .next_max       (max4),
    .start          (fold_start),
    .start_set      (fold_start_set),
    .start_fp       (fold_start_fp),
    .start_bf16     (fold_start_bf16),
    .start_max      (fold_start_max),
    .read_pick_next (fold_pick_next),
    .read_even      (fold_even),
    .read_odd       (fold_odd),
    .done           (fold_done),
    .done_set       (fold_done_set),
    .done_fp        (fold_done_fp),
    .done_value     (fold_value)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= fold_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fold_done) begin
      part_data <= fold_done_fp ? fold_value : int_partial;
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain3) begin
      drain_data <= drain_line;
    end
  end

  // HUB RULES
  a_drain_port : assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1)
    !(drain_take && issue_take && !issue_reduce_q && !issue_scalar_en_q));

  a_write_port : assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1)
    !(result_stage_write && result_map_write));

  a_fp_spacing : assert property (@(posedge core_clk) disable iff (reset_n !== 1'b1)
    !(FP_CYCLES_PER_LINE == 2 && valid3 && fp3 && valid4 && fp4));

endmodule
