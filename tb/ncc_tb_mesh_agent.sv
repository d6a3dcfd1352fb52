module ncc_tb_mesh_agent
  import ncc_bench_pkg::*;
(
  input  logic         mesh_clk,
  input  logic         mesh_rst_n,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_flit,
  input  logic         rsp_valid,
  output logic         rsp_ready
);

  // KNOBS
  int unsigned gap_percent   = 0;     // idle cycle before a flit
  int unsigned ready_percent = 100;   // rsp_ready
  bit          hold_flit1    = 1'b0;  // keep flit 1 of a MAP back
  stop_reset_t reset_style   = STOP_DROPS;

  // STATE
  command_t    queue[$];
  int unsigned flit_index    = 0;
  bit          poison        = 1'b0;
  bit          in_reset      = 1'b0;
  int unsigned flits_sent    = 0;
  logic [127:0] sent_log[$];          // flit 0 of each command sent whole

  initial begin
    cmd_valid = 1'b0;
    cmd_flit  = '0;
    rsp_ready = 1'b0;
  end

  task automatic send(input command_t command);
    queue.push_back(command);
  endtask

  function automatic bit idle();
    return queue.size() == 0 && !cmd_valid;
  endfunction

  function automatic logic [127:0] next_flit();
    return (flit_index == 0) ? queue[0].flit0 : queue[0].flit1;
  endfunction

  function automatic void count_transfer();
    flits_sent++;
    flit_index++;
    if (flit_index == queue[0].flits) begin
      sent_log.push_back(queue[0].flit0);
      void'(queue.pop_front());
      flit_index = 0;
    end
  endfunction

  // A stop that drops is reset with the pin: everything not yet sent is dropped, including the
  // second flit of a command whose first flit was taken.
  always @(negedge mesh_rst_n) begin
    if (reset_style == STOP_DROPS) begin
      queue.delete();
      flit_index = 0;
      poison     = 1'b0;
      cmd_valid <= 1'b0;
      rsp_ready <= 1'b0;
    end
  end

  always @(posedge mesh_clk) begin
    // first edge of the reset for a stop that restarts
    if (!mesh_rst_n && reset_style == STOP_RESTARTS && !in_reset) begin
      if (cmd_valid && cmd_ready && !poison) count_transfer();
      flit_index = 0;
    end
    in_reset = !mesh_rst_n;

    if (!mesh_rst_n && reset_style != STOP_KEEPS) begin
      if (queue.size() > 0) begin
        cmd_valid <= 1'b1;
        cmd_flit  <= next_flit();
        poison    = 1'b0;
      end else begin
        cmd_valid <= 1'b1;
        cmd_flit  <= POISON_FLIT;
        poison    = 1'b1;
      end
      rsp_ready <= 1'b1;
    end else begin
      logic offer;
      offer = !cmd_valid || poison;

      if (cmd_valid && cmd_ready && !poison) begin
        count_transfer();
        offer = 1'b1;
      end
      poison = 1'b0;

      if (offer) begin
        if (queue.size() > 0 && !(hold_flit1 && flit_index == 1) && !chance(gap_percent)) begin
          cmd_valid <= 1'b1;
          cmd_flit  <= next_flit();
        end else begin
          cmd_valid <= 1'b0;
          cmd_flit  <= {rand64(), rand64()};
        end
      end
      rsp_ready <= chance(ready_percent);
    end
  end

endmodule
