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
  output logic         rsp_valid,
  output logic [511:0] rsp_data
);

  // SPARE ENTRY
  logic         spare_valid;
  logic         spare_write;
  logic [39:0]  spare_address;
  logic [511:0] spare_data;
  logic [63:0]  spare_mask;
  logic         spare_last;
  logic         out_valid;
  logic         out_last;
  logic         advance;
  logic         spare_load;
  logic         spare_clk;
  logic         spare_data_clk;

  // da_req_ready only selects between holding and advancing, so it meets no register at its pin.
  assign advance      = !out_valid || da_req_ready;
  assign spare_load   = push && !advance;
  assign buffer_space = !spare_valid;
  assign buffer_busy  = out_valid || spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_load) begin
      spare_valid <= 1'b1;
    end else if (advance) begin
      spare_valid <= 1'b0;
    end
  end

  ncc_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  ncc_clock_gate u_spare_data_gate (
    .clk       (clk),
    .enable    (spare_load && push_write),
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
  // The value taken on an advance comes from registers and the push alone, so da_req_ready drives
  // nothing but the last select in front of each pin register. Write data changes only with a write.
  logic         next_valid;
  logic         next_last;
  logic         next_write;
  logic [39:0]  next_address;
  logic [511:0] next_data;
  logic [63:0]  next_mask;
  logic         next_data_load;

  assign next_valid     = spare_valid || push;
  assign next_last      = spare_valid ? spare_last : push && push_last;
  assign next_write     = spare_valid ? spare_write : push_write;
  assign next_address   = spare_valid ? spare_address : push_address;
  assign next_data_load = spare_valid ? spare_write : push && push_write;
  assign next_data      = !next_data_load ? da_req_wdata : spare_valid ? spare_data : push_data;
  assign next_mask      = !next_data_load ? da_req_wbe : spare_valid ? spare_mask : push_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (advance) begin
      out_valid <= next_valid;
      out_last  <= next_last;
    end
  end

  // The valid pin also falls with the core reset register, in the first cycle of the reset, since the
  // synchronous clear of out_valid takes effect one edge later.
  assign da_req_valid = out_valid && rst_n;

  always_ff @(posedge clk) begin
    if (advance) begin
      da_req_write <= next_write;
      da_req_addr  <= next_address;
      da_req_wdata <= next_data;
      da_req_wbe   <= next_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= out_valid && da_req_ready && out_last;
    end
  end

  assign buffer_reads     = (out_valid && !da_req_write) || (spare_valid && !spare_write);
  assign buffer_two_reads = out_valid && !da_req_write && spare_valid && !spare_write;

  // RESPONSE PIN REGISTERS
  // Read data is taken in every cycle out of reset, so the ready pin is the core reset register itself.
  assign da_rsp_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= da_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= da_rsp_rdata;
  end

endmodule
