// Integer MAP ALU over one 128-bit line slice of INT8, INT16 or INT32 elements.
module lane_int_alu
  import ncc_pkg::*;
(
  input  logic [8:0]   op_select,   // one-hot, indexed by op_t
  input  logic [3:0]   subtract,    // all but ADD, a copy for each 32-bit word
  input  logic         width8,
  input  logic         width16,
  input  logic [127:0] a,
  input  logic [127:0] b,
  output logic [127:0] result
);

  // ELEMENT BOUNDARIES
  // cut[i] is set where byte i starts a new element.
  logic [15:0] cut;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (i % 4 == 0) begin
        cut[i] = 1'b1;
      end else if (i % 2 == 0) begin
        cut[i] = width8 | width16;
      end else begin
        cut[i] = width8;
      end
    end
  end

  // ADDER
  // Each 32-bit word is added in one 35-bit adder with a spacer bit between bytes:
  // the spacer kills the carry (add), forces it (subtract) or passes it (same element).
  logic [127:0] b_term;
  logic [127:0] sum;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      b_term[32*w +: 32] = b[32*w +: 32] ^ {32{subtract[w]}};
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [34:0] x;
      logic [34:0] y;
      logic [35:0] s;
      for (int k = 0; k < 4; k++) begin
        x[9*k +: 8] = a[32*w + 8*k +: 8];
        y[9*k +: 8] = b_term[32*w + 8*k +: 8];
        if (k < 3) begin
          x[9*k + 8] = cut[4*w + k + 1] ? subtract[w] : 1'b1;
          y[9*k + 8] = cut[4*w + k + 1] ? subtract[w] : 1'b0;
        end
      end
      s = {x, 1'b1} + {y, subtract[w]};
      for (int k = 0; k < 4; k++) begin
        sum[32*w + 8*k +: 8] = s[9*k + 1 +: 8];
      end
    end
  end

  // SIGNED ORDER AND EQUALITY
  // less and equal are found at the top byte of each element and spread to its bytes.
  logic [15:0] byte_equal;
  logic [15:0] top_less;
  logic [15:0] less;
  logic [15:0] equal;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_equal[i] = (a[8*i +: 8] == b[8*i +: 8]);
      if (a[8*i + 7] != b[8*i + 7]) begin
        top_less[i] = a[8*i + 7];
      end else begin
        top_less[i] = sum[8*i + 7];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (width8) begin
        less[i]  = top_less[i];
        equal[i] = byte_equal[i];
      end else if (width16) begin
        less[i]  = top_less[i | 1];
        equal[i] = byte_equal[i & 14] & byte_equal[i | 1];
      end else begin
        less[i]  = top_less[i | 3];
        equal[i] = &byte_equal[(i & 12) +: 4];
      end
    end
  end

  // RESULT SELECT
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      result[8*i +: 8] = ({8{op_select[OP_ADD] | op_select[OP_SUB]}} & sum[8*i +: 8])
                       | ({8{op_select[OP_MIN]}} & (less[i] ? a[8*i +: 8] : b[8*i +: 8]))
                       | ({8{op_select[OP_MAX]}} & (less[i] ? b[8*i +: 8] : a[8*i +: 8]))
                       | ({8{op_select[OP_AND]}} & (a[8*i +: 8] & b[8*i +: 8]))
                       | ({8{op_select[OP_OR]}} & (a[8*i +: 8] | b[8*i +: 8]))
                       | ({8{op_select[OP_XOR]}} & (a[8*i +: 8] ^ b[8*i +: 8]))
                       | ({8{op_select[OP_CMPEQ] & equal[i]}})
                       | ({8{op_select[OP_CMPGT] & ~less[i] & ~equal[i]}});
    end
  end

endmodule
