// Reset sequencing of both clock domains and the clear handshake of the two queues.
module ncc_reset_ctrl (
  input  logic mesh_clk,
  input  logic mesh_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,

  output logic mesh_reset_n,   // synchronized mesh_rst_n
  output logic mesh_port_n,    // low from the fall of mesh_rst_n, for the port gates
  output logic mesh_stop,      // drop the ports at this edge
  output logic mesh_flush,     // clear the mesh-side pointers at this edge
  output logic mesh_run,       // both sides of both queues are out of their clear

  output logic core_reset_n,   // reset of the core domain
  output logic core_clear      // the core-side pointers are held cleared
);

  logic       core_pin_mesh;
  logic       clear_request;
  logic       clear_ack;
  logic       flushed;

  logic       core_pin_n;
  logic       clear_request_core;
  logic       enter_reset;
  logic       leave_reset;
  logic       core_reset_n_next;
  logic [2:0] low_cycles;

  // MESH SIDE
  ncc_reset_sync u_mesh_reset_sync (
    .clk       (mesh_clk),
    .rst_n_in  (mesh_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (mesh_reset_n),
    .rst_n_sync (mesh_port_n)
  );

  // The mesh stop stays live through a core reset, so its ports are stopped from registers
  // that see core_rst_n through a synchronizer, never by an asynchronous clear.
  ncc_sync u_core_pin_sync (
    .clk      (mesh_clk),
    .async_in (core_rst_n),
    .sync_out (core_pin_mesh)
  );

  ncc_sync u_clear_ack_sync (
    .clk      (mesh_clk),
    .async_in (core_clear),
    .sync_out (clear_ack)
  );

  assign mesh_stop  = !mesh_reset_n || !core_pin_mesh;
  assign mesh_flush = clear_request && clear_ack;

  // The request falls one edge after the flush, so the cleared pointers have settled in the
  // core's synchronizers before the core sees the request fall.
  always_ff @(posedge mesh_clk) begin
    if (mesh_stop) begin
      clear_request <= 1'b1;
    end else if (flushed) begin
      clear_request <= 1'b0;
    end
  end

  always_ff @(posedge mesh_clk) begin
    flushed  <= mesh_flush;
    mesh_run <= !mesh_stop && !clear_request && !clear_ack;
  end

  // CORE SIDE
  ncc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_pin_n),
    .rst_n_sync ()
  );

  ncc_sync u_clear_request_sync (
    .clk      (core_clk),
    .async_in (clear_request),
    .sync_out (clear_request_core)
  );

  // The core domain enters its reset only once the mesh side has stopped both ports.
  assign enter_reset = !core_pin_n && clear_request_core;
  assign leave_reset = core_pin_n && low_cycles[2];

  always_comb begin
    core_reset_n_next = core_reset_n;
    if (enter_reset) begin
      core_reset_n_next = 1'b0;
    end else if (leave_reset) begin
      core_reset_n_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_n_next;
    low_cycles   <= core_reset_n ? 3'b000 : {low_cycles[1:0], 1'b1};
    core_clear   <= clear_request_core || !core_reset_n_next;
  end

  // CHECKS
  core_reset_length : assert property (
    @(posedge core_clk) $rose(core_reset_n) |->
      !$past(core_reset_n, 1) && !$past(core_reset_n, 2) && !$past(core_reset_n, 3) && !$past(core_reset_n, 4)
  ) else $error("core_reset_n low for fewer than four cycles");

endmodule
