// Two-stage floating-point add and max with zero-flushed inputs and results.
module ncc_fp_add #(
  parameter int MANT_BITS = 23   // 23 for FP32, 7 for BF16
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 enable,   // operands valid, stage 1
  input  logic                 op_max,
  input  logic                 narrow,   // round to 8 significant bits
  input  logic [MANT_BITS+8:0] a,
  input  logic [MANT_BITS+8:0] b,
  output logic [MANT_BITS+8:0] result    // stage 2
);

  localparam int WIDTH      = MANT_BITS + 9;
  localparam int SIG_BITS   = MANT_BITS + 1;
  localparam int ALIGN_BITS = SIG_BITS + 2;          // significand, guard, round
  localparam int SUM_BITS   = SIG_BITS + 4;          // carry, significand, guard, round, sticky
  localparam int SHIFT_BITS = (MANT_BITS > 7) ? 5 : 4;
  localparam int LEAD_BITS  = (MANT_BITS > 7) ? 5 : 4;
  localparam int DROP_BITS  = MANT_BITS - 7;         // mantissa bits under a BF16 result

  localparam logic [WIDTH-1:0] CANONICAL_NAN = {1'b0, 8'hff, 1'b1, {(MANT_BITS-1){1'b0}}};

  // OPERAND FIELDS
  logic                 sign_a;
  logic                 sign_b;
  logic [7:0]           exp_a;
  logic [7:0]           exp_b;
  logic                 zero_a;
  logic                 zero_b;
  logic [MANT_BITS-1:0] mant_a;
  logic [MANT_BITS-1:0] mant_b;
  logic                 nan_a;
  logic                 nan_b;
  logic                 inf_a;
  logic                 inf_b;

  assign sign_a = a[WIDTH-1];
  assign sign_b = b[WIDTH-1];
  assign exp_a  = a[WIDTH-2:MANT_BITS];
  assign exp_b  = b[WIDTH-2:MANT_BITS];
  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign mant_a = zero_a ? '0 : a[MANT_BITS-1:0];
  assign mant_b = zero_b ? '0 : b[MANT_BITS-1:0];
  assign nan_a  = (exp_a == 8'hff) && (mant_a != '0);
  assign nan_b  = (exp_b == 8'hff) && (mant_b != '0);
  assign inf_a  = (exp_a == 8'hff) && (mant_a == '0);
  assign inf_b  = (exp_b == 8'hff) && (mant_b == '0);

  // MAGNITUDE ORDER
  logic                 a_ge_b;
  logic                 subtract;
  logic                 sign_big;
  logic [7:0]           exp_big;
  logic [SIG_BITS-1:0]  sig_big;
  logic [SIG_BITS-1:0]  sig_small;
  logic [7:0]           diff_ab;
  logic [7:0]           diff_ba;
  logic [7:0]           exp_diff;

  // Raw fields order the operands as their flushed values do, and keep the flush off this path.
  assign a_ge_b    = a[WIDTH-2:0] >= b[WIDTH-2:0];
  assign subtract  = sign_a ^ sign_b;
  assign diff_ab   = exp_a - exp_b;
  assign diff_ba   = exp_b - exp_a;
  assign sign_big  = a_ge_b ? sign_a : sign_b;
  assign exp_big   = a_ge_b ? exp_a : exp_b;
  assign exp_diff  = a_ge_b ? diff_ab : diff_ba;
  assign sig_big   = a_ge_b ? {~zero_a, mant_a} : {~zero_b, mant_b};
  assign sig_small = a_ge_b ? {~zero_b, mant_b} : {~zero_a, mant_a};

  // ALIGNMENT
  logic [SHIFT_BITS-1:0] shift;
  logic [ALIGN_BITS-1:0] small_wide;
  logic [ALIGN_BITS-1:0] aligned;
  logic [ALIGN_BITS-1:0] lost_mask;
  logic                  sticky;

  assign shift      = (exp_diff > 8'(ALIGN_BITS)) ? SHIFT_BITS'(ALIGN_BITS) : exp_diff[SHIFT_BITS-1:0];
  assign small_wide = {sig_small, 2'b00};
  assign aligned    = small_wide >> shift;

  always_comb begin
    for (int i = 0; i < ALIGN_BITS; i++) begin
      lost_mask[i] = (i < int'(shift));
    end
  end

  assign sticky = |(small_wide & lost_mask);

  // SIGNIFICAND SUM
  // The big operand is never smaller in magnitude, so a subtraction never goes negative.
  logic [SUM_BITS-1:0] big_term;
  logic [SUM_BITS-1:0] small_term;
  logic [SUM_BITS:0]   wide_sum;
  logic [SUM_BITS-1:0] sum;

  assign big_term   = {1'b0, sig_big, 3'b000};
  assign small_term = {1'b0, aligned, sticky} ^ {SUM_BITS{subtract}};
  assign wide_sum   = {big_term, 1'b1} + {small_term, subtract};
  assign sum        = wide_sum[SUM_BITS:1];

  // SPECIAL RESULTS
  logic             nan_out;
  logic             inf_out;
  logic             inf_sign;
  logic             max_pick_a;
  logic [WIDTH-1:0] max_value;
  logic             special;
  logic [WIDTH-1:0] special_value;

  assign nan_out    = nan_a || nan_b || (!op_max && inf_a && inf_b && subtract);
  assign inf_out    = !op_max && (inf_a || inf_b);
  assign inf_sign   = inf_a ? sign_a : sign_b;
  assign max_pick_a = subtract ? !sign_a : (sign_a ^ a_ge_b);
  assign max_value  = max_pick_a ? {sign_a, exp_a, mant_a} : {sign_b, exp_b, mant_b};
  assign special    = nan_out || inf_out || op_max;

  always_comb begin
    if (nan_out) begin
      special_value = CANONICAL_NAN;
    end else if (inf_out) begin
      special_value = {inf_sign, 8'hff, {MANT_BITS{1'b0}}};
    end else begin
      special_value = max_value;
    end
  end

  // STAGE 1 REGISTER
  logic                gated_clk;
  logic [SUM_BITS-1:0] sum_q;
  logic [7:0]          exp_big_q;
  logic                sign_big_q;
  logic                zero_sign_q;
  logic                narrow_q;
  logic                special_q;
  logic [WIDTH-1:0]    special_value_q;

  ncc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    sum_q           <= sum;
    exp_big_q       <= exp_big;
    sign_big_q      <= sign_big;
    zero_sign_q     <= sign_a & sign_b;
    narrow_q        <= narrow;
    special_q       <= special;
    special_value_q <= special_value;
  end

  // NORMALIZATION
  logic [LEAD_BITS-1:0] lead;
  logic                 sum_zero;
  logic [SUM_BITS-1:0]  norm;
  logic [9:0]           exp_norm;    // two's complement, bit 9 set when the exponent falls below 0
  logic                 exp_low;
  logic                 exp_high;

  always_comb begin
    lead = '0;
    for (int i = 0; i < SUM_BITS; i++) begin
      if (sum_q[i]) begin
        lead = LEAD_BITS'(SUM_BITS - 1 - i);
      end
    end
  end

  assign sum_zero = (sum_q == '0);
  assign norm     = sum_q << lead;
  assign exp_norm = {2'b00, exp_big_q} + 10'd1 - 10'(lead);
  assign exp_low  = exp_norm[9] || (exp_norm == 10'd0);
  assign exp_high = !exp_norm[9] && (exp_norm >= 10'd255);

  // ROUNDING
  // A narrow result keeps the top 8 significant bits, and the rest of the
  // mantissa field joins the sticky bits, so the field stays zero below them.
  localparam logic [MANT_BITS-1:0] NARROW_KEEP   = ~MANT_BITS'((1 << DROP_BITS) - 1);
  localparam logic [SUM_BITS-1:0]  NARROW_STICKY = SUM_BITS'((1 << (SUM_BITS - 9)) - 1);

  logic [MANT_BITS-1:0] mant_norm;
  logic                 round_lsb;
  logic                 round_guard;
  logic                 round_sticky;
  logic                 round_up;
  logic [WIDTH-2:0]     unrounded;
  logic [WIDTH-2:0]     increment;
  logic [WIDTH-2:0]     rounded;

  assign mant_norm = norm[SUM_BITS-2:4];

  always_comb begin
    if (narrow_q) begin
      round_lsb    = norm[SUM_BITS-8];
      round_guard  = norm[SUM_BITS-9];
      round_sticky = |(norm & NARROW_STICKY);
      unrounded    = {exp_norm[7:0], mant_norm & NARROW_KEEP};
      increment    = (WIDTH-1)'(round_up) << DROP_BITS;
    end else begin
      round_lsb    = norm[4];
      round_guard  = norm[3];
      round_sticky = |norm[2:0];
      unrounded    = {exp_norm[7:0], mant_norm};
      increment    = (WIDTH-1)'(round_up);
    end
  end

  assign round_up = round_guard & (round_sticky | round_lsb);
  assign rounded  = unrounded + increment;

  // RESULT
  // A carry out of the mantissa lands in the exponent, which turns 254 into the encoding of infinity.
  always_comb begin
    if (special_q) begin
      result = special_value_q;
    end else if (sum_zero) begin
      result = {zero_sign_q, {(WIDTH-1){1'b0}}};
    end else if (exp_low) begin
      result = {sign_big_q, {(WIDTH-1){1'b0}}};
    end else if (exp_high) begin
      result = {sign_big_q, 8'hff, {MANT_BITS{1'b0}}};
    end else begin
      result = {sign_big_q, rounded};
    end
  end

endmodule
