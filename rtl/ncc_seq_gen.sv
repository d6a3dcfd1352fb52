// Line generator: runs the executing command, requests its reads and ends it on a fault or a CONFIG.
module ncc_seq_gen
  import ncc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DECODED COMMAND
  input  logic         d_valid,
  input  logic         d_ready,             // every stream of D is translated
  output logic         x_load,              // D moves into X
  input  logic [2:0]   d_slot,
  input  logic         d_map,
  input  logic         d_reduce,
  input  logic [2:0]   d_type,
  input  logic [3:0]   d_op,
  input  logic         d_scalar_en,
  input  logic [31:0]  d_scalar,
  input  logic [63:0]  d_mask,
  input  logic [11:0]  d_count,
  input  logic [1:0]   d_target,
  input  logic [5:0]   d_set,
  input  logic [1:0]   d_way,

  // EXECUTING COMMAND
  output logic         x_map,
  output logic         x_binary,
  output logic         x_fp,
  output logic [2:0]   x_type,
  output logic [3:0]   x_op,
  output logic         x_scalar_en,
  output logic [31:0]  x_scalar,
  output logic [63:0]  x_mask,
  output logic [2:0]   x_slot,
  output logic [12:0]  x_lines,             // lines complete
  output logic         x_generated,         // no further line will be generated
  output logic         x_fault,
  output logic [7:0]   x_cause,
  output logic         x_streaming,
  output logic         x_first,
  output logic         x_advance,
  output logic         x_phase_b,           // line started, its B read still to go
  output logic         x_config_pending,
  output logic         fault_now,           // the next line fails translation and ends the command

  // STREAMS
  input  logic         a_ready,
  input  logic         a_hit,
  input  logic [39:0]  a_address,
  input  logic         b_ready,
  input  logic         b_hit,
  input  logic [39:0]  b_address,
  input  logic         dst_ready,
  input  logic         dst_hit,
  input  logic         dst_writable,
  input  logic         dst_new_page,
  input  logic [39:0]  dst_address,

  // RESOURCES
  input  logic         slot_available,      // a buffer slot is free
  input  logic         record_space,
  input  logic         reduce_space,        // fewer than two REDUCE commands are open
  input  logic         page_space,
  input  logic         b_open,              // a B read may enter the output buffer now

  // READ REQUEST
  output logic         read_request,
  output logic         read_b,
  output logic [39:0]  read_address,
  input  logic         read_grant,

  // RECORDS
  output logic         record_push,
  output logic         record_count_write,
  output logic [12:0]  record_count,
  output logic         record_close,

  // DESTINATION PAGES
  output logic         page_push,
  output logic [39:0]  page_address,

  // WRITE SIDE
  input  logic         map_writes_done,

  // CONFIG
  input  logic         port_idle,
  output logic         tlb_start,
  output logic         tlb_flush,
  output logic [5:0]   tlb_set,
  output logic [1:0]   tlb_way,
  output logic [63:0]  tlb_entry,
  input  logic         tlb_done,
  output logic         share_write,
  output logic [3:0]   share_value,

  // RESPONSE
  output logic         response_write,
  output logic [2:0]   response_slot,
  output logic         response_fault,
  output logic [7:0]   response_cause,
  output logic [12:0]  response_index
);

  // EXECUTING COMMAND REGISTER
  logic        x_valid;
  logic        x_reduce;
  logic        x_config;
  logic [11:0] x_count;
  logic [1:0]  x_target;
  logic [5:0]  x_set;
  logic [1:0]  x_way;
  logic        config_running;
  logic        rate_wait;
  logic        command_clk;

  ncc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (x_load),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    x_map       <= d_map;
    x_reduce    <= d_reduce;
    x_config    <= !d_map && !d_reduce;
    x_binary    <= d_map && !d_scalar_en;
    x_fp        <= is_fp(d_type);
    x_type      <= d_type;
    x_op        <= d_op;
    x_scalar_en <= d_scalar_en;
    x_scalar    <= d_scalar;
    x_mask      <= d_mask;
    x_slot      <= d_slot;
    x_count     <= d_count;
    x_target    <= d_target;
    x_set       <= d_set;
    x_way       <= d_way;
  end

  // LINE CHECKS
  // Translations are checked at the A read of a line, A first, then B, then dst.
  logic trans_ready;
  logic miss;
  logic denied;
  logic last_line;
  logic grant_a;
  logic grant_b;
  logic line_complete;
  logic x_done;
  logic config_finish;

  assign x_streaming = x_valid && (x_map || x_reduce) && !x_generated;
  assign x_first     = (x_lines == 13'd0);
  assign last_line   = (x_lines == {1'b0, x_count});

  assign trans_ready = a_ready && (!x_binary || b_ready) && (!x_map || dst_ready);
  assign miss        = !a_hit || (x_binary && !b_hit) || (x_map && !dst_hit);
  assign denied      = x_map && !dst_writable;
  assign fault_now   = x_streaming && !x_phase_b && trans_ready && (miss || denied);

  // READ REQUESTS
  logic a_request;
  logic b_request;

  assign a_request = x_streaming && !x_phase_b && trans_ready && !miss && !denied
                     && slot_available && !rate_wait
                     && (!x_first || (record_space && (x_map || reduce_space)))
                     && (!x_map || page_space);
  assign b_request = x_streaming && x_phase_b && b_open;

  assign read_request  = a_request || b_request;
  assign read_b        = x_phase_b;
  assign read_address  = x_phase_b ? b_address : a_address;
  assign grant_a       = read_grant && !x_phase_b;
  assign grant_b       = read_grant && x_phase_b;
  assign line_complete = grant_b || (grant_a && !x_binary);
  assign x_advance     = line_complete;

  // RECORD UPDATES
  assign record_push        = grant_a && x_first;
  assign record_count_write = grant_a;
  assign record_count       = x_lines + 13'd1;
  assign record_close       = (line_complete && last_line) || (fault_now && !x_first);

  // DESTINATION PAGES
  assign page_push    = line_complete && x_map && (x_first || dst_new_page);
  assign page_address = dst_address;

  // CONFIG
  // A CONFIG runs once every request of earlier commands has been accepted at the port.
  assign x_config_pending = x_valid && x_config;
  assign tlb_start        = x_valid && x_config && !config_running && port_idle && (x_target != 2'd2);
  assign tlb_flush        = (x_target == 2'd1);
  assign tlb_set          = x_set;
  assign tlb_way          = x_way;
  assign tlb_entry        = x_mask;
  assign share_write      = x_valid && x_config && !config_running && port_idle && (x_target == 2'd2);
  assign share_value      = x_mask[3:0];
  assign config_finish    = share_write || (config_running && tlb_done);

  // RELEASE
  // A MAP holds X until its last write has entered the output buffer, which keeps later reads behind it.
  assign x_done = (x_reduce && ((line_complete && last_line) || fault_now))
                  || (x_map && ((fault_now && x_first) || map_writes_done))
                  || (x_config && config_finish);
  assign x_load = d_valid && d_ready && (!x_valid || x_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid        <= 1'b0;
      x_lines        <= '0;
      x_generated    <= 1'b0;
      x_phase_b      <= 1'b0;
      x_fault        <= 1'b0;
      x_cause        <= '0;
      config_running <= 1'b0;
      rate_wait      <= 1'b0;
    end else begin
      if (x_load) begin
        x_valid <= 1'b1;
      end else if (x_done) begin
        x_valid <= 1'b0;
      end

      if (x_load) begin
        x_lines     <= '0;
        x_generated <= 1'b0;
        x_fault     <= 1'b0;
      end else begin
        if (line_complete) begin
          x_lines <= x_lines + 13'd1;
        end
        if (record_close || fault_now) begin
          x_generated <= 1'b1;
        end
        if (fault_now) begin
          x_fault <= 1'b1;
          x_cause <= miss ? FAULT_TLB_MISS : FAULT_PERMISSION;
        end
      end

      if (grant_a && x_binary) begin
        x_phase_b <= 1'b1;
      end else if (grant_b) begin
        x_phase_b <= 1'b0;
      end

      if (tlb_start) begin
        config_running <= 1'b1;
      end else if (tlb_done) begin
        config_running <= 1'b0;
      end

      rate_wait <= grant_a && x_fp && (FP_CYCLES_PER_LINE > 1);
    end
  end

  // RESPONSE
  // A command that faults before its first line answers here. Later faults answer from the write side (MAP)
  // or when the discarded partial comes back (REDUCE), so the slot holds until the lanes are free of it.
  assign response_write = (fault_now && x_first) || config_finish;
  assign response_slot  = x_slot;
  assign response_fault = fault_now;
  assign response_cause = miss ? FAULT_TLB_MISS : FAULT_PERMISSION;
  assign response_index = x_lines;

endmodule
