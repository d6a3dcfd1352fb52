// Four-state bench: no control output of saimaa_ncc is X or Z once both resets have acted.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 24;       // mesh cycles, over the minimum of 16
  localparam int IDLE_CYCLES  = 200;
  localparam int COMMANDS     = 6;

  // CLOCKS
  logic core_clk = 1'b0;
  logic mesh_clk = 1'b0;
  always #0.4625 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #0.5 mesh_clk = ~mesh_clk;
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         mesh_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_flit = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [63:0]  rsp_data;
  logic         rsp_fault;
  logic         da_req_valid;
  logic         da_req_ready;
  logic         da_req_write;
  logic [39:0]  da_req_addr;
  logic [511:0] da_req_wdata;
  logic [63:0]  da_req_wbe;
  logic         da_rsp_valid = 1'b0;
  logic         da_rsp_ready;
  logic [511:0] da_rsp_rdata = '0;
  logic         llc_req = 1'b0;
  logic         llc_fill = 1'b0;
  logic         llc_gnt;
  logic [17:0]  scan_out;

  saimaa_ncc dut (
    .core_clk, .core_rst_n, .mesh_clk, .mesh_rst_n,
    .cmd_valid, .cmd_ready, .cmd_flit, .rsp_valid, .rsp_ready, .rsp_data, .rsp_fault,
    .da_req_valid, .da_req_ready, .da_req_write, .da_req_addr, .da_req_wdata, .da_req_wbe,
    .da_rsp_valid, .da_rsp_ready, .da_rsp_rdata, .llc_req, .llc_fill, .llc_gnt,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out
  );

  // DATA ARRAY
  // Reads are answered in order three cycles after acceptance, with FP32 ones in every word,
  // which are also small integers of every width. A beat is held until da_rsp_ready takes it.
  // Every input of the bench changes on a falling edge, where the outputs are settled, so the
  // ready seen there is the one that the next rising edge samples.
  logic [2:0] read_pipe = '0;
  int         owed = 0;
  assign da_req_ready = !llc_gnt;
  always @(negedge core_clk) begin
    int waiting;
    waiting      = core_rst_n ? owed + read_pipe[2] : 0;
    da_rsp_valid <= (waiting > 0);
    da_rsp_rdata <= {16{32'h3f80_0000}};
    owed         = waiting - ((waiting > 0 && da_rsp_ready) ? 1 : 0);
    read_pipe    <= {read_pipe[1:0], da_req_valid && da_req_ready && !da_req_write};
  end

  // MONITOR
  // Each control output is sampled on the falling edge of its own clock once checking starts.
  localparam int SIGNALS = 11;
  string names [SIGNALS] = '{"cmd_ready", "rsp_valid", "rsp_fault", "da_req_valid", "da_req_write",
                             "da_rsp_ready", "llc_gnt", "u_lane0.part_valid", "u_lane1.part_valid",
                             "u_lane2.part_valid", "u_lane3.part_valid"};
  int   samples [SIGNALS];
  int   unknown [SIGNALS];
  real  first_unknown [SIGNALS];
  logic checking = 1'b0;

  function automatic void sample(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge mesh_clk) begin
    if (checking) begin
      sample(0, cmd_ready);
      sample(1, rsp_valid);
      sample(2, rsp_fault);
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      sample(3, da_req_valid);
      sample(4, da_req_write);
      sample(5, da_rsp_ready);
      sample(6, llc_gnt);
      sample(7, dut.u_lane0.part_valid);
      sample(8, dut.u_lane1.part_valid);
      sample(9, dut.u_lane2.part_valid);
      sample(10, dut.u_lane3.part_valid);
    end
  end

  int responses = 0;
  int reads = 0;
  int writes = 0;
  always @(negedge mesh_clk) begin
    if (rsp_valid === 1'b1 && rsp_ready) responses++;
  end
  always @(negedge core_clk) begin
    if (da_req_valid === 1'b1 && da_req_ready === 1'b1) begin
      if (da_req_write) writes++;
      else reads++;
    end
  end

  // COMMANDS
  task automatic send(input logic [127:0] flit);
    @(negedge mesh_clk);
    cmd_valid = 1'b1;
    cmd_flit  = flit;
    while (cmd_ready !== 1'b1) @(negedge mesh_clk);
    @(negedge mesh_clk);
    cmd_valid = 1'b0;
    cmd_flit  = '0;
  endtask

  function automatic logic [127:0] tlb_write(input logic [5:0] set, input logic [33:0] ppn);
    logic [63:0] entry = {1'b1, 1'b1, 28'h0, ppn};
    return {32'h0, entry, 16'h0, 2'd0, set, 4'd0, 4'd3};
  endfunction

  function automatic logic [127:0] flit0(input logic [3:0] opcode, input logic [2:0] kind,
                                         input logic [3:0] op, input logic [11:0] count,
                                         input logic [39:0] a, input logic [39:0] dst);
    return {16'h0, dst, a, 8'h0, count, 1'b0, op, kind, opcode};
  endfunction

  initial begin
    foreach (first_unknown[i]) first_unknown[i] = -1.0;

    // RESET
    // Checking starts after the minimum reset length, by which both resets have acted.
    repeat (16) @(posedge mesh_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 16) @(posedge mesh_clk);
    #0.2;
    core_rst_n = 1'b1;
    mesh_rst_n = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // TRAFFIC
    // A TLB entry for pages 0 and 1, the arbitration share, two REDUCE commands, a MAP
    // and an illegal opcode, with the LLC asking for the port meanwhile.
    fork
      begin
        send(tlb_write(6'd0, 34'h100));
        send({32'h0, 64'd2, 8'd0, 8'd0, 8'd0, 4'd2, 4'd3});
        send(flit0(4'd2, 3'd2, 4'd0, 12'd3, 40'h0, 40'h0));
        send(flit0(4'd2, 3'd4, 4'd0, 12'd1, 40'h4, 40'h0));
        send(flit0(4'd1, 3'd0, 4'd0, 12'd1, 40'h8, 40'h10));
        send({24'h0, 40'h20, 64'hffff_ffff_ffff_ffff});
        send(flit0(4'd9, 3'd0, 4'd0, 12'd0, 40'h0, 40'h0));
      end
      begin
        repeat (40) begin
          repeat (7) @(negedge core_clk);
          llc_req = 1'b1;
          repeat (2) @(negedge core_clk);
          llc_req = 1'b0;
        end
      end
    join

    fork
      wait (responses == COMMANDS);
      repeat (4000) @(posedge core_clk);
    join_any
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // REPORT
    $display("XCHECK responses %0d %0d %0d %0d", responses, COMMANDS, reads, writes);
    for (int i = 0; i < SIGNALS; i++) begin
      $display("XCHECK %s %0d %0d %0.3f", names[i], samples[i], unknown[i], first_unknown[i]);
    end
    $display("XCHECK END");
    $finish;
  end

endmodule
