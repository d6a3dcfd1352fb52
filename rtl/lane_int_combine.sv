// One integer reduction step: sum, signed minimum or maximum, or bitwise op of two values.
module lane_int_combine #(
  parameter int WIDTH = 32
) (
  input  logic [5:0]       select,     // one-hot: sum, min, max, and, or, xor
  input  logic             subtract,   // set for min and max
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] result
);

  // The callers extend their values by at least one bit, so neither the sum nor the
  // difference overflows, and the sign of x - y orders them.
  logic [WIDTH:0]   wide_sum;
  logic [WIDTH-1:0] sum;
  logic             less;

  assign wide_sum = {x, 1'b1} + {subtract ? ~y : y, subtract};
  assign sum      = wide_sum[WIDTH:1];
  assign less     = sum[WIDTH-1];

  assign result = ({WIDTH{select[0]}} & sum)
                | ({WIDTH{select[1]}} & (less ? x : y))
                | ({WIDTH{select[2]}} & (less ? y : x))
                | ({WIDTH{select[3]}} & (x & y))
                | ({WIDTH{select[4]}} & (x | y))
                | ({WIDTH{select[5]}} & (x ^ y));

endmodule
