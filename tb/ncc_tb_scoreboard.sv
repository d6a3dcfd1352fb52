module ncc_tb_scoreboard
  import ncc_pkg::*;
  import ncc_model_pkg::*;
  import ncc_bench_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mesh_clk,
  input  logic         mesh_rst_n,
  input  logic         test_mode,
  input  logic         checks_on,

  input  logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic [127:0] cmd_flit,
  input  logic         rsp_valid,
  input  logic         rsp_ready,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_fault,

  input  logic         da_req_valid,
  input  logic         da_req_ready,
  input  logic         da_req_write,
  input  logic [39:0]  da_req_addr,
  input  logic [511:0] da_req_wdata,
  input  logic [63:0]  da_req_wbe,
  input  logic         da_rsp_valid,
  input  logic         da_rsp_ready,
  input  logic [511:0] da_rsp_rdata,
  input  logic         llc_gnt,

  output logic [3:0]   arb_share_bound
);

  localparam int STREAM_A   = 0;
  localparam int STREAM_B   = 1;
  localparam int STREAM_DST = 2;

  // TLB MODEL
  logic [63:0] tlb [64][4];

  function automatic void tlb_clear();
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 4; w++) tlb[s][w] = '0;
  endfunction

  // 0 miss, 1 read-only, 2 writable
  function automatic int translate(input logic [39:0] va, output logic [39:0] pa);
    logic [5:0] set;
    set = va[11:6];
    pa  = '0;
    for (int w = 0; w < 4; w++) begin
      if (tlb[set][w][63] && tlb[set][w][61:34] == va[39:12]) begin
        pa = {tlb[set][w][33:0], va[5:0]};
        return tlb[set][w][62] ? 2 : 1;
      end
    end
    return 0;
  endfunction

  // STATE
  command_record responses[$];      // awaiting a response, in order
  command_record traffic[$];        // may still use the data-array port, in order
  command_record pending;           // MAP whose flit 1 is still to come
  bit            expect_flit1 = 1'b0;
  int unsigned   next_id      = 0;

  typedef struct {
    command_record record;
    int            stream;
    int unsigned   line;
  } read_slot_t;

  read_slot_t    reads_owed[$];
  logic [127:0]  taken_log[$];      // flit 0 of each command taken whole

  // COUNTS
  int unsigned commands_seen   = 0;
  int unsigned responses_seen  = 0;
  int unsigned faults_seen     = 0;
  int unsigned reads_seen      = 0;
  int unsigned writes_seen     = 0;
  int unsigned writes_checked  = 0;
  int unsigned reduces_checked = 0;
  int unsigned discarded_count = 0;
  int unsigned cut_flits       = 0;   // flit 1 of a command cut by a core reset
  int unsigned core_resets     = 0;
  int unsigned mesh_resets     = 0;
  logic [63:0] last_response   = '0;
  bit          last_fault      = 1'b0;

  // KNOWN ANSWERS
  // REDUCE results that the sequencer gives in advance, by command id, with a label for the message.
  logic [63:0] known_value [int unsigned];
  string       known_label [int unsigned];
  int unsigned known_checked = 0;

  function automatic void expect_known(input int unsigned id, input logic [63:0] value, input string label);
    known_value[id] = value;
    known_label[id] = label;
  endfunction

  initial begin
    tlb_clear();
    arb_share_bound = 4'd1;
    pending = null;
  end

  // PREDICTION
  function automatic void predict(command_record record);
    logic [39:0] pa;
    int          status;

    if (record.opcode == OPC_CONFIG) record.legal = config_legal(record.flit0);
    else record.legal = command_legal(record.opcode, record.elem_type, record.op);

    if (!record.legal) begin
      record.faulted = 1'b1;
      record.cause   = FAULT_ILLEGAL;
      return;
    end

    if (record.opcode == OPC_CONFIG) begin
      case (record.flit0[7:4])
        CFG_TLB_WRITE: tlb[record.flit0[13:8]][record.flit0[15:14]] = record.flit0[95:32];
        CFG_TLB_FLUSH: tlb_clear();
        default: begin
          logic [3:0] share;
          share = (record.flit0[35:32] == 0) ? 4'd1 : record.flit0[35:32];
          if (share > arb_share_bound) arb_share_bound = share;
        end
      endcase
      return;
    end

    record.pa_a   = new[record.lines];
    record.a_data = new[record.lines];
    if (record.uses_b()) begin
      record.pa_b   = new[record.lines];
      record.b_data = new[record.lines];
    end
    if (record.is_map()) record.pa_dst = new[record.lines];

    record.fault_line = record.lines;
    for (int k = 0; k < record.lines; k++) begin
      if (translate(record.a + 40'(k), pa) == 0) begin
        record.faulted    = 1'b1;
        record.cause      = FAULT_TLB_MISS;
        record.fault_line = k;
        break;
      end
      record.pa_a[k] = pa;
      if (record.uses_b()) begin
        if (translate(record.b + 40'(k), pa) == 0) begin
          record.faulted    = 1'b1;
          record.cause      = FAULT_TLB_MISS;
          record.fault_line = k;
          break;
        end
        record.pa_b[k] = pa;
      end
      if (record.is_map()) begin
        status = translate(record.dst + 40'(k), pa);
        if (status != 2) begin
          record.faulted    = 1'b1;
          record.cause      = (status == 0) ? FAULT_TLB_MISS : FAULT_PERMISSION;
          record.fault_line = k;
          break;
        end
        record.pa_dst[k] = pa;
      end
    end

    // A design may read ahead of a fault, so reads go as far as each stream translates.
    record.a_limit = record.lines;
    record.b_limit = record.uses_b() ? record.lines : 0;
    for (int k = record.fault_line; k < record.lines; k++) begin
      if (translate(record.a + 40'(k), pa) == 0) begin
        record.a_limit = k;
        break;
      end
      record.pa_a[k] = pa;
    end
    if (record.uses_b()) begin
      for (int k = record.fault_line; k < record.lines; k++) begin
        if (translate(record.b + 40'(k), pa) == 0) begin
          record.b_limit = k;
          break;
        end
        record.pa_b[k] = pa;
      end
    end

    record.write_limit   = record.is_map() ? record.fault_line : 0;
    if (record.is_map()) record.read_required = record.fault_line;
    else record.read_required = record.faulted ? 0 : record.lines;
  endfunction

  function automatic logic [64:0] expected_response(command_record record);
    if (record.faulted)
      return {1'b1, record.cause, 43'd0, 13'(record.fault_line)};
    if (record.opcode == OPC_CONFIG) return {1'b0, 64'd0};
    if (record.is_map()) return {1'b0, 51'd0, 13'(record.lines)};
    begin
      reduce_state_t state;
      state = reduce_start(record.elem_type, record.op);
      for (int k = 0; k < record.lines; k++) state = reduce_line(state, record.a_data[k], k);
      return {1'b0, reduce_result(state)};
    end
  endfunction

  // COMMAND MONITOR
  function automatic void take_flit(input logic [127:0] flit);
    command_record record;

    if (flit == POISON_FLIT) begin
      fail("a flit offered during mesh reset was taken");
      return;
    end

    if (expect_flit1) begin
      expect_flit1 = 1'b0;
      record = pending;
      pending = null;
      if (record.discarded) begin
        cut_flits++;
        $display("[%0t] flit 1 of discarded %s taken", $time, record.describe());
        return;
      end
      record.flit1 = flit;
      record.mask  = flit[63:0];
      record.b     = flit[103:64];
      record.value = flit[127:64];
      taken_log.push_back(record.flit0);
      predict(record);
      if (record.a_limit > 0 || record.b_limit > 0) traffic.push_back(record);
      return;
    end

    record = new(next_id, flit);
    next_id++;
    commands_seen++;
    responses.push_back(record);
    if (record.is_map()) begin
      pending = record;
      expect_flit1 = 1'b1;
    end else begin
      taken_log.push_back(flit);
      predict(record);
      if (record.a_limit > 0) traffic.push_back(record);
    end
  endfunction

  // RESPONSE MONITOR
  function automatic void take_response(input logic fault, input logic [63:0] data);
    command_record record;
    logic [64:0]   expected;

    responses_seen++;
    last_response = data;
    last_fault    = fault;
    if (fault) faults_seen++;
    if (responses.size() == 0) begin
      fail($sformatf("response %0d/%h with no command outstanding", fault, data));
      return;
    end
    record = responses.pop_front();
    if (record == pending) begin
      fail($sformatf("response %0d/%h before flit 1 of %s", fault, data, record.describe()));
      return;
    end
    if (!record.faulted && record.opcode == OPC_REDUCE && record.a_returned < record.lines) begin
      fail($sformatf("response of %s before all its lines were read (%0d of %0d)",
                     record.describe(), record.a_returned, record.lines));
      return;
    end
    if (record.is_map() && record.writes != record.write_limit) begin
      fail($sformatf("response of %s with %0d of %0d writes accepted", record.describe(),
                     record.writes, record.write_limit));
    end
    if (known_value.exists(record.id)) begin
      if (fault || data !== known_value[record.id])
        fail($sformatf("%s: %s gave %0d/%h, known answer %h", record.describe(), known_label[record.id],
                       fault, data, known_value[record.id]));
      else known_checked++;
      known_value.delete(record.id);
      known_label.delete(record.id);
    end
    expected = expected_response(record);
    if ({fault, data} !== expected) begin
      fail($sformatf("%s: response %0d/%h, expected %0d/%h", record.describe(), fault, data,
                     expected[64], expected[63:0]));
    end else if (record.opcode == OPC_REDUCE && !record.faulted) begin
      reduces_checked++;
      if (is_fp(record.elem_type)) count_reduce(record.elem_type, record.op, record.a_data, record.lines);
    end
  endfunction

  // REDUCE RESPONSE TIME
  // From the core_clk edge that takes the last read beat of a REDUCE to the mesh_clk edge that
  // raises rsp_valid for it, timed only when every earlier response was taken before that beat
  // and rsp_ready stays high. A reset in between cancels the timing. The bound is 28 core_clk
  // periods and 4 mesh_clk periods, with both periods measured here.
  realtime     last_beat [int unsigned];   // by command id
  realtime     core_edge_time   = 0.0;
  realtime     core_period_seen = 0.0;
  realtime     mesh_edge_time   = 0.0;
  realtime     mesh_period_seen = 0.0;
  int unsigned reduces_timed    = 0;
  real         reduce_worst     = 0.0;     // in core cycles
  string       reduce_worst_label = "";

  function automatic void time_reduce(command_record record, input realtime raised);
    realtime span;
    realtime bound;
    real     cycles;

    span  = raised - last_beat[record.id];
    bound = 28.0 * core_period_seen + 4.0 * mesh_period_seen;
    cycles = span / core_period_seen;
    last_beat.delete(record.id);
    reduces_timed++;
    if (cycles > reduce_worst) begin
      reduce_worst       = cycles;
      reduce_worst_label = record.describe();
    end
    if (span > bound + core_period_seen / 1000.0)
      fail($sformatf("%s: rsp_valid rose %0.1f core cycles after the last read beat, bound %0.1f",
                     record.describe(), cycles, bound / core_period_seen));
  endfunction

  // DATA-ARRAY MONITOR
  function automatic bit fits(command_record record, input logic write, input logic [39:0] address,
                              output int stream, output int unsigned line);
    bit a_fit;
    bit b_fit;
    stream = -1;
    line   = 0;
    if (write) begin
      if (record.is_map() && record.writes < record.write_limit
          && address == record.pa_dst[record.writes]) begin
        stream = STREAM_DST;
        line   = record.writes;
        return 1'b1;
      end
      return 1'b0;
    end
    // The B read of a line follows its A read. Without that order a MAP that faults before its
    // first read would take the next command's A read when its B address is the same line.
    a_fit = record.a_issued < record.a_limit && address == record.pa_a[record.a_issued];
    b_fit = record.uses_b() && record.b_issued < record.b_limit && record.b_issued < record.a_issued
            && address == record.pa_b[record.b_issued];
    if (a_fit && (!b_fit || record.a_issued <= record.b_issued)) begin
      stream = STREAM_A;
      line   = record.a_issued;
      return 1'b1;
    end
    if (b_fit) begin
      stream = STREAM_B;
      line   = record.b_issued;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_write(command_record record, input int unsigned line,
                                      input logic [511:0] wdata, input logic [63:0] wbe);
    logic [511:0] b_line;
    logic [511:0] expected;
    logic [511:0] enabled;

    if (wbe !== record.mask)
      fail($sformatf("%s: write of line %0d with byte enables %h, mask %h", record.describe(),
                     line, wbe, record.mask));
    if (record.a_returned <= line || (record.uses_b() && record.b_returned <= line)) begin
      fail($sformatf("%s: line %0d written before A and B were read", record.describe(), line));
      return;
    end
    b_line   = record.uses_b() ? record.b_data[line] : scalar_line(record.elem_type, record.value);
    expected = map_line(record.elem_type, record.op, record.a_data[line], b_line);
    for (int i = 0; i < 64; i++) enabled[8*i +: 8] = {8{record.mask[i]}};
    if (((wdata ^ expected) & enabled) !== '0) begin
      if (is_fp(record.elem_type)) begin
        int unsigned width;
        width = element_bits(record.elem_type);
        for (int unsigned e = 0; e < 512 / width; e++) begin
          if (((line_element(record.elem_type, wdata ^ expected, e)
                & line_element(record.elem_type, enabled, e)) != 0)) begin
            $display("[%0t] %s line %0d element %0d: a %h b %h written %h, expected %h", $time,
                     record.describe(), line, e, line_element(record.elem_type, record.a_data[line], e),
                     line_element(record.elem_type, b_line, e), line_element(record.elem_type, wdata, e),
                     line_element(record.elem_type, expected, e));
            break;
          end
        end
      end
      fail($sformatf("%s: line %0d written with %h, expected %h (mask %h)", record.describe(),
                     line, wdata, expected, record.mask));
    end else begin
      writes_checked++;
      if (is_fp(record.elem_type))
        count_map_line(record.elem_type, record.op, record.a_data[line], b_line, record.mask);
    end
  endfunction

  // A read that fits two commands goes to the earlier one: the read-ahead of a faulted command,
  // or a command taken before a mesh reset that the design may have dropped. When a later request
  // fits neither, those reads move to the later command if they are exactly its first A reads and
  // the request then goes on there.
  function automatic bit hand_over(command_record from, input int unsigned first, command_record to,
                                   input logic write, input logic [39:0] address);
    int unsigned count;
    int unsigned moved;
    int          stream;
    int unsigned line;

    count = from.a_issued - first;
    if (to.started || count == 0 || count > to.a_limit) return 1'b0;
    if (from.uses_b() && from.b_issued > first) return 1'b0;
    if (to.uses_b() && count > 1) return 1'b0;
    for (int unsigned k = 0; k < count; k++)
      if (from.pa_a[first + k] != to.pa_a[k]) return 1'b0;
    if (fits(to, write, address, stream, line)) return 1'b0;

    to.a_issued = count;
    if (!to.complete() && !fits(to, write, address, stream, line)) begin
      to.a_issued = 0;
      return 1'b0;
    end

    to.started    = 1'b1;
    from.a_issued = first;
    if (first == 0) from.started = 1'b0;
    foreach (reads_owed[i]) begin
      if (reads_owed[i].record == from && reads_owed[i].stream == STREAM_A && reads_owed[i].line >= first) begin
        reads_owed[i].record = to;
        reads_owed[i].line   = reads_owed[i].line - first;
      end
    end
    moved = (from.a_returned > first) ? from.a_returned - first : 0;
    for (int unsigned k = 0; k < moved; k++) to.a_data[k] = from.a_data[first + k];
    to.a_returned   = moved;
    from.a_returned = from.a_returned - moved;
    return 1'b1;
  endfunction

  function automatic void take_request(input logic write, input logic [39:0] address,
                                       input logic [511:0] wdata, input logic [63:0] wbe);
    command_record record;
    int            stream;
    int unsigned   line;

    if (write) writes_seen++;
    else reads_seen++;

    while (traffic.size() > 0) begin
      record = traffic[0];
      if (fits(record, write, address, stream, line)) begin
        record.started = 1'b1;
        case (stream)
          STREAM_A: begin
            record.a_issued++;
            reads_owed.push_back('{record: record, stream: stream, line: line});
          end
          STREAM_B: begin
            record.b_issued++;
            reads_owed.push_back('{record: record, stream: stream, line: line});
          end
          default: begin
            record.writes++;
            check_write(record, line, wdata, wbe);
          end
        endcase
        return;
      end
      if (record.complete() || (record.maybe && !record.started)) begin
        void'(traffic.pop_front());
        if (record.complete() && traffic.size() > 0)
          void'(hand_over(record, record.read_required, traffic[0], write, address));
        continue;
      end
      // Every command taken before the reset from this one on was dropped if this one was.
      if (record.maybe && record.writes == 0 && record.b_issued == 0) begin
        int after;
        after = 1;
        while (after < traffic.size() && traffic[after].maybe && !traffic[after].started) after++;
        if (after < traffic.size() && !traffic[after].maybe
            && hand_over(record, 0, traffic[after], write, address))
          continue;
      end
      break;
    end

    if (traffic.size() == 0) begin
      fail($sformatf("%s of line %h with no command expecting it", write ? "write" : "read",
                     address));
    end else begin
      record = traffic[0];
      fail($sformatf("%s of line %h, but %s still owes: A %0d/%0d, B %0d/%0d, writes %0d/%0d",
                     write ? "write" : "read", address, record.describe(), record.a_issued,
                     record.read_required, record.b_issued,
                     record.uses_b() ? record.read_required : 0, record.writes,
                     record.write_limit));
    end
  endfunction

  function automatic void take_read_data(input logic [511:0] data);
    read_slot_t slot;
    if (reads_owed.size() == 0) begin
      fail("read data with no read outstanding");
      return;
    end
    slot = reads_owed.pop_front();
    if (slot.stream == STREAM_A) begin
      slot.record.a_data[slot.line] = data;
      slot.record.a_returned++;
      if (slot.record.opcode == OPC_REDUCE && !slot.record.faulted
          && slot.record.a_returned == slot.record.lines
          && responses.size() > 0 && responses[0] == slot.record)
        last_beat[slot.record.id] = $realtime;
    end else begin
      slot.record.b_data[slot.line] = data;
      slot.record.b_returned++;
    end
  endfunction

  // DA_RSP_READY LOW OUT OF RESET
  int unsigned ready_low_run  = 0;
  int unsigned ready_low_most = 0;
  int unsigned beat_held_run  = 0;
  int unsigned beat_held_most = 0;

  // RESET BOOKKEEPING
  int unsigned core_fall_edges = 0;   // mesh edges since core_rst_n fell
  int unsigned core_rise_edges = 0;   // core edges since core_rst_n rose
  int unsigned core_held_edges = 0;   // core edges in reset after the mesh side acknowledged
  int unsigned mesh_low_edges  = 0;   // mesh edges with mesh_rst_n low
  int unsigned mesh_high_edges = 0;   // mesh edges with mesh_rst_n high since it was low

  always @(negedge core_rst_n) begin
    if (checks_on) begin
      core_resets++;
      traffic.delete();
      reads_owed.delete();
      last_beat.delete();
    end
  end

  always @(posedge core_rst_n) begin
    if (checks_on) begin
      foreach (responses[i]) begin
        responses[i].discarded = 1'b1;
        discarded_count++;
      end
      responses.delete();
      traffic.delete();
      reads_owed.delete();
      tlb_clear();
      arb_share_bound = 4'd1;
    end
  end

  always @(negedge mesh_rst_n) begin
    if (checks_on) begin
      mesh_resets++;
      last_beat.delete();
      if (expect_flit1) begin
        pending.discarded = 1'b1;
        expect_flit1 = 1'b0;
        pending = null;
      end
      foreach (responses[i]) begin
        responses[i].maybe = 1'b1;
        discarded_count++;
      end
      responses.delete();
    end
  end

  // MESH EDGE CHECKS
  logic        rsp_held      = 1'b0;
  logic [64:0] rsp_held_data = '0;

  always @(posedge mesh_clk) begin
    bit      core_window;
    bit      mesh_window;
    realtime previous_edge;

    if (!mesh_rst_n) begin
      mesh_low_edges++;
      mesh_high_edges = 0;
    end else begin
      mesh_low_edges = 0;
      if (mesh_high_edges < 1000) mesh_high_edges++;
    end
    if (!core_rst_n) core_fall_edges++;
    else if (core_rise_edges >= 2) core_fall_edges = 0;

    previous_edge = mesh_edge_time;
    if (mesh_edge_time > 0.0) mesh_period_seen = $realtime - mesh_edge_time;
    mesh_edge_time = $realtime;

    // The mesh side is in reset from the fall of mesh_rst_n, which clears its synchronizer at
    // once, until the second edge after the rise, or only while the pin is low in test mode.
    core_window = core_fall_edges >= 4;
    mesh_window = mesh_low_edges >= 1 || mesh_high_edges <= (test_mode ? 0 : 2);

    if (checks_on) begin
      if (core_window || mesh_window) begin
        if (cmd_valid && cmd_ready)
          fail($sformatf("command flit taken while in reset (core edges %0d, mesh edges %0d low, %0d high)",
                         core_fall_edges, mesh_low_edges, mesh_high_edges));
        if (rsp_valid && rsp_ready)
          fail($sformatf("response taken while in reset (core edges %0d, mesh edges %0d low, %0d high)",
                         core_fall_edges, mesh_low_edges, mesh_high_edges));
        if (cmd_ready || rsp_valid)
          fail($sformatf("cmd_ready %0d rsp_valid %0d while in reset (core edges %0d, mesh edges %0d low, %0d high)",
                         cmd_ready, rsp_valid, core_fall_edges, mesh_low_edges, mesh_high_edges));
      end else begin
        if (cmd_valid && cmd_ready) take_flit(cmd_flit);

        // rsp_valid is a register, so it rose at the edge before the first one that shows it.
        if (responses.size() > 0 && last_beat.exists(responses[0].id)) begin
          if (rsp_valid) time_reduce(responses[0], previous_edge);
          else if (!rsp_ready) last_beat.delete(responses[0].id);
        end

        if (rsp_held && mesh_rst_n && core_fall_edges == 0
            && (!rsp_valid || {rsp_fault, rsp_data} !== rsp_held_data))
          fail("rsp_valid fell or its payload changed before the response was taken");

        if (rsp_valid && responses.size() > 0 && responses[0].is_map() && responses[0] != pending
            && responses[0].writes != responses[0].write_limit)
          fail($sformatf("response of %s offered with %0d of %0d writes accepted",
                         responses[0].describe(), responses[0].writes, responses[0].write_limit));

        if (rsp_valid && rsp_ready) take_response(rsp_fault, rsp_data);
      end
    end

    rsp_held      = rsp_valid && !rsp_ready && mesh_rst_n && core_fall_edges == 0;
    rsp_held_data = {rsp_fault, rsp_data};
  end

  // CORE EDGE CHECKS
  logic         req_held      = 1'b0;
  logic [616:0] req_held_data = '0;

  always @(posedge core_clk) begin
    int unsigned release_edges;

    if (!core_rst_n) core_rise_edges = 0;
    else if (core_rise_edges < 1000) core_rise_edges++;
    if (core_edge_time > 0.0) core_period_seen = $realtime - core_edge_time;
    core_edge_time = $realtime;
    if (!core_rst_n && core_fall_edges >= 3) core_held_edges++;
    else if (core_rst_n && core_rise_edges > 2) core_held_edges = 0;

    // The core synchronizer is bypassed in test mode, so the core domain leaves its reset two
    // edges sooner and the window ends after the first edge.
    release_edges = test_mode ? 1 : 2;

    if (checks_on) begin
      if (core_held_edges >= 5 && core_rise_edges <= release_edges) begin
        if (da_req_valid || da_rsp_ready || llc_gnt)
          fail($sformatf("da_req_valid %0d da_rsp_ready %0d llc_gnt %0d while the core domain is in reset",
                         da_req_valid, da_rsp_ready, llc_gnt));
      end

      ready_low_run = (core_rst_n && core_rise_edges >= 4 && !da_rsp_ready) ? ready_low_run + 1 : 0;
      beat_held_run = (core_rst_n && core_rise_edges >= 4 && da_rsp_valid && !da_rsp_ready) ? beat_held_run + 1 : 0;
      if (ready_low_run > ready_low_most) ready_low_most = ready_low_run;
      if (beat_held_run > beat_held_most) beat_held_most = beat_held_run;

      if (core_rst_n && core_rise_edges >= 4) begin
        if (req_held && da_req_valid
            && {da_req_write, da_req_addr, da_req_wdata, da_req_wbe} !== req_held_data)
          fail("data-array request changed while da_req_valid stayed high");
      end

      if (da_req_valid && da_req_ready) begin
        take_request(da_req_write, da_req_addr, da_req_wdata, da_req_wbe);
      end
      if (da_rsp_valid && da_rsp_ready) take_read_data(da_rsp_rdata);
    end

    req_held      = da_req_valid && !da_req_ready && core_rst_n;
    req_held_data = {da_req_write, da_req_addr, da_req_wdata, da_req_wbe};
  end

  // STATUS FOR THE SEQUENCER
  function automatic int unsigned outstanding();
    return responses.size();
  endfunction

  function automatic int unsigned unfinished();
    int unsigned count;
    count = 0;
    foreach (traffic[i]) begin
      if (!traffic[i].complete() && !(traffic[i].maybe && !traffic[i].started)) count++;
    end
    return count;
  endfunction

  function automatic void check_idle();
    foreach (traffic[i]) begin
      if (!traffic[i].complete() && !(traffic[i].maybe && !traffic[i].started))
        fail($sformatf("%s never finished its data-array traffic: A %0d/%0d, B %0d, writes %0d/%0d",
                       traffic[i].describe(), traffic[i].a_issued, traffic[i].read_required,
                       traffic[i].b_issued, traffic[i].writes, traffic[i].write_limit));
    end
    foreach (responses[i]) begin
      fail($sformatf("no response for %s", responses[i].describe()));
    end
    if (reads_owed.size() != 0) fail($sformatf("%0d reads never answered", reads_owed.size()));
    if (known_value.size() != 0) fail($sformatf("%0d known answers never checked", known_value.size()));
  endfunction

endmodule
