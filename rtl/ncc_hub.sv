// Hub of the vector unit: sequencer, TLB, port arbiter, response slots, top reduction and lane ports.
module ncc_hub
  import ncc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_reset_n,
  input  logic                         scan_en,

  // FRONT END
  input  logic                         command_valid,
  output logic                         command_ready,
  input  logic [127:0]                 command_flit0,
  input  logic [127:0]                 command_flit1,
  output logic                         response_valid,
  input  logic                         response_ready,
  output logic [63:0]                  response_data,
  output logic                         response_fault,

  // DATA ARRAY
  output logic                         da_req_valid,
  input  logic                         da_req_ready,
  output logic                         da_req_write,
  output logic [39:0]                  da_req_addr,
  output logic [511:0]                 da_req_wdata,
  output logic [63:0]                  da_req_wbe,
  input  logic                         da_rsp_valid,
  output logic                         da_rsp_ready,
  input  logic [511:0]                 da_rsp_rdata,
  input  logic                         llc_req,
  input  logic                         llc_fill,
  output logic                         llc_gnt,

  // LANE PARTITIONS
  output logic [LANES-1:0]             lane_rst_n,
  output logic [LANES-1:0]             stage_valid,
  output logic [LANES-1:0]             stage_target,
  output logic [LANES-1:0][6:0]        stage_index,
  output logic [LANES-1:0][127:0]      stage_data,
  output logic [LANES-1:0]             issue_valid,
  output logic [LANES-1:0]             issue_reduce,
  output logic [LANES-1:0][2:0]        issue_type,
  output logic [LANES-1:0][3:0]        issue_op,
  output logic [LANES-1:0]             issue_scalar_en,
  output logic [LANES-1:0][31:0]       issue_scalar,
  output logic [LANES-1:0][6:0]        issue_index,
  output logic [LANES-1:0]             issue_first,
  output logic [LANES-1:0]             issue_last,
  output logic [LANES-1:0]             issue_parity,
  output logic [LANES-1:0]             drain_valid,
  output logic [LANES-1:0][6:0]        drain_index,
  input  logic [LANES-1:0][127:0]      drain_data,
  input  logic [LANES-1:0]             part_valid,
  input  logic [LANES-1:0][63:0]       part_data
);

  logic clk;
  logic rst_n;

  assign clk   = core_clk;
  assign rst_n = core_reset_n;

  // DECODER AND SLOTS
  logic [2:0]   part_slot;
  logic [12:0]  part_index;
  logic         drop_write;
  logic         slot_free;
  logic [2:0]   slot_next;
  logic         slot_take;
  logic         illegal;
  logic         tlb_swept;
  logic         d_valid;
  logic         d_load;
  logic         d_ready;
  logic         x_load;
  logic [2:0]   d_slot;
  logic         d_map;
  logic         d_reduce;
  logic [2:0]   d_type;
  logic [3:0]   d_op;
  logic         d_scalar_en;
  logic [31:0]  d_scalar;
  logic [63:0]  d_mask;
  logic [11:0]  d_count;
  logic [39:0]  d_base_a;
  logic [39:0]  d_base_b;
  logic [39:0]  d_base_dst;
  logic [1:0]   d_target;
  logic [5:0]   d_set;
  logic [1:0]   d_way;

  ncc_seq_decode u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_flit0 (command_flit0),
    .command_flit1 (command_flit1),
    .tlb_swept     (tlb_swept),
    .slot_free     (slot_free),
    .slot_next     (slot_next),
    .slot_take     (slot_take),
    .illegal       (illegal),
    .d_valid       (d_valid),
    .d_take        (x_load),
    .d_slot        (d_slot),
    .d_map         (d_map),
    .d_reduce      (d_reduce),
    .d_type        (d_type),
    .d_op          (d_op),
    .d_scalar_en   (d_scalar_en),
    .d_scalar      (d_scalar),
    .d_mask        (d_mask),
    .d_count       (d_count),
    .d_base_a      (d_base_a),
    .d_base_b      (d_base_b),
    .d_base_dst    (d_base_dst),
    .d_target      (d_target),
    .d_set         (d_set),
    .d_way         (d_way)
  );

  assign d_load = slot_take && !illegal;

  logic         gen_response;
  logic [2:0]   gen_slot;
  logic         gen_fault;
  logic [7:0]   gen_cause;
  logic [12:0]  gen_index;
  logic         map_response;
  logic [2:0]   map_slot;
  logic         map_fault;
  logic [7:0]   map_cause;
  logic [12:0]  map_index;
  logic         reduce_valid;
  logic [2:0]   reduce_slot;
  logic [63:0]  reduce_data;
  logic [2:0]   slot_head;

  ncc_slots u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .take           (slot_take),
    .next_slot      (slot_next),
    .slot_free      (slot_free),
    .illegal_write  (illegal),
    .gen_write      (gen_response),
    .gen_slot       (gen_slot),
    .gen_fault      (gen_fault),
    .gen_cause      (gen_cause),
    .gen_index      (gen_index),
    .map_write      (map_response),
    .map_slot       (map_slot),
    .map_fault      (map_fault),
    .map_cause      (map_cause),
    .map_index      (map_index),
    .reduce_write   (reduce_valid),
    .reduce_slot    (reduce_slot),
    .drop_write     (drop_write),
    .drop_slot      (part_slot),
    .drop_index     (part_index),
    .reduce_data    (reduce_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_fault (response_fault),
    .head           (slot_head)
  );

  // EXECUTING COMMAND
  logic         x_map;
  logic         x_binary;
  logic         x_fp;
  logic [2:0]   x_type;
  logic [3:0]   x_op;
  logic         x_scalar_en;
  logic [31:0]  x_scalar;
  logic [63:0]  x_mask;
  logic [2:0]   x_slot;
  logic [12:0]  x_lines;
  logic         x_generated;
  logic         x_fault;
  logic [7:0]   x_cause;
  logic         x_streaming;
  logic         x_first;
  logic         x_advance;
  logic         x_phase_b;
  logic         x_config_pending;
  logic         fault_now;

  // STREAMS A, B AND DST
  localparam int STREAMS = 3;

  logic [STREAMS-1:0]        stream_d_used;
  logic [STREAMS-1:0]        stream_x_used;
  logic [STREAMS-1:0][39:0]  stream_d_base;
  logic [STREAMS-1:0]        stream_d_ready;
  logic [STREAMS-1:0][33:0]  stream_d_page;
  logic [STREAMS-1:0][33:0]  stream_x_page;
  logic [STREAMS-1:0]        stream_ready;
  logic [STREAMS-1:0]        stream_hit;
  logic [STREAMS-1:0]        stream_writable;
  logic [STREAMS-1:0]        stream_new_page;
  logic [STREAMS-1:0][39:0]  stream_address;
  logic [STREAMS-1:0][2:0]   stream_want;
  logic [STREAMS-1:0]        stream_result;

  logic         result_valid;
  logic [3:0]   result_id;
  logic         result_hit;
  logic         result_writable;
  logic [33:0]  result_ppn;

  assign stream_d_used[0] = d_valid && (d_map || d_reduce);
  assign stream_d_used[1] = d_valid && d_map && !d_scalar_en;
  assign stream_d_used[2] = d_valid && d_map;
  assign stream_x_used[0] = x_streaming;
  assign stream_x_used[1] = x_streaming && x_binary;
  assign stream_x_used[2] = x_streaming && x_map;
  assign stream_d_base[0] = d_base_a;
  assign stream_d_base[1] = d_base_b;
  assign stream_d_base[2] = d_base_dst;
  assign d_ready          = &stream_d_ready;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    assign stream_result[s] = result_valid && (result_id[3:2] == 2'(s));

    ncc_seq_stream u_stream (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .d_load          (d_load),
      .d_used          (stream_d_used[s]),
      .d_base          (stream_d_base[s]),
      .d_ready         (stream_d_ready[s]),
      .d_page          (stream_d_page[s]),
      .x_load          (x_load),
      .x_used          (stream_x_used[s]),
      .x_first         (x_first),
      .x_advance       (x_advance),
      .x_page          (stream_x_page[s]),
      .line_ready      (stream_ready[s]),
      .line_hit        (stream_hit[s]),
      .line_writable   (stream_writable[s]),
      .line_new_page   (stream_new_page[s]),
      .line_address    (stream_address[s]),
      .lookup_d_enable (!x_config_pending),
      .lookup_want     (stream_want[s]),
      .result_valid    (stream_result[s]),
      .result_kind     (result_id[1:0]),
      .result_hit      (result_hit),
      .result_writable (result_writable),
      .result_ppn      (result_ppn)
    );
  end

  // LOOKUP CHOICE
  // Next pages of the executing command go first, then the first pages of the decoded one.
  logic         lookup_valid;
  logic [1:0]   lookup_stream;
  logic [1:0]   lookup_kind;
  logic [33:0]  lookup_page;
  logic         lookup_ready;
  logic         lookup_kill;

  always_comb begin
    lookup_valid  = 1'b0;
    lookup_stream = '0;
    lookup_kind   = '0;
    for (int k = 2; k >= 1; k--) begin
      for (int s = STREAMS - 1; s >= 0; s--) begin
        if (stream_want[s][k]) begin
          lookup_valid  = 1'b1;
          lookup_stream = 2'(s);
          lookup_kind   = 2'(k);
        end
      end
    end
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (stream_want[s][0]) begin
        lookup_valid  = 1'b1;
        lookup_stream = 2'(s);
        lookup_kind   = 2'd0;
      end
    end
  end

  assign lookup_page = (lookup_kind == 2'd0) ? stream_x_page[lookup_stream] : stream_d_page[lookup_stream];

  assign lookup_kill = x_load && (lookup_kind == 2'd0);

  // TLB
  logic         tlb_start;
  logic         tlb_flush;
  logic [5:0]   tlb_set;
  logic [1:0]   tlb_way;
  logic [63:0]  tlb_entry;
  logic         tlb_done;

  ncc_tlb u_tlb (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid && lookup_ready),
    .lookup_page     (lookup_page),
    .lookup_increment(lookup_kind != 2'd1),
    .lookup_id       ({lookup_stream, lookup_kind}),
    .lookup_kill     (lookup_kill),
    .lookup_ready    (lookup_ready),
    .result_valid    (result_valid),
    .result_id       (result_id),
    .result_hit      (result_hit),
    .result_writable (result_writable),
    .result_ppn      (result_ppn),
    .config_start    (tlb_start),
    .config_flush    (tlb_flush),
    .config_set      (tlb_set),
    .config_way      (tlb_way),
    .config_entry    (tlb_entry),
    .config_done     (tlb_done),
    .swept           (tlb_swept)
  );

  // LINE GENERATOR
  logic         slot_available;
  logic         record_space;
  logic         reduce_space;
  logic         page_space;
  logic         b_open;
  logic         read_request;
  logic         read_b;
  logic [39:0]  read_address;
  logic         read_grant;
  logic         record_push;
  logic         record_count_write;
  logic [12:0]  record_count;
  logic         record_close;
  logic         page_push;
  logic [39:0]  page_address;
  logic         map_writes_done;
  logic         buffer_busy;
  logic         share_write;
  logic [3:0]   share_value;

  ncc_seq_gen u_gen (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .d_valid            (d_valid),
    .d_ready            (d_ready),
    .x_load             (x_load),
    .d_slot             (d_slot),
    .d_map              (d_map),
    .d_reduce           (d_reduce),
    .d_type             (d_type),
    .d_op               (d_op),
    .d_scalar_en        (d_scalar_en),
    .d_scalar           (d_scalar),
    .d_mask             (d_mask),
    .d_count            (d_count),
    .d_target           (d_target),
    .d_set              (d_set),
    .d_way              (d_way),
    .x_map              (x_map),
    .x_binary           (x_binary),
    .x_fp               (x_fp),
    .x_type             (x_type),
    .x_op               (x_op),
    .x_scalar_en        (x_scalar_en),
    .x_scalar           (x_scalar),
    .x_mask             (x_mask),
    .x_slot             (x_slot),
    .x_lines            (x_lines),
    .x_generated        (x_generated),
    .x_fault            (x_fault),
    .x_cause            (x_cause),
    .x_streaming        (x_streaming),
    .x_first            (x_first),
    .x_advance          (x_advance),
    .x_phase_b          (x_phase_b),
    .x_config_pending   (x_config_pending),
    .fault_now          (fault_now),
    .a_ready            (stream_ready[0]),
    .a_hit              (stream_hit[0]),
    .a_address          (stream_address[0]),
    .b_ready            (stream_ready[1]),
    .b_hit              (stream_hit[1]),
    .b_address          (stream_address[1]),
    .dst_ready          (stream_ready[2]),
    .dst_hit            (stream_hit[2]),
    .dst_writable       (stream_writable[2]),
    .dst_new_page       (stream_new_page[2]),
    .dst_address        (stream_address[2]),
    .slot_available     (slot_available),
    .record_space       (record_space),
    .reduce_space       (reduce_space),
    .page_space         (page_space),
    .b_open             (b_open),
    .read_request       (read_request),
    .read_b             (read_b),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .record_push        (record_push),
    .record_count_write (record_count_write),
    .record_count       (record_count),
    .record_close       (record_close),
    .page_push          (page_push),
    .page_address       (page_address),
    .map_writes_done    (map_writes_done),
    .port_idle          (!buffer_busy),
    .tlb_start          (tlb_start),
    .tlb_flush          (tlb_flush),
    .tlb_set            (tlb_set),
    .tlb_way            (tlb_way),
    .tlb_entry          (tlb_entry),
    .tlb_done           (tlb_done),
    .share_write        (share_write),
    .share_value        (share_value),
    .response_write     (gen_response),
    .response_slot      (gen_slot),
    .response_fault     (gen_fault),
    .response_cause     (gen_cause),
    .response_index     (gen_index)
  );

  // STAGING AND ISSUE
  logic         rsp_valid;
  logic [511:0] rsp_data;
  logic [6:0]   stage_index_next;
  logic         stage_target_next;
  logic         stage_reduce_last;
  logic [2:0]   stage_slot;
  logic         rsp_take_next;
  logic [8:0]   reads_pending;
  logic         drain_now;
  logic [6:0]   drain_slot;
  logic         issue_now;
  logic         issue_now_reduce;
  logic [2:0]   issue_now_type;
  logic [3:0]   issue_now_op;
  logic         issue_now_scalar_en;
  logic [31:0]  issue_now_scalar;
  logic [6:0]   issue_now_index;
  logic         issue_now_first;
  logic         issue_now_last;
  logic         issue_now_parity;
  logic         map_issue;
  logic         map_issue_first;
  logic         map_free;
  logic [LANES-1:0] part_valid_q;
  logic [LANES-1:0][63:0] part_data_q;
  logic         part_slot_valid;
  logic         part_drop;
  logic         part_fp;
  logic         part_bf16;
  logic [3:0]   part_op;

  ncc_seq_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .record_push       (record_push),
    .record_count_write(record_count_write),
    .record_count      (record_count),
    .record_close      (record_close),
    .x_map             (x_map),
    .x_binary          (x_binary),
    .x_fp              (x_fp),
    .x_type            (x_type),
    .x_op              (x_op),
    .x_slot            (x_slot),
    .x_fault           (x_fault),
    .fault_now         (fault_now),
    .x_scalar_en       (x_scalar_en),
    .x_scalar          (x_scalar),
    .record_space      (record_space),
    .reduce_space      (reduce_space),
    .read_grant        (read_grant),
    .read_b            (read_b),
    .x_phase_b         (x_phase_b),
    .b_open            (b_open),
    .slot_available    (slot_available),
    .reads_pending     (reads_pending),
    .rsp_valid         (rsp_valid),
    .rsp_take          (da_rsp_ready),
    .rsp_take_next     (rsp_take_next),
    .stage_index_next  (stage_index_next),
    .stage_target_next (stage_target_next),
    .stage_reduce_last (stage_reduce_last),
    .stage_slot        (stage_slot),
    .drain_now         (drain_now),
    .issue_valid       (issue_now),
    .issue_reduce      (issue_now_reduce),
    .issue_type        (issue_now_type),
    .issue_op          (issue_now_op),
    .issue_scalar_en   (issue_now_scalar_en),
    .issue_scalar      (issue_now_scalar),
    .issue_index       (issue_now_index),
    .issue_first       (issue_now_first),
    .issue_last        (issue_now_last),
    .issue_parity      (issue_now_parity),
    .map_issue         (map_issue),
    .map_issue_first   (map_issue_first),
    .map_free          (map_free),
    .part_valid        (part_valid_q[0]),
    .part_slot_valid   (part_slot_valid),
    .part_slot         (part_slot),
    .part_drop         (part_drop),
    .part_index        (part_index),
    .part_fp           (part_fp),
    .part_bf16         (part_bf16),
    .part_op           (part_op)
  );

  // WRITE SIDE
  logic [LANES-1:0][127:0] drain_data_q;
  logic         write_request;
  logic [39:0]  write_address;
  logic [511:0] write_data;
  logic [63:0]  write_mask;
  logic         write_last;
  logic         write_grant;
  logic         last_accepted;

  ncc_seq_write u_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .map_issue       (map_issue),
    .map_issue_first (map_issue_first),
    .issue_index     (issue_now_index),
    .x_mask          (x_mask),
    .x_slot          (x_slot),
    .x_lines         (x_lines),
    .x_generated     (x_generated),
    .x_fault         (x_fault),
    .x_cause         (x_cause),
    .page_push       (page_push),
    .page_address    (page_address),
    .page_space      (page_space),
    .drain_now       (drain_now),
    .drain_index     (drain_slot),
    .drain_data      (drain_data_q),
    .map_free        (map_free),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .write_last      (write_last),
    .write_grant     (write_grant),
    .map_writes_done (map_writes_done),
    .last_accepted   (last_accepted),
    .response_write  (map_response),
    .response_slot   (map_slot),
    .response_fault  (map_fault),
    .response_cause  (map_cause),
    .response_index  (map_index)
  );

  // ARBITER AND PORT
  logic buffer_space;
  logic push;
  logic buffer_reads;
  logic buffer_two_reads;

  ncc_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .read_request  (read_request),
    .buffer_space  (buffer_space),
    .buffer_busy   (buffer_busy),
    .write_grant   (write_grant),
    .read_grant    (read_grant),
    .push          (push),
    .llc_req       (llc_req),
    .llc_fill      (llc_fill),
    .llc_gnt       (llc_gnt),
    .share_write   (share_write),
    .share_value   (share_value)
  );

  ncc_da_port u_da_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (push),
    .push_write       (write_grant),
    .push_address     (write_grant ? write_address : read_address),
    .push_data        (write_data),
    .push_mask        (write_mask),
    .push_last        (write_grant && write_last),
    .buffer_space     (buffer_space),
    .buffer_busy      (buffer_busy),
    .buffer_reads     (buffer_reads),
    .buffer_two_reads (buffer_two_reads),
    .last_accepted    (last_accepted),
    .da_req_valid     (da_req_valid),
    .da_req_ready     (da_req_ready),
    .da_req_write     (da_req_write),
    .da_req_addr      (da_req_addr),
    .da_req_wdata     (da_req_wdata),
    .da_req_wbe       (da_req_wbe),
    .da_rsp_valid     (da_rsp_valid),
    .da_rsp_ready     (da_rsp_ready),
    .da_rsp_rdata     (da_rsp_rdata),
    .rsp_take_next    (rsp_take_next),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data)
  );

  // TOP REDUCTION
  // A REDUCE that faulted after issuing lines answers when its partial comes back, which is then dropped.
  assign drop_write = part_valid_q[0] && part_drop;

  logic [63:0] partials [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_partial
    assign partials[k] = part_data_q[k];
  end

  ncc_top_reduce u_top_reduce (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .part_valid   (part_valid_q[0]),
    .part_data    (partials),
    .part_slot    (part_slot),
    .part_drop    (part_drop),
    .part_fp      (part_fp),
    .part_bf16    (part_bf16),
    .part_op      (part_op),
    .result_valid (reduce_valid),
    .result_slot  (reduce_slot),
    .result_data  (reduce_data)
  );

  // LANE PORTS
  // Stage data leaves the read-data pin registers straight for the lanes; each lane takes its own 16 bytes.
  logic read_beat;

  assign read_beat = da_rsp_valid && da_rsp_ready;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign stage_data[k] = rsp_data[128*k +: 128];

    ncc_lane_port u_port (
      .clk                  (clk),
      .rst_n                (rst_n),
      .core_reset_n         (core_reset_n),
      .da_rsp_valid         (read_beat),
      .stage_index_next     (stage_index_next),
      .stage_target_next    (stage_target_next),
      .issue_valid          (issue_now),
      .issue_reduce         (issue_now_reduce),
      .issue_type           (issue_now_type),
      .issue_op             (issue_now_op),
      .issue_scalar_en      (issue_now_scalar_en),
      .issue_scalar         (issue_now_scalar),
      .issue_index          (issue_now_index),
      .issue_first          (issue_now_first),
      .issue_last           (issue_now_last),
      .issue_parity         (issue_now_parity),
      .drain_valid          (drain_now),
      .drain_index          (drain_slot),
      .part_valid           (part_valid_q[k]),
      .part_data            (part_data_q[k]),
      .drain_data           (drain_data_q[k]),
      .lane_rst_n           (lane_rst_n[k]),
      .lane_stage_valid     (stage_valid[k]),
      .lane_stage_target    (stage_target[k]),
      .lane_stage_index     (stage_index[k]),
      .lane_issue_valid     (issue_valid[k]),
      .lane_issue_reduce    (issue_reduce[k]),
      .lane_issue_type      (issue_type[k]),
      .lane_issue_op        (issue_op[k]),
      .lane_issue_scalar_en (issue_scalar_en[k]),
      .lane_issue_scalar    (issue_scalar[k]),
      .lane_issue_index     (issue_index[k]),
      .lane_issue_first     (issue_first[k]),
      .lane_issue_last      (issue_last[k]),
      .lane_issue_parity    (issue_parity[k]),
      .lane_drain_valid     (drain_valid[k]),
      .lane_drain_index     (drain_index[k]),
      .lane_part_valid      (part_valid[k]),
      .lane_part_data       (part_data[k]),
      .lane_drain_data      (drain_data[k])
    );
  end

  // ASSERTIONS
  // A REDUCE answers at most REDUCE_BOUND cycles after the staging write of its last line, when no earlier
  // response waits and the front end stays ready. The simulator takes no cycle ranges, so the window of
  // REDUCE_BOUND + 1 cycles is spelled out.
  logic bound_start;
  logic bound_hold;

  assign bound_start = stage_reduce_last && (slot_head == stage_slot);
  assign bound_hold  = rst_n && response_ready && !response_valid;

  ncc_reduce_bound_window: assert property (
    @(posedge clk)
    REDUCE_BOUND == 27
  );

  ncc_reduce_bound: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !($past(bound_start, 27)
      && bound_hold && $past(bound_hold, 1) && $past(bound_hold, 2) && $past(bound_hold, 3)
      && $past(bound_hold, 4) && $past(bound_hold, 5) && $past(bound_hold, 6) && $past(bound_hold, 7)
      && $past(bound_hold, 8) && $past(bound_hold, 9) && $past(bound_hold, 10) && $past(bound_hold, 11)
      && $past(bound_hold, 12) && $past(bound_hold, 13) && $past(bound_hold, 14) && $past(bound_hold, 15)
      && $past(bound_hold, 16) && $past(bound_hold, 17) && $past(bound_hold, 18) && $past(bound_hold, 19)
      && $past(bound_hold, 20) && $past(bound_hold, 21) && $past(bound_hold, 22) && $past(bound_hold, 23)
      && $past(bound_hold, 24) && $past(bound_hold, 25) && $past(bound_hold, 26) && $past(bound_hold, 27))
  );

  // Read data never arrives without a read accepted before it.
  ncc_read_owed: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    da_rsp_valid |-> (reads_pending > 9'(buffer_reads) + 9'(buffer_two_reads) + 9'(rsp_valid))
  );

  // The slice holds da_req_ready low while the LLC owns the port.
  ncc_llc_owns_port: assume property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    llc_gnt |-> !da_req_ready
  );

  // The four lanes fold in step.
  ncc_partials_together: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    part_valid_q[0] |-> ((&part_valid_q) && part_slot_valid)
  );

endmodule
