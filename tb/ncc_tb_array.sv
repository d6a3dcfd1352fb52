module ncc_tb_array
  import ncc_bench_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         da_req_valid,
  output logic         da_req_ready,
  input  logic         da_req_write,
  input  logic [39:0]  da_req_addr,
  input  logic [511:0] da_req_wdata,
  input  logic [63:0]  da_req_wbe,
  output logic         da_rsp_valid,
  input  logic         da_rsp_ready,
  output logic [511:0] da_rsp_rdata,
  input  logic         llc_gnt
);

  // KNOBS
  int unsigned ready_percent = 100;
  int unsigned delay_min     = 2;
  int unsigned delay_max     = 2;
  bit          stall_enable  = 1'b0;   // hold ready low on one write address
  logic [39:0] stall_address = '0;
  int unsigned stall_cycles  = 0;
  int unsigned hold_after    = 0;      // hold answers once this many reads were accepted, 0 for never
  int unsigned hold_cycles   = 0;

  // COUNTERS
  longint unsigned cycle          = 0;
  int unsigned     reads_accepted = 0;
  int unsigned     writes_accepted = 0;
  longint unsigned first_read_cycle = 0;
  longint unsigned last_read_cycle  = 0;
  longint unsigned hold_until       = 0;

  // LINE STORE
  logic [511:0] lines [logic [39:0]];

  function automatic logic [511:0] peek(input logic [39:0] address);
    if (lines.exists(address)) return lines[address];
    return hash_line(address);
  endfunction

  function automatic void poke(input logic [39:0] address, input logic [511:0] line);
    lines[address] = line;
  endfunction

  initial begin
    da_rsp_valid = 1'b0;
    da_rsp_rdata = '0;
  end

  // REQUEST READY
  logic        ready_draw = 1'b0;
  int unsigned stall_count = 0;
  logic        stall_hold;

  assign stall_hold   = stall_enable && da_req_valid && da_req_write && (da_req_addr == stall_address)
                        && (stall_count < stall_cycles);
  assign da_req_ready = ready_draw && !llc_gnt && core_rst_n && !stall_hold;

  always @(posedge core_clk) begin
    ready_draw <= chance(ready_percent);
    if (stall_enable && da_req_valid && da_req_write && da_req_addr == stall_address) begin
      if (stall_count < stall_cycles) stall_count <= stall_count + 1;
    end
  end

  // ANSWERS
  typedef struct packed {
    logic [511:0]    data;
    longint unsigned due;
  } answer_t;

  answer_t answers[$];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      // The slice port is reset too, so every read still owed is dropped.
      answers.delete();
      da_rsp_valid <= 1'b0;
      da_rsp_rdata <= '0;
    end else begin
      logic            presented;
      longint unsigned due;
      presented = da_rsp_valid;

      if (da_rsp_valid && da_rsp_ready) begin
        void'(answers.pop_front());
        presented = 1'b0;
      end

      if (da_req_valid && da_req_ready) begin
        if (da_req_write) begin
          logic [511:0] line;
          line = peek(da_req_addr);
          for (int i = 0; i < 64; i++) begin
            if (da_req_wbe[i]) line[8*i +: 8] = da_req_wdata[8*i +: 8];
          end
          lines[da_req_addr] = line;
          writes_accepted++;
        end else begin
          due = cycle + rand_range(delay_min, delay_max);
          if (answers.size() > 0 && answers[answers.size()-1].due > due) due = answers[answers.size()-1].due;
          answers.push_back('{data: peek(da_req_addr), due: due});
          if (reads_accepted == 0) first_read_cycle = cycle;
          last_read_cycle = cycle;
          reads_accepted++;
          if (reads_accepted == hold_after) begin
            hold_until = cycle + hold_cycles;
            hold_after = 0;
          end
        end
      end

      // A beat already on the port stays there through a hold, because a valid may not fall
      // before its transfer.
      if (answers.size() > 0 && answers[0].due <= cycle && (presented || cycle >= hold_until)) begin
        da_rsp_valid <= 1'b1;
        da_rsp_rdata <= answers[0].data;
      end else begin
        da_rsp_valid <= 1'b0;
        if (!presented) da_rsp_rdata <= rand_line();
      end
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic clear_counts();
    reads_accepted  = 0;
    writes_accepted = 0;
  endtask

  // Once count more reads are accepted, no answer is sent for the given number of cycles. The
  // held answers then follow one a cycle, in order.
  task automatic hold_answers(input int unsigned count, input int unsigned cycles);
    hold_after  = reads_accepted + count;
    hold_cycles = cycles;
  endtask

  task automatic stall_write(input logic [39:0] address, input int unsigned cycles);
    stall_address = address;
    stall_cycles  = cycles;
    stall_count   = 0;
    stall_enable  = 1'b1;
  endtask

endmodule
