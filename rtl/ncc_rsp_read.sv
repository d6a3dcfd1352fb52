// Mesh side of the response queue: the read pointer and the two-entry buffer of the response port.
module ncc_rsp_read (
  input  logic             mesh_clk,
  input  logic             mesh_port_n,
  input  logic             mesh_stop,
  input  logic             mesh_flush,
  input  logic             mesh_run,
  input  logic             scan_en,

  input  logic [7:0][64:0] entries,         // core_clk, read behind the write pointer
  input  logic [3:0]       write_pointer,   // Gray, from core_clk
  output logic [3:0]       read_pointer,    // Gray

  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [63:0]      rsp_data,
  output logic             rsp_fault
);

  logic [3:0]  write_gray;
  logic [3:0]  read_count;
  logic [3:0]  read_count_next;
  logic [7:0]  read_select;
  logic        empty;
  logic        pop;
  logic [64:0] selected;
  logic [64:0] entry;
  logic        spare_valid;
  logic [64:0] spare;
  logic        spare_clk;
  logic        head_valid;

  // READ POINTER
  ncc_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (mesh_clk),
    .async_in (write_pointer),
    .sync_out (write_gray)
  );

  assign empty           = read_pointer == write_gray;
  assign pop             = mesh_run && !empty && !spare_valid;
  assign read_count_next = read_count + 4'd1;

  // The entry select is kept one-hot, so the wide read multiplexer needs no decoder. Its output
  // is open only when an entry is popped, so no core-domain word is sampled unqualified.
  always_ff @(posedge mesh_clk) begin
    if (mesh_flush) begin
      read_count   <= '0;
      read_pointer <= '0;
      read_select  <= 8'b0000_0001;
    end else if (pop) begin
      read_count   <= read_count_next;
      read_pointer <= read_count_next ^ (read_count_next >> 1);
      read_select  <= {read_select[6:0], read_select[7]};
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < 8; i++) begin
      selected = selected | (entries[i] & {65{read_select[i]}});
    end
  end

  assign entry = selected & {65{pop}};

  // OUTPUT BUFFER
  // Every register here takes a hold value or an advance value, both made from registers, and
  // rsp_ready is only the select between them. An empty head holds what an advance would load.
  // The keep attributes stop synthesis from folding the select back into a load enable, which
  // would put a gate on rsp_ready ahead of its whole fan-out.
  (* keep *) logic        take_valid;
  (* keep *) logic        keep_valid;
  (* keep *) logic        keep_spare;
  (* keep *) logic [64:0] take_head;
  (* keep *) logic [64:0] keep_head;

  assign take_head  = spare_valid ? spare : entry;
  assign take_valid = !mesh_stop && (spare_valid || pop);
  assign keep_valid = !mesh_stop && (head_valid || spare_valid || pop);
  assign keep_spare = !mesh_stop && head_valid && (spare_valid || pop);
  assign keep_head  = head_valid ? {rsp_fault, rsp_data} : take_head;

  always_ff @(posedge mesh_clk) begin
    head_valid            <= rsp_ready ? take_valid : keep_valid;
    spare_valid           <= !rsp_ready && keep_spare;
    {rsp_fault, rsp_data} <= rsp_ready ? take_head : keep_head;
  end

  // As at the command port, the mesh reset takes the valid down before the edge that clears the head.
  assign rsp_valid = head_valid && mesh_port_n;

  ncc_clock_gate u_spare_gate (
    .clk       (mesh_clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= entry;
  end

endmodule
