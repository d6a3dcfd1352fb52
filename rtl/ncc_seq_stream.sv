// Address stream: the line address of one operand stream and the page translations around it.
module ncc_seq_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // NEXT COMMAND
  input  logic        d_load,           // a command enters the decoded register
  input  logic        d_used,           // the decoded command uses this stream
  input  logic [39:0] d_base,
  output logic        d_ready,          // its first two pages are translated, or the stream is unused
  output logic [33:0] d_page,

  // EXECUTING COMMAND
  input  logic        x_load,           // the decoded command starts
  input  logic        x_used,           // lines are still to be generated on this stream
  input  logic        x_first,          // the next line is line 0
  input  logic        x_advance,        // the next line is complete
  output logic [33:0] x_page,
  output logic        line_ready,
  output logic        line_hit,
  output logic        line_writable,
  output logic        line_new_page,
  output logic [39:0] line_address,     // physical

  // LOOKUPS
  input  logic        lookup_d_enable,  // no CONFIG is pending ahead of the decoded command
  output logic [2:0]  lookup_want,      // 0: next page of X, 1: first page of D, 2: second page of D
  input  logic        result_valid,     // a lookup of this stream resolves now
  input  logic [1:0]  result_kind,
  input  logic        result_hit,
  input  logic        result_writable,
  input  logic [33:0] result_ppn
);

  localparam logic [1:0] KIND_NEXT   = 2'd0;
  localparam logic [1:0] KIND_FIRST  = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  // TRANSLATION ENTRIES
  // Each holds {hit, writable, ppn}.
  logic [39:0] address;
  logic [35:0] current;
  logic [35:0] next;
  logic [35:0] first;
  logic [35:0] second;
  logic        next_valid;
  logic        first_valid;
  logic        second_valid;
  logic [35:0] result_entry;
  logic        result_next;
  logic        result_first;
  logic        result_second;
  logic        shift;

  assign result_entry  = {result_hit, result_writable, result_ppn};
  assign result_next   = result_valid && (result_kind == KIND_NEXT);
  assign result_first  = result_valid && (result_kind == KIND_FIRST);
  assign result_second = result_valid && (result_kind == KIND_SECOND);

  // LINE
  logic [35:0] line_entry;

  assign line_new_page = !x_first && (address[5:0] == 6'd0);
  assign line_entry    = line_new_page ? next : current;
  assign line_ready    = !line_new_page || next_valid;
  assign line_hit      = line_entry[35];
  assign line_writable = line_entry[34];
  assign line_address  = {line_entry[33:0], address[5:0]};
  assign shift         = x_advance && line_new_page;
  assign x_page        = address[39:6];
  assign d_page        = d_base[39:6];

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid   <= 1'b0;
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (x_load) begin
        next_valid <= second_valid;
      end else if (shift) begin
        next_valid <= 1'b0;
      end else if (result_next) begin
        next_valid <= 1'b1;
      end

      if (d_load) begin
        first_valid <= 1'b0;
      end else if (result_first) begin
        first_valid <= 1'b1;
      end

      if (d_load) begin
        second_valid <= 1'b0;
      end else if (result_second) begin
        second_valid <= 1'b1;
      end
    end
  end

  // ADDRESS AND ENTRIES
  logic address_enable;
  logic current_enable;
  logic next_enable;
  logic address_clk;
  logic current_clk;
  logic next_clk;
  logic first_clk;
  logic second_clk;

  assign address_enable = x_load || x_advance;
  assign current_enable = x_load || shift;
  assign next_enable    = x_load || result_next;

  ncc_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (address_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  ncc_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (current_enable),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  ncc_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_enable),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  ncc_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (result_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  ncc_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (result_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge address_clk) begin
    if (x_load) begin
      address <= d_base;
    end else begin
      address <= address + 40'd1;
    end
  end

  always_ff @(posedge current_clk) begin
    if (x_load) begin
      current <= first;
    end else begin
      current <= next;
    end
  end

  always_ff @(posedge next_clk) begin
    if (x_load) begin
      next <= second;
    end else begin
      next <= result_entry;
    end
  end

  always_ff @(posedge first_clk) begin
    first <= result_entry;
  end

  always_ff @(posedge second_clk) begin
    second <= result_entry;
  end

  // LOOKUP REQUESTS
  assign lookup_want[0] = x_used && !next_valid && !result_next;
  assign lookup_want[1] = d_used && lookup_d_enable && !first_valid && !result_first;
  assign lookup_want[2] = d_used && lookup_d_enable && !second_valid && !result_second;
  assign d_ready        = !d_used || (first_valid && second_valid);

endmodule
