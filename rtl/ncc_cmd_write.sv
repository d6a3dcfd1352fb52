// Mesh side of the command queue: the command port, flit framing and the write pointer.
module ncc_cmd_write
  import ncc_pkg::*;
(
  input  logic         mesh_clk,
  input  logic         mesh_reset_n,
  input  logic         mesh_port_n,
  input  logic         mesh_stop,
  input  logic         mesh_flush,
  input  logic         mesh_run,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_flit,

  input  logic [5:0]   read_pointer,    // Gray, from core_clk
  output logic [5:0]   write_pointer,   // Gray

  output logic         ram_write,
  output logic [4:0]   ram_write_address,
  output logic [128:0] ram_write_data   // framing mark and flit
);

  // cmd_ready is registered and the flit register sits in front of the write, so two flits
  // may be in flight when cmd_ready falls and one more is taken in the cycle after.
  localparam logic [5:0] READY_LIMIT = 6'd29;

  logic [127:0] flit;
  logic         flit_valid;
  logic         map_first;
  logic         expect_tail;
  logic         expect_tail_next;
  logic         drop_tail;
  logic [5:0]   write_count;
  logic [5:0]   write_count_next;
  logic [5:0]   read_gray;
  logic [5:0]   read_count;
  logic [5:0]   used;
  logic         ready_q;

  // PORT REGISTERS
  always_ff @(posedge mesh_clk) begin
    flit <= cmd_flit;
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_reset_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= cmd_valid && cmd_ready;
    end
  end

  // FRAMING
  // A core reset leaves the mesh stop running, so the framing carries on through it. The
  // tail of a MAP whose first flit went before the clear is taken and dropped.
  assign map_first        = !expect_tail && (flit[3:0] == OPC_MAP);
  assign expect_tail_next = flit_valid ? map_first : expect_tail;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_reset_n) begin
      expect_tail <= 1'b0;
      drop_tail   <= 1'b0;
    end else begin
      expect_tail <= expect_tail_next;
      drop_tail   <= expect_tail_next && (drop_tail || !mesh_run);
    end
  end

  // WRITE POINTER
  assign ram_write         = flit_valid && mesh_run && !drop_tail;
  assign ram_write_address = write_count[4:0];
  assign ram_write_data    = {map_first, flit};
  assign write_count_next  = write_count + 6'd1;

  always_ff @(posedge mesh_clk) begin
    if (mesh_flush) begin
      write_count   <= '0;
      write_pointer <= '0;
    end else if (ram_write) begin
      write_count   <= write_count_next;
      write_pointer <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // FLOW CONTROL
  ncc_sync #(
    .WIDTH (6)
  ) u_read_pointer_sync (
    .clk      (mesh_clk),
    .async_in (read_pointer),
    .sync_out (read_gray)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_count[i] = ^(read_gray >> i);
    end
  end

  assign used = write_count - read_count;

  always_ff @(posedge mesh_clk) begin
    ready_q <= mesh_run && !mesh_stop && (used <= READY_LIMIT);
  end

  // The mesh reset clears its synchronizer at once, but ready_q falls only at the next edge.
  // Gating the port with the synchronizer's output keeps a flit from being taken at that edge.
  // The gate takes the synchronizer ahead of its test bypass, which clears with the pin in
  // both modes, so test_mode has no path to the port.
  assign cmd_ready = ready_q && mesh_port_n;

  // CHECKS
  queue_overflow : assert property (
    @(posedge mesh_clk) disable iff (!mesh_run) ram_write |-> used < 6'd32
  ) else $error("command queue written while full");

endmodule
