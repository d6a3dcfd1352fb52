// Integer REDUCE: folds each line to one value in four stages and accumulates it per command set.
module lane_int_reduce
  import ncc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         next_valid,   // decode of the line one cycle ahead
  input  logic [2:0]   next_type,
  input  logic [3:0]   next_op,
  input  logic         line_valid,   // an integer REDUCE line in a_line
  input  logic         line_first,
  input  logic         line_set,
  input  logic [127:0] a_line,
  input  logic         read_set,
  output logic [63:0]  partial       // accumulator of read_set
);

  // OP DECODE
  // Values are sign-extended for ADD, MIN and MAX and zero-extended for bitwise ops.
  logic [5:0] select;
  logic       subtract;
  logic       bitwise;
  logic       width8;
  logic       width16;

  always_ff @(posedge clk) begin
    if (next_valid) begin
      select[0] <= (next_op == OP_ADD);
      select[1] <= (next_op == OP_MIN);
      select[2] <= (next_op == OP_MAX);
      select[3] <= (next_op == OP_AND);
      select[4] <= (next_op == OP_OR);
      select[5] <= (next_op == OP_XOR);
      subtract  <= (next_op == OP_MIN) || (next_op == OP_MAX);
      bitwise   <= (next_op == OP_AND) || (next_op == OP_OR) || (next_op == OP_XOR);
      width8    <= (next_type == TYPE_INT8);
      width16   <= (next_type == TYPE_INT16);
    end
  end

  // STAGE 1: BYTE PAIRS
  // INT8 words leave this stage as two 10-bit byte-pair values, INT16 words as their two
  // extended halves and INT32 words as their value. The halves are folded in stage 2, which
  // has the time for it.
  logic [33:0] stage1_value [4];

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic [9:0]  byte_value [4];
    logic [9:0]  byte_pair [2];
    logic [16:0] half_value [2];

    for (genvar k = 0; k < 4; k++) begin : g_byte
      assign byte_value[k] = {{2{~bitwise & a_line[32*w + 8*k + 7]}}, a_line[32*w + 8*k +: 8]};
    end

    for (genvar k = 0; k < 2; k++) begin : g_half
      assign half_value[k] = {~bitwise & a_line[32*w + 16*k + 15], a_line[32*w + 16*k +: 16]};

      lane_int_combine #(.WIDTH(10)) u_byte_pair (
        .select   (select),
        .subtract (subtract),
        .x        (byte_value[2*k]),
        .y        (byte_value[2*k + 1]),
        .result   (byte_pair[k])
      );
    end

    always_comb begin
      if (width8) begin
        stage1_value[w] = {14'h0, byte_pair[1], byte_pair[0]};
      end else if (width16) begin
        stage1_value[w] = {half_value[1], half_value[0]};
      end else begin
        stage1_value[w] = {{2{~bitwise & a_line[32*w + 31]}}, a_line[32*w +: 32]};
      end
    end
  end

  // PIPELINE CONTROL
  logic       valid [1:4];
  logic       first [1:4];
  logic       set [1:4];
  logic [5:0] select_q [1:4];
  logic       subtract_q [1:4];
  logic       bitwise_q [1:4];
  logic       width8_q;
  logic       width16_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[1] <= line_valid;
      for (int i = 2; i <= 4; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    first[1]      <= line_first;
    set[1]        <= line_set;
    select_q[1]   <= select;
    subtract_q[1] <= subtract;
    bitwise_q[1]  <= bitwise;
    width8_q      <= width8;
    width16_q     <= width16;
    for (int i = 2; i <= 4; i++) begin
      first[i]      <= first[i-1];
      set[i]        <= set[i-1];
      select_q[i]   <= select_q[i-1];
      subtract_q[i] <= subtract_q[i-1];
      bitwise_q[i]  <= bitwise_q[i-1];
    end
  end

  // STAGE REGISTERS
  logic        stage_clk [1:4];
  logic [33:0] word1 [4];
  logic [33:0] word_value [4];
  logic [33:0] word2 [4];
  logic [34:0] pair_value [2];
  logic [34:0] pair3 [2];
  logic [35:0] line_value;
  logic [35:0] line4;

  ncc_clock_gate u_gate1 (.clk(clk), .enable(line_valid), .scan_en(scan_en), .gated_clk(stage_clk[1]));
  ncc_clock_gate u_gate2 (.clk(clk), .enable(valid[1]), .scan_en(scan_en), .gated_clk(stage_clk[2]));
  ncc_clock_gate u_gate3 (.clk(clk), .enable(valid[2]), .scan_en(scan_en), .gated_clk(stage_clk[3]));
  ncc_clock_gate u_gate4 (.clk(clk), .enable(valid[3]), .scan_en(scan_en), .gated_clk(stage_clk[4]));

  always_ff @(posedge stage_clk[1]) begin
    for (int w = 0; w < 4; w++) begin
      word1[w] <= stage1_value[w];
    end
  end

  // STAGE 2: WORD VALUES
  for (genvar w = 0; w < 4; w++) begin : g_word_value
    logic [9:0]  byte_fold;
    logic [16:0] half_fold;

    lane_int_combine #(.WIDTH(10)) u_byte_fold (
      .select   (select_q[1]),
      .subtract (subtract_q[1]),
      .x        (word1[w][9:0]),
      .y        (word1[w][19:10]),
      .result   (byte_fold)
    );

    lane_int_combine #(.WIDTH(17)) u_half_fold (
      .select   (select_q[1]),
      .subtract (subtract_q[1]),
      .x        (word1[w][16:0]),
      .y        (word1[w][33:17]),
      .result   (half_fold)
    );

    always_comb begin
      if (width8_q) begin
        word_value[w] = {{24{byte_fold[9]}}, byte_fold};
      end else if (width16_q) begin
        word_value[w] = {{17{half_fold[16]}}, half_fold};
      end else begin
        word_value[w] = word1[w];
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int w = 0; w < 4; w++) begin
      word2[w] <= word_value[w];
    end
  end

  // STAGE 3: WORD PAIRS
  for (genvar p = 0; p < 2; p++) begin : g_pair
    lane_int_combine #(.WIDTH(35)) u_pair (
      .select   (select_q[2]),
      .subtract (subtract_q[2]),
      .x        ({~bitwise_q[2] & word2[2*p][33], word2[2*p]}),
      .y        ({~bitwise_q[2] & word2[2*p + 1][33], word2[2*p + 1]}),
      .result   (pair_value[p])
    );
  end

  always_ff @(posedge stage_clk[3]) begin
    pair3[0] <= pair_value[0];
    pair3[1] <= pair_value[1];
  end

  // STAGE 4: LINE VALUE
  lane_int_combine #(.WIDTH(36)) u_line (
    .select   (select_q[3]),
    .subtract (subtract_q[3]),
    .x        ({~bitwise_q[3] & pair3[0][34], pair3[0]}),
    .y        ({~bitwise_q[3] & pair3[1][34], pair3[1]}),
    .result   (line_value)
  );

  always_ff @(posedge stage_clk[4]) begin
    line4 <= line_value;
  end

  // ACCUMULATORS
  // The first line of a command loads its set, so the accumulators need no reset.
  logic [63:0] line_wide;
  logic [63:0] accumulator [2];
  logic [63:0] acc_combined;
  logic [63:0] acc_next;

  assign line_wide = {{28{~bitwise_q[4] & line4[35]}}, line4};

  lane_int_combine #(.WIDTH(64)) u_accumulate (
    .select   (select_q[4]),
    .subtract (subtract_q[4]),
    .x        (accumulator[set[4]]),
    .y        (line_wide),
    .result   (acc_combined)
  );

  assign acc_next = first[4] ? line_wide : acc_combined;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic        acc_clk;
    logic [63:0] value;

    ncc_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (valid[4] && (set[4] == s)),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      value <= acc_next;
    end

    assign accumulator[s] = value;
  end

  assign partial = accumulator[read_set];

endmodule
