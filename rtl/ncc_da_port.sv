// Data-array port registers: the two-entry request buffer and the read-data pin registers.
module ncc_da_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REQUEST PUSH
  input  logic         push,
  input  logic         push_write,
  input  logic [39:0]  push_address,
  input  logic [511:0] push_data,
  input  logic [63:0]  push_mask,
  input  logic         push_last,          // last write of a MAP
  output logic         buffer_space,
  output logic         buffer_busy,
  output logic         buffer_reads,       // read requests held in the buffer, 0 to 2
  output logic         buffer_two_reads,
  output logic         last_accepted,

  // REQUEST PINS
  output logic         da_req_valid,
  input  logic         da_req_ready,
  output logic         da_req_write,
  output logic [39:0]  da_req_addr,
  output logic [511:0] da_req_wdata,
  output logic [63:0]  da_req_wbe,

  // RESPONSE PINS
  input  logic         da_rsp_valid,
  output logic         da_rsp_ready,
  input  logic [511:0] da_rsp_rdata,
  input  logic         rsp_take_next,
  output logic         rsp_valid,
  output logic [511:0] rsp_data
);

  // SPARE ENTRY
  // The spare registers load on every push that finds the output entry full, and only the valid
  // bit depends on da_req_ready. A copy that is not needed, because the entry left in the same
  // cycle, is never marked valid.
  logic         spare_valid;
  logic         spare_write;
  logic [39:0]  spare_address;
  logic [511:0] spare_data;
  logic [63:0]  spare_mask;
  logic         spare_last;
  logic         spare_fill;
  logic         out_valid;
  logic         out_last;
  logic         spare_clk;
  logic         spare_data_clk;

  assign spare_fill   = push && out_valid;
  assign buffer_space = !spare_valid;
  assign buffer_busy  = out_valid || spare_valid;

  ncc_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_fill),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  ncc_clock_gate u_spare_data_gate (
    .clk       (clk),
    .enable    (spare_fill && push_write),
    .scan_en   (scan_en),
    .gated_clk (spare_data_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_write   <= push_write;
    spare_address <= push_address;
    spare_last    <= push_last;
  end

  always_ff @(posedge spare_data_clk) begin
    spare_data <= push_data;
    spare_mask <= push_mask;
  end

  // OUTPUT ENTRY
  // The next entry comes from the spare or the push, and write data changes only with a write.
  logic                    next_valid;
  logic                    next_last;
  (* keep *) logic         next_write;
  (* keep *) logic [39:0]  next_address;
  (* keep *) logic [511:0] next_data;
  (* keep *) logic [63:0]  next_mask;
  logic                    next_data_load;

  assign next_valid     = spare_valid || push;
  assign next_last      = spare_valid ? spare_last : push && push_last;
  assign next_write     = spare_valid ? spare_write : push_write;
  assign next_address   = spare_valid ? spare_address : push_address;
  assign next_data_load = spare_valid ? spare_write : push && push_write;
  assign next_data      = !next_data_load ? da_req_wdata : spare_valid ? spare_data : push_data;
  assign next_mask      = !next_data_load ? da_req_wbe : spare_valid ? spare_mask : push_mask;

  // HOLD OR ADVANCE
  // Every register of the buffer takes a hold value or an advance value, both made from registers
  // and the push, and da_req_ready is only the select between them. An empty entry holds what an
  // advance would load. The keep attributes stop synthesis from folding the select back into a
  // load enable, which would put a gate on da_req_ready ahead of its whole fan-out.
  (* keep *) logic         take_valid;
  (* keep *) logic         keep_valid;
  (* keep *) logic         take_last;
  (* keep *) logic         keep_last;
  (* keep *) logic         keep_spare;
  (* keep *) logic         take_accept;
  (* keep *) logic         keep_write;
  (* keep *) logic [39:0]  keep_address;
  (* keep *) logic [511:0] keep_data;
  (* keep *) logic [63:0]  keep_mask;

  assign take_valid   = rst_n && next_valid;
  assign keep_valid   = rst_n && (out_valid || next_valid);
  assign take_last    = rst_n && next_last;
  assign keep_last    = rst_n && (out_valid ? out_last : next_last);
  assign keep_spare   = rst_n && out_valid && (spare_valid || push);
  assign take_accept  = rst_n && out_valid && out_last;
  assign keep_write   = out_valid ? da_req_write : next_write;
  assign keep_address = out_valid ? da_req_addr : next_address;
  assign keep_data    = out_valid ? da_req_wdata : next_data;
  assign keep_mask    = out_valid ? da_req_wbe : next_mask;

  always_ff @(posedge clk) begin
    out_valid     <= da_req_ready ? take_valid : keep_valid;
    out_last      <= da_req_ready ? take_last : keep_last;
    spare_valid   <= !da_req_ready && keep_spare;
    last_accepted <= da_req_ready && take_accept;
    da_req_write  <= da_req_ready ? next_write : keep_write;
    da_req_addr   <= da_req_ready ? next_address : keep_address;
    da_req_wdata  <= da_req_ready ? next_data : keep_data;
    da_req_wbe    <= da_req_ready ? next_mask : keep_mask;
  end

  // The valid pin also falls with the core reset register, in the first cycle of the reset, since the
  // synchronous clear of out_valid takes effect one edge later.
  assign da_req_valid = out_valid && rst_n;

  assign buffer_reads     = (out_valid && !da_req_write) || (spare_valid && !spare_write);
  assign buffer_two_reads = out_valid && !da_req_write && spare_valid && !spare_write;

  // RESPONSE PIN REGISTERS
  // The ready pin falls with the core reset register, as the request valid does.
  logic rsp_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_take  <= 1'b1;
      rsp_valid <= 1'b0;
    end else begin
      rsp_take  <= rsp_take_next;
      rsp_valid <= da_rsp_valid && rsp_take;
    end
  end

  assign da_rsp_ready = rsp_take && rst_n;

  always_ff @(posedge clk) begin
    rsp_data <= da_rsp_rdata;
  end

endmodule
