// Core side of the response queue: eight entries in flops and the responses dropped after a mesh reset.
module ncc_rsp_write (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             core_clear,
  input  logic             scan_en,

  input  logic             command_done,     // one more response is owed
  input  logic             response_valid,
  output logic             response_ready,
  input  logic [63:0]      response_data,
  input  logic             response_fault,

  input  logic [3:0]       read_pointer,     // Gray, from mesh_clk
  output logic [3:0]       write_pointer,    // Gray
  output logic [7:0][64:0] entries           // fault and data
);

  localparam int OWED_BITS = 4;   // eight hub slots, its decode register and the command offered here

  logic [3:0]           read_gray;
  logic [3:0]           full_gray;
  logic [3:0]           write_count;
  logic [3:0]           write_count_next;
  logic [3:0]           write_gray_next;
  logic                 full;
  logic                 accept;
  logic                 keep;
  logic [OWED_BITS-1:0] owed;
  logic [OWED_BITS-1:0] owed_up;
  logic [OWED_BITS-1:0] owed_down;
  logic [OWED_BITS-1:0] owed_next;
  logic [OWED_BITS-1:0] drop;
  logic                 dropping;
  logic [7:0]           entry_clk;

  // DROPPED RESPONSES
  // A command assembled before the core side saw a mesh reset still completes in the hub.
  // The number owed at the clear is the number of responses to drop, since they come in order.
  assign dropping       = drop != '0;
  assign response_ready = core_reset_n && (core_clear || dropping || !full);
  assign accept         = response_valid && response_ready;
  assign keep           = accept && !core_clear && !dropping;

  // The sums come from registers, and the late accept only selects among them.
  assign owed_up   = owed + 1'b1;
  assign owed_down = owed - 1'b1;

  always_comb begin
    case ({command_done, accept})
      2'b10:   owed_next = owed_up;
      2'b01:   owed_next = owed_down;
      default: owed_next = owed;
    endcase
  end

  // No command is assembled while the core side is cleared.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      owed <= '0;
      drop <= '0;
    end else begin
      owed <= owed_next;
      if (core_clear) begin
        drop <= accept ? owed_down : owed;
      end else if (accept && dropping) begin
        drop <= drop - 1'b1;
      end
    end
  end

  // WRITE POINTER
  ncc_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (core_clk),
    .async_in (read_pointer),
    .sync_out (read_gray)
  );

  assign full_gray        = read_gray ^ 4'b1100;
  assign write_count_next = write_count + 4'd1;
  assign write_gray_next  = write_count_next ^ (write_count_next >> 1);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_count   <= '0;
      write_pointer <= '0;
    end else if (keep) begin
      write_count   <= write_count_next;
      write_pointer <= write_gray_next;
    end
  end

  // The synchronized read pointer is one edge old here, so full may stay one cycle too long.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      full <= 1'b0;
    end else if (keep) begin
      full <= write_gray_next == full_gray;
    end else begin
      full <= write_pointer == full_gray;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 8; i++) begin : g_entry
    ncc_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (keep && (write_count[2:0] == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {response_fault, response_data};
    end

    assign entries[i] = stored;
  end

  // CHECKS
  response_owed : assert property (
    @(posedge core_clk) disable iff (!core_reset_n) accept |-> owed != '0
  ) else $error("response with no command outstanding");

  owed_limit : assert property (
    @(posedge core_clk) disable iff (!core_reset_n) command_done |-> owed != '1
  ) else $error("too many commands outstanding");

endmodule
