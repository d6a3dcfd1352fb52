// Staging and issue: line records, the buffer-slot ring, the stage and issue cursors and the partial credits.
module ncc_seq_issue
  import ncc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // RECORDS FROM THE GENERATOR
  input  logic         record_push,
  input  logic         record_count_write,
  input  logic [12:0]  record_count,
  input  logic         record_close,
  input  logic         x_map,
  input  logic         x_binary,
  input  logic         x_fp,
  input  logic [2:0]   x_type,
  input  logic [3:0]   x_op,
  input  logic [2:0]   x_slot,
  input  logic         x_fault,
  input  logic         fault_now,
  input  logic         x_scalar_en,
  input  logic [31:0]  x_scalar,
  output logic         record_space,
  output logic         reduce_space,        // a REDUCE may start reading

  // READS
  input  logic         read_grant,
  input  logic         read_b,
  input  logic         x_phase_b,
  output logic         b_open,
  output logic         slot_available,
  output logic [8:0]   reads_pending,       // pushed into the output buffer and not yet returned

  // STAGING
  input  logic         rsp_valid,           // a beat is in the pin register
  input  logic         rsp_take,            // da_rsp_ready in this cycle
  output logic         rsp_take_next,       // da_rsp_ready in the next cycle
  output logic [6:0]   stage_index_next,
  output logic         stage_target_next,
  output logic         stage_reduce_last,   // the beat is the last line of a REDUCE
  output logic [2:0]   stage_slot,

  // ISSUE
  input  logic         drain_now,
  output logic         issue_valid,
  output logic         issue_reduce,
  output logic [2:0]   issue_type,
  output logic [3:0]   issue_op,
  output logic         issue_scalar_en,
  output logic [31:0]  issue_scalar,
  output logic [6:0]   issue_index,
  output logic         issue_first,
  output logic         issue_last,
  output logic         issue_parity,
  output logic         map_issue,
  output logic         map_issue_first,

  // SLOT FREES FROM THE WRITE SIDE
  input  logic         map_free,

  // PARTIALS
  input  logic         part_valid,
  output logic         part_slot_valid,
  output logic [2:0]   part_slot,
  output logic         part_drop,
  output logic [12:0]  part_index,          // line that faulted, for a dropped partial
  output logic         part_fp,
  output logic         part_bf16,
  output logic [3:0]   part_op
);

  localparam int RECORDS     = 4;
  localparam int FREE_DELAY  = 4;
  // A binary MAP result is written LANE_RESULT_LATENCY after issue. B reads are held back this many
  // cycles after such an issue, so that no B line is staged into the result buffer in that cycle.
  localparam int B_HOLD      = LANE_RESULT_LATENCY - LANE_STAGE_LATENCY - 1;

  // LINE RECORDS
  logic [RECORDS-1:0] record_map;
  logic [RECORDS-1:0] record_binary;
  logic [RECORDS-1:0] record_fp;
  logic [RECORDS-1:0] record_closed;
  logic [RECORDS-1:0] record_fault;
  logic [2:0]         record_type  [RECORDS];
  logic [3:0]         record_op    [RECORDS];
  logic [2:0]         record_slot  [RECORDS];
  logic [12:0]        record_lines [RECORDS];
  logic [2:0]         tail;                 // pointers carry a wrap bit
  logic [2:0]         head;
  logic [2:0]         used;
  logic [1:0]         gen_record;
  logic               record_pop;

  assign used         = tail - head;
  assign record_space = (used != 3'(RECORDS));
  assign gen_record   = record_push ? tail[1:0] : tail[1:0] - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail          <= '0;
      record_closed <= '0;
    end else begin
      if (record_push) begin
        tail <= tail + 3'd1;
      end
      if (record_push) begin
        record_closed[tail[1:0]] <= 1'b0;
      end
      if (record_close) begin
        record_closed[gen_record] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_map[tail[1:0]]    <= x_map;
      record_binary[tail[1:0]] <= x_binary;
      record_fp[tail[1:0]]     <= x_fp;
      record_type[tail[1:0]]   <= x_type;
      record_op[tail[1:0]]     <= x_op;
      record_slot[tail[1:0]]   <= x_slot;
    end
    if (record_count_write) begin
      record_lines[gen_record] <= record_count;
    end
    if (record_close) begin
      record_fault[gen_record] <= x_fault || fault_now;
    end
  end

  // READS IN FLIGHT
  logic [2:0] b_hold;
  logic       binary_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_pending <= '0;
      b_hold        <= '0;
    end else begin
      reads_pending <= reads_pending + 9'(read_grant) - 9'(rsp_valid);
      if (binary_issue) begin
        b_hold <= 3'(B_HOLD);
      end else if (b_hold != 3'd0) begin
        b_hold <= b_hold - 3'd1;
      end
    end
  end

  assign b_open = (b_hold == 3'd0);

  // BUFFER SLOTS
  // A REDUCE line gives its slot back FREE_DELAY cycles after its issue, once the lanes have read the operand.
  logic [7:0]            slots_used;
  logic [FREE_DELAY-1:0] reduce_free;
  logic                  reduce_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used  <= '0;
      reduce_free <= '0;
    end else begin
      reduce_free <= {reduce_free[FREE_DELAY-2:0], reduce_issue};
      slots_used  <= slots_used + 8'(read_grant && !read_b)
                     - 8'(reduce_free[FREE_DELAY-1]) - 8'(map_free);
    end
  end

  assign slot_available = !slots_used[7];

  // OPEN REDUCE COMMANDS
  // A REDUCE counts from its first read to its partial. Holding the third one back at its first read,
  // and not at its first issue, keeps the lanes at two open commands without letting staging run ahead
  // of issue, which would stretch the time from the last staging write to the result.
  logic [1:0]  reduces_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduces_open <= '0;
    end else begin
      reduces_open <= reduces_open + 2'(record_push && !x_map) - 2'(part_valid);
    end
  end

  assign reduce_space = (reduces_open != 2'd2) || part_valid;

  // STAGE CURSOR
  // The cursor names the slot and buffer of the beat now in the pin register, and it moves on to
  // the next record as soon as the current one is complete, so a record may follow back to back.
  logic [2:0]  stage_record;
  logic [12:0] staged;
  logic        stage_done;
  logic [2:0]  beat_record;
  logic [12:0] beat_staged;
  logic        line_staged;
  logic [7:0]  lines_ready;
  logic [6:0]  stage_index;
  logic        stage_target;

  assign stage_done  = (stage_record != tail) && record_closed[stage_record[1:0]]
                       && (staged == record_lines[stage_record[1:0]]);
  assign beat_record = stage_done ? stage_record + 3'd1 : stage_record;
  assign beat_staged = stage_done ? 13'd0 : staged;
  assign line_staged = rsp_valid && (stage_target || !record_binary[beat_record[1:0]]);

  assign stage_target_next = rsp_valid ? (!stage_target && record_binary[beat_record[1:0]]) : stage_target;
  assign stage_index_next  = stage_index + 7'(line_staged);
  assign stage_reduce_last = line_staged && !record_map[beat_record[1:0]] && record_closed[beat_record[1:0]]
                             && (beat_staged + 13'd1 == record_lines[beat_record[1:0]])
                             && !record_fault[beat_record[1:0]];
  assign stage_slot        = record_slot[beat_record[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_record <= '0;
      staged       <= '0;
      stage_index  <= '0;
      stage_target <= 1'b0;
    end else begin
      stage_record <= beat_record;
      staged       <= beat_staged + 13'(line_staged);
      stage_index  <= stage_index_next;
      stage_target <= stage_target_next;
    end
  end

  // ISSUE CURSOR
  logic [12:0] issued;
  logic [6:0]  issue_slot;
  logic        more_known;
  logic        last;
  logic        fp_wait;
  logic        binary_ok;

  assign more_known = (issued + 13'd1 < record_lines[head[1:0]]) || record_closed[head[1:0]];
  assign last       = record_closed[head[1:0]] && (issued + 13'd1 == record_lines[head[1:0]]);
  // A binary MAP issues only with no read in flight and no B read about to start, and never beside a drain.
  assign binary_ok  = !record_binary[head[1:0]] || ((reads_pending == 9'd0) && !x_phase_b && !drain_now);

  assign issue_valid  = (lines_ready != 8'd0) && more_known && !(record_fp[head[1:0]] && fp_wait)
                        && binary_ok;
  assign binary_issue = issue_valid && record_binary[head[1:0]];
  assign reduce_issue = issue_valid && !record_map[head[1:0]];
  assign map_issue    = issue_valid && record_map[head[1:0]];
  assign map_issue_first = map_issue && (issued == 13'd0);
  assign record_pop   = issue_valid && last;

  assign issue_reduce    = !record_map[head[1:0]];
  assign issue_type      = record_type[head[1:0]];
  assign issue_op        = record_op[head[1:0]];
  assign issue_scalar_en = x_scalar_en;
  assign issue_scalar    = x_scalar;
  assign issue_index     = issue_slot;
  assign issue_first     = !record_map[head[1:0]] && (issued == 13'd0);
  assign issue_last      = !record_map[head[1:0]] && last;
  assign issue_parity    = !record_map[head[1:0]] && issued[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      issued      <= '0;
      issue_slot  <= '0;
      lines_ready <= '0;
      fp_wait     <= 1'b0;
    end else begin
      lines_ready <= lines_ready_next;
      if (issue_valid) begin
        issue_slot <= issue_slot + 7'd1;
      end
      if (record_pop) begin
        head   <= head + 3'd1;
        issued <= '0;
      end else if (issue_valid) begin
        issued <= issued + 13'd1;
      end
      fp_wait     <= issue_valid && record_fp[head[1:0]] && (FP_CYCLES_PER_LINE > 1);
    end
  end

  // STAGING PACE
  // Read data is taken no faster than lines issue, so that a staged line never waits behind more than one
  // other and the time from a REDUCE's last staging write to its result stays bounded. A beat is counted as
  // taken in every cycle that the port is open. Floating-point lines of two cycles, at the head or being
  // staged, close the port at two such lines and the rest at three, which integers fill at one a cycle. A
  // binary MAP at the head issues only once every read has returned, so it never closes the port.
  logic [7:0] lines_ready_next;
  logic [7:0] lines_ahead;
  logic       pace_fp;

  assign lines_ready_next = lines_ready + 8'(line_staged) - 8'(issue_valid);
  assign lines_ahead      = lines_ready_next + 8'(rsp_take);
  assign pace_fp          = (FP_CYCLES_PER_LINE > 1)
                            && ((record_fp[head[1:0]] && (head != tail))
                                || (record_fp[beat_record[1:0]] && (beat_record != tail)));
  assign rsp_take_next    = (head == tail) || record_binary[head[1:0]] || (lines_ahead < (pace_fp ? 8'd2 : 8'd3));

  // PARTIAL TAGS
  // One entry for each REDUCE between its last issue and its partial.
  logic [1:0] tag_valid;
  logic       tag_write;
  logic       tag_read;
  logic [2:0] tag_slot [2];
  logic [1:0] tag_drop;
  logic [1:0] tag_fp;
  logic [1:0] tag_bf16;
  logic [3:0] tag_op   [2];
  logic [12:0] tag_index [2];
  logic       tag_push;

  assign tag_push = reduce_issue && last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_write <= 1'b0;
      tag_read  <= 1'b0;
    end else begin
      // A full queue may take a tag in the cycle that it gives one up, into the same entry.
      if (part_valid) begin
        tag_valid[tag_read] <= 1'b0;
        tag_read            <= !tag_read;
      end
      if (tag_push) begin
        tag_valid[tag_write] <= 1'b1;
        tag_write            <= !tag_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_slot[tag_write] <= record_slot[head[1:0]];
      tag_drop[tag_write] <= record_fault[head[1:0]];
      tag_fp[tag_write]   <= record_fp[head[1:0]];
      tag_bf16[tag_write] <= (record_type[head[1:0]] == TYPE_BF16);
      tag_op[tag_write]   <= record_op[head[1:0]];
      tag_index[tag_write] <= record_lines[head[1:0]];
    end
  end

  // READ SIDE
  // The entry that the next partial will use is copied into registers ahead of it, so the top
  // reduction starts from flops and not from the tag read multiplexer. The copy follows the
  // entry exactly, including a tag written into it in the same cycle.
  logic        read_next;
  logic        read_hit;
  logic        head_valid;
  logic [2:0]  head_slot;
  logic        head_drop;
  logic        head_fp;
  logic        head_bf16;
  logic [3:0]  head_op;
  logic [12:0] head_index;

  assign read_next = rst_n && (part_valid ? !tag_read : tag_read);
  assign read_hit  = tag_push && (tag_write == read_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= read_hit || tag_valid[read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (read_hit) begin
      head_slot  <= record_slot[head[1:0]];
      head_drop  <= record_fault[head[1:0]];
      head_fp    <= record_fp[head[1:0]];
      head_bf16  <= (record_type[head[1:0]] == TYPE_BF16);
      head_op    <= record_op[head[1:0]];
      head_index <= record_lines[head[1:0]];
    end else begin
      head_slot  <= tag_slot[read_next];
      head_drop  <= tag_drop[read_next];
      head_fp    <= tag_fp[read_next];
      head_bf16  <= tag_bf16[read_next];
      head_op    <= tag_op[read_next];
      head_index <= tag_index[read_next];
    end
  end

  assign part_slot_valid = head_valid;
  assign part_slot       = head_slot;
  assign part_drop       = head_drop;
  assign part_fp         = head_fp;
  assign part_bf16       = head_bf16;
  assign part_op         = head_op;
  assign part_index      = head_index;

endmodule
