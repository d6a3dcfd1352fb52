// Core side of the command queue: the read pointer and the assembly of whole commands.
module ncc_cmd_read (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_clear,
  input  logic         scan_en,

  input  logic [5:0]   write_pointer,   // Gray, from mesh_clk
  output logic [5:0]   read_pointer,    // Gray

  output logic         ram_read,
  output logic [4:0]   ram_read_address,
  input  logic [128:0] ram_read_data,   // framing mark and flit

  output logic         command_valid,
  input  logic         command_ready,
  output logic [127:0] command_flit0,
  output logic [127:0] command_flit1,
  output logic         command_done     // a whole command is assembled at this edge
);

  logic [5:0] write_gray;
  logic [5:0] read_count;
  logic [5:0] read_count_next;
  logic       empty;
  logic       pending;
  logic       capture;
  logic       expect_tail;
  logic       mark;
  logic       load_flit0;
  logic       load_flit1;
  logic       flit0_clk;
  logic       flit1_clk;

  // READ POINTER
  ncc_sync #(
    .WIDTH (6)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .async_in (write_pointer),
    .sync_out (write_gray)
  );

  assign empty = read_pointer == write_gray;

  // The macro holds its read data until the next read, so one flit can wait there while the
  // previous command is offered.
  assign capture  = pending && !command_valid && !core_clear;
  assign ram_read = !core_clear && !empty && (!pending || capture);

  assign ram_read_address = read_count[4:0];
  assign read_count_next  = read_count + 6'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_count   <= '0;
      read_pointer <= '0;
    end else if (ram_read) begin
      read_count   <= read_count_next;
      read_pointer <= read_count_next ^ (read_count_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      pending <= 1'b0;
    end else if (ram_read) begin
      pending <= 1'b1;
    end else if (capture) begin
      pending <= 1'b0;
    end
  end

  // ASSEMBLY
  assign mark         = ram_read_data[128];
  assign load_flit0   = capture && !expect_tail;
  assign load_flit1   = capture && expect_tail;
  assign command_done = capture && (expect_tail || !mark);

  // A clear drops a command whose first flit is held here without its tail.
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      expect_tail <= 1'b0;
    end else if (capture) begin
      expect_tail <= !expect_tail && mark;
    end
  end

  // A whole command stays offered through a mesh reset, and its response is dropped later.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      command_valid <= 1'b0;
    end else if (command_done) begin
      command_valid <= 1'b1;
    end else if (command_ready) begin
      command_valid <= 1'b0;
    end
  end

  ncc_clock_gate u_flit0_gate (
    .clk       (core_clk),
    .enable    (load_flit0),
    .scan_en   (scan_en),
    .gated_clk (flit0_clk)
  );

  ncc_clock_gate u_flit1_gate (
    .clk       (core_clk),
    .enable    (load_flit1),
    .scan_en   (scan_en),
    .gated_clk (flit1_clk)
  );

  always_ff @(posedge flit0_clk) begin
    command_flit0 <= ram_read_data[127:0];
  end

  always_ff @(posedge flit1_clk) begin
    command_flit1 <= ram_read_data[127:0];
  end

  // CHECKS
  command_held : assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    command_valid && !command_ready |=> command_valid && $stable(command_flit0) && $stable(command_flit1)
  ) else $error("command withdrawn or changed before it was taken");

endmodule
