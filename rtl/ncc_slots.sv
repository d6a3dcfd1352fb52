// Response slots: one per command in command order, drained in order into the front end.
module ncc_slots
  import ncc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ALLOCATION
  input  logic         take,
  output logic [2:0]   next_slot,
  output logic         slot_free,

  // STATUS WRITES (no two writers name the same slot in one cycle)
  input  logic         illegal_write,
  input  logic         gen_write,
  input  logic [2:0]   gen_slot,
  input  logic         gen_fault,
  input  logic [7:0]   gen_cause,
  input  logic [12:0]  gen_index,
  input  logic         map_write,
  input  logic [2:0]   map_slot,
  input  logic         map_fault,
  input  logic [7:0]   map_cause,
  input  logic [12:0]  map_index,

  // REDUCE RESULTS AND DISCARDED PARTIALS
  input  logic         drop_write,
  input  logic [2:0]   drop_slot,
  input  logic [12:0]  drop_index,
  input  logic         reduce_write,
  input  logic [2:0]   reduce_slot,
  input  logic [63:0]  reduce_data,

  // FRONT END
  output logic         response_valid,
  input  logic         response_ready,
  output logic [63:0]  response_data,
  output logic         response_fault,
  output logic [2:0]   head
);

  localparam int SLOTS = 8;

  logic [3:0]       used;
  logic [SLOTS-1:0] done;
  logic [63:0]      data  [SLOTS];
  logic [SLOTS-1:0] fault;
  logic             pop;

  assign slot_free      = !used[3];
  assign response_valid = done[head];
  assign response_data  = data[head];
  assign response_fault = fault[head];
  assign pop            = response_valid && response_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used      <= '0;
      next_slot <= '0;
      head      <= '0;
    end else begin
      used <= used + 4'(take) - 4'(pop);
      if (take) begin
        next_slot <= next_slot + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic illegal_here;
    logic gen_here;
    logic map_here;
    logic reduce_here;
    logic drop_here;
    logic write_here;
    logic slot_clk;
    logic [63:0] slot_data;
    logic slot_fault;

    assign illegal_here = illegal_write && (next_slot == 3'(s));
    assign gen_here     = gen_write && (gen_slot == 3'(s));
    assign map_here     = map_write && (map_slot == 3'(s));
    assign reduce_here  = reduce_write && (reduce_slot == 3'(s));
    assign drop_here    = drop_write && (drop_slot == 3'(s));
    assign write_here   = illegal_here || gen_here || map_here || reduce_here || drop_here;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[s] <= 1'b0;
      end else if (write_here) begin
        done[s] <= 1'b1;
      end else if (pop && (head == 3'(s))) begin
        done[s] <= 1'b0;
      end
    end

    ncc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (write_here),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (reduce_here) begin
        slot_data  <= reduce_data;
        slot_fault <= 1'b0;
      end else if (drop_here) begin
        slot_data  <= {FAULT_TLB_MISS, 43'd0, drop_index};
        slot_fault <= 1'b1;
      end else if (illegal_here) begin
        slot_data  <= {FAULT_ILLEGAL, 56'd0};
        slot_fault <= 1'b1;
      end else if (gen_here) begin
        slot_data  <= {gen_fault ? gen_cause : 8'd0, 43'd0, gen_index & {13{gen_fault}}};
        slot_fault <= gen_fault;
      end else begin
        slot_data  <= {map_fault ? map_cause : 8'd0, 43'd0, map_index};
        slot_fault <= map_fault;
      end
    end

    assign data[s]  = slot_data;
    assign fault[s] = slot_fault;
  end

endmodule
