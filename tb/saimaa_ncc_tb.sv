module saimaa_ncc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ncc_pkg::*;
  import ncc_model_pkg::*;
  import ncc_bench_pkg::*;

  // CLOCKS
  real     core_period = 0.925;
  real     mesh_period = 1.000;
  realtime last_core_edge = 0.0;
  realtime last_mesh_edge = 0.0;
  logic    core_clk = 1'b0;
  logic    mesh_clk = 1'b0;

  initial begin
    real high_time;
    void'($value$plusargs("period_ns=%f", core_period));
    high_time = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_time) core_clk = 1'b0;
      #(core_period - high_time) core_clk = 1'b1;
      last_core_edge = $realtime;
    end
  end

  // The mesh clock starts 0.3 ns late so the two clocks do not share their first edge.
  initial begin
    #0.3;
    forever begin
      mesh_clk = 1'b1;
      last_mesh_edge = $realtime;
      #(mesh_period / 2.0) mesh_clk = 1'b0;
      #(mesh_period / 2.0);
    end
  end

  // DUT
  logic         core_rst_n = 1'b0;
  logic         mesh_rst_n = 1'b0;
  logic         checks_on  = 1'b0;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_flit;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;
  logic         rsp_fault;
  logic         da_req_valid;
  logic         da_req_ready;
  logic         da_req_write;
  logic [39:0]  da_req_addr;
  logic [511:0] da_req_wdata;
  logic [63:0]  da_req_wbe;
  logic         da_rsp_valid;
  logic         da_rsp_ready;
  logic [511:0] da_rsp_rdata;
  logic         llc_req;
  logic         llc_fill;
  logic         llc_gnt;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [17:0]  scan_in   = '0;
  logic [17:0]  scan_out;
  logic [3:0]   arb_share_bound;

  saimaa_ncc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mesh_clk     (mesh_clk),
    .mesh_rst_n   (mesh_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_flit     (cmd_flit),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_fault    (rsp_fault),
    .da_req_valid (da_req_valid),
    .da_req_ready (da_req_ready),
    .da_req_write (da_req_write),
    .da_req_addr  (da_req_addr),
    .da_req_wdata (da_req_wdata),
    .da_req_wbe   (da_req_wbe),
    .da_rsp_valid (da_rsp_valid),
    .da_rsp_ready (da_rsp_ready),
    .da_rsp_rdata (da_rsp_rdata),
    .llc_req      (llc_req),
    .llc_fill     (llc_fill),
    .llc_gnt      (llc_gnt),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH PARTS
  ncc_tb_mesh_agent u_mesh (
    .mesh_clk   (mesh_clk),
    .mesh_rst_n (mesh_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_flit   (cmd_flit),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready)
  );

  ncc_tb_array u_array (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .da_req_valid (da_req_valid),
    .da_req_ready (da_req_ready),
    .da_req_write (da_req_write),
    .da_req_addr  (da_req_addr),
    .da_req_wdata (da_req_wdata),
    .da_req_wbe   (da_req_wbe),
    .da_rsp_valid (da_rsp_valid),
    .da_rsp_ready (da_rsp_ready),
    .da_rsp_rdata (da_rsp_rdata),
    .llc_gnt      (llc_gnt)
  );

  ncc_tb_llc u_llc (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .checks_on       (checks_on),
    .arb_share_bound (arb_share_bound),
    .llc_req         (llc_req),
    .llc_fill        (llc_fill),
    .llc_gnt         (llc_gnt)
  );

  ncc_tb_scoreboard u_score (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .mesh_clk        (mesh_clk),
    .mesh_rst_n      (mesh_rst_n),
    .test_mode       (test_mode),
    .checks_on       (checks_on),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_flit        (cmd_flit),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .rsp_fault       (rsp_fault),
    .da_req_valid    (da_req_valid),
    .da_req_ready    (da_req_ready),
    .da_req_write    (da_req_write),
    .da_req_addr     (da_req_addr),
    .da_req_wdata    (da_req_wdata),
    .da_req_wbe      (da_req_wbe),
    .da_rsp_valid    (da_rsp_valid),
    .da_rsp_ready    (da_rsp_ready),
    .da_rsp_rdata    (da_rsp_rdata),
    .llc_gnt         (llc_gnt),
    .arb_share_bound (arb_share_bound)
  );

  // ADDRESS MAP
  // Region r holds up to 64 pages, page p in TLB set p and way r % 4. Region 2 is read-only and
  // region 3 is never installed.
  localparam logic [27:0] TAG_BASE = 28'h5A1_7300;
  localparam int REGION_RW       = 0;
  localparam int REGION_SCRAMBLE = 1;
  localparam int REGION_RO       = 2;
  localparam int REGION_MISSING  = 3;

  logic [63:0] bench_tlb [64][4];
  int unsigned region_pages = 8;

  function automatic logic [33:0] region_vpn(input int region, input int page);
    return {TAG_BASE + 28'(region), 6'(page)};
  endfunction

  function automatic logic [39:0] region_va(input int region, input int line);
    return {region_vpn(region, line / 64), 6'(line % 64)};
  endfunction

  function automatic bit physical(input logic [39:0] va, output logic [39:0] pa);
    pa = '0;
    for (int w = 0; w < 4; w++) begin
      if (bench_tlb[va[11:6]][w][63] && bench_tlb[va[11:6]][w][61:34] == va[39:12]) begin
        pa = {bench_tlb[va[11:6]][w][33:0], va[5:0]};
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int unsigned commands_sent = 0;

  task automatic send(input command_t command);
    commands_sent++;
    u_mesh.send(command);
  endtask

  task automatic install_entry(input int set, input int way, input logic [63:0] entry);
    bench_tlb[set][way] = entry;
    send(make_tlb_write(set, way, entry));
  endtask

  task automatic install_page(input int region, input int page, input bit writable,
                              input logic [33:0] ppn);
    install_entry(page, region % 4, tlb_entry(1'b1, writable, region_vpn(region, page), ppn));
  endtask

  task automatic install_regions(input int pages);
    region_pages = pages;
    for (int p = 0; p < pages; p++) begin
      install_page(REGION_RW, p, 1'b1, region_vpn(REGION_RW, p));
      install_page(REGION_SCRAMBLE, p, 1'b1, scramble_page(region_vpn(REGION_SCRAMBLE, p)));
      install_page(REGION_RO, p, 1'b0, region_vpn(REGION_RO, p));
    end
  endtask

  // After a core reset the TLB is empty: send every entry of the bench copy again.
  task automatic reinstall();
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 4; w++)
        if (bench_tlb[s][w][63]) send(make_tlb_write(s, w, bench_tlb[s][w]));
  endtask

  task automatic clear_bench_tlb();
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 4; w++) bench_tlb[s][w] = '0;
  endtask

  // FP data of the random commands. With fp_specials set, each FP command draws a profile, and
  // any profile but the ordinary one replaces the values of the released mix.
  bit          fp_specials = 1'b0;
  fp_profile_t fp_profile  = PROFILE_ORDINARY;

  task automatic preload(input logic [39:0] va, input int unsigned lines,
                         input logic [2:0] elem_type);
    logic [39:0]  pa;
    logic [511:0] line;
    for (int k = 0; k < lines; k++) begin
      if (physical(va + 40'(k), pa)) begin
        line = typed_line(elem_type);
        if (fp_profile != PROFILE_ORDINARY) line = special_line(elem_type, fp_profile);
        u_array.poke(pa, line);
      end
    end
  endtask

  task automatic preload_line(input logic [39:0] va, input logic [511:0] line);
    logic [39:0] pa;
    if (physical(va, pa)) u_array.poke(pa, line);
    else fail($sformatf("bench: no page for %h", va));
  endtask

  // WAITING
  task automatic mesh_cycles(input int unsigned count);
    repeat (count) @(posedge mesh_clk);
  endtask

  task automatic core_cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit settled();
    return u_mesh.idle() && u_score.outstanding() == 0 && u_score.unfinished() == 0
        && u_array.answers.size() == 0 && !da_req_valid;
  endfunction

  // Wait for every command to finish. The run fails when nothing moves at either port for
  // stall_limit mesh cycles.
  task automatic drain(input string label, input int unsigned stall_limit = 3000);
    int unsigned     still;
    longint unsigned progress;
    longint unsigned last_progress;
    still = 0;
    last_progress = 0;
    while (!settled() && still < stall_limit) begin
      @(posedge mesh_clk);
      progress = u_score.responses_seen + u_score.reads_seen + u_score.writes_seen
               + u_mesh.flits_sent;
      if (progress == last_progress) still++;
      else still = 0;
      last_progress = progress;
    end
    if (!settled()) begin
      fail($sformatf("%s: no progress for %0d mesh cycles (agent idle %0d, responses owed %0d, unfinished %0d)",
                     label, stall_limit, u_mesh.idle(), u_score.outstanding(), u_score.unfinished()));
      finish_run();
    end
    mesh_cycles(4);
  endtask

  // Move off any clock edge by at least 30 ps, so that the reset edge has a definite order
  // against both clocks and the bench counts the same edges as the design.
  task automatic off_edges();
    for (int i = 0; i < 40; i++) begin
      realtime now;
      realtime core_phase;
      realtime mesh_phase;
      now = $realtime;
      core_phase = now - last_core_edge;
      mesh_phase = now - last_mesh_edge;
      if (core_phase > 0.03 && core_phase < core_period - 0.03
          && mesh_phase > 0.03 && mesh_phase < mesh_period - 0.03) return;
      #0.02;
    end
  endtask

  // RESETS
  // A command queued before the release is offered from the last cycle of the reset on, so the
  // design sees it in the first cycle after the reset ends.
  task automatic reset_pulse(input bit core, input bit mesh, input realtime length,
                             input command_t follow[$]);
    off_edges();
    if (core) core_rst_n = 1'b0;
    if (mesh) mesh_rst_n = 1'b0;
    #(length - 2.0);
    foreach (follow[i]) send(follow[i]);
    #2.0;
    off_edges();
    if (core) core_rst_n = 1'b1;
    if (mesh) mesh_rst_n = 1'b1;
  endtask

  localparam realtime MIN_RESET = 16.05;

  // NAMED CHECKS
  int unsigned check_errors;
  string       check_name;

  task automatic check_begin(input string name);
    check_name   = name;
    check_errors = error_count;
    $display("[%0t] CHECK %s start", $time, name);
  endtask

  task automatic check_end();
    if (error_count == check_errors) $display("[%0t] CHECK %s pass", $time, check_name);
    else $display("[%0t] CHECK %s FAIL (%0d errors)", $time, check_name, error_count - check_errors);
  endtask

  // KNOWN ANSWERS
  // The lines are placed from KNOWN_LINE of the read-write region on, and the REDUCE runs
  // alone, so its response is checked here as well as by the scoreboard.
  localparam int KNOWN_LINE = 480;

  task automatic known_reduce(input logic [2:0] elem_type, input logic [3:0] op,
                              input logic [511:0] lines[$], input logic [63:0] expected,
                              input logic [63:0] care);
    foreach (lines[k]) preload_line(region_va(REGION_RW, KNOWN_LINE + k), lines[k]);
    send(make_reduce(elem_type, op, lines.size(), region_va(REGION_RW, KNOWN_LINE)));
    drain(check_name);
    if (u_score.last_fault || ((u_score.last_response ^ expected) & care) != 64'd0)
      fail($sformatf("%s: %s REDUCE op %0d of %0d lines from %h gave %0d/%h, expected %h in bits %h",
                     check_name, type_name(elem_type), op, lines.size(), lines[0], u_score.last_fault,
                     u_score.last_response, expected, care));
  endtask

  // KNOB SETS
  task automatic quiet_port(input int unsigned delay = 2);
    u_array.ready_percent = 100;
    u_array.delay_min     = delay;
    u_array.delay_max     = delay;
    u_mesh.gap_percent    = 0;
    u_mesh.ready_percent  = 100;
    u_llc.mode            = LLC_OFF;
  endtask

  task automatic busy_port();
    u_array.ready_percent = rand_range(40, 90);
    u_array.delay_min     = 0;
    u_array.delay_max     = rand_range(0, 40);
    u_mesh.gap_percent    = rand_range(0, 50);
    u_mesh.ready_percent  = rand_range(30, 100);
  endtask

  // RANDOM COMMANDS
  function automatic logic [3:0] legal_op(input bit map, input logic [2:0] elem_type);
    if (is_fp(elem_type)) return chance(50) ? OP_ADD : OP_MAX;
    if (map) return 4'(rand_range(0, 8));
    begin
      logic [3:0] op;
      op = 4'(rand_range(0, 6));
      return (op == OP_SUB) ? OP_ADD : op;
    end
  endfunction

  function automatic int unsigned random_lines();
    case (rand_range(0, 19))
      0:          return rand_range(161, 300);
      1, 2, 3, 4: return rand_range(33, 160);
      default:    return rand_range(1, 32);
    endcase
  endfunction

  // a stream start in region whose pages cover all lines
  function automatic logic [39:0] random_stream(input int region, input int unsigned lines);
    int unsigned span;
    span = region_pages * 64;
    if (lines >= span) return region_va(region, 0);
    return region_va(region, rand_range(0, span - lines));
  endfunction

  // a stream that runs off the end of its region, into a page that is not installed
  function automatic logic [39:0] faulting_stream(input int region, input int unsigned lines);
    return region_va(region, region_pages * 64 - rand_range(0, lines - 1));
  endfunction

  // The scalar is drawn in the argument list, where the released runs drew it, so that the
  // simulator takes the draws of the op and the scalar in the same order as before.
  function automatic logic [63:0] random_scalar(input logic [2:0] elem_type);
    logic [63:0] value;
    value = (elem_type == TYPE_FP32) ? {32'd0, rand_fp32()}
          : (elem_type == TYPE_BF16) ? {48'd0, rand_fp32() >> 16} : rand64();
    if (is_fp(elem_type) && fp_profile != PROFILE_ORDINARY && data_range(0, 1) == 0)
      value = {32'd0, special_fp(elem_type, fp_profile)};
    return value;
  endfunction

  task automatic random_command(input int unsigned fault_percent, input int unsigned config_percent);
    int unsigned kind;
    logic [2:0]  elem_type;
    int unsigned lines;
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] dst;
    logic [63:0] mask;
    bit          faulty;

    kind      = rand_range(0, 99);
    elem_type = 3'(rand_range(0, 4));
    lines     = random_lines();
    faulty    = chance(fault_percent);

    if (kind < config_percent) begin
      case (rand_range(0, 3))
        0: send(make_register_write(REG_ARB_SHARE, {60'd0, 4'(rand_range(0, 15))}));
        default: begin
          int page;
          int region;
          page   = rand_range(0, region_pages - 1);
          region = chance(50) ? REGION_SCRAMBLE : REGION_RW;
          install_page(region, page, 1'b1, scramble_page(region_vpn(region, page) ^ 34'(rand32())));
        end
      endcase
      return;
    end

    if (kind < config_percent + 4) begin
      logic [127:0] flit;
      flit = {rand64(), rand64()};
      case (rand_range(0, 3))
        0: flit[3:0] = chance(20) ? 4'd0 : 4'(rand_range(4, 15));
        1: begin
          flit[3:0] = OPC_REDUCE;
          flit[6:4] = chance(50) ? 3'(rand_range(5, 7)) : 3'(rand_range(0, 4));
          flit[10:7] = chance(50) ? OP_SUB : 4'(rand_range(7, 15));
        end
        2: begin
          flit[3:0] = OPC_MAP;
          flit[6:4] = chance(50) ? 3'(rand_range(5, 7)) : TYPE_FP32;
          flit[10:7] = chance(50) ? OP_SUB : 4'(rand_range(9, 15));
        end
        default: begin
          flit[3:0] = OPC_CONFIG;
          flit[7:4] = chance(50) ? 4'(rand_range(3, 15)) : CFG_REG_WRITE;
          if (flit[7:4] == CFG_REG_WRITE && flit[23:16] == 0) flit[23:16] = 8'd1;
        end
      endcase
      send(make_raw(flit, {rand64(), rand64()}));
      return;
    end

    if (kind < 55) begin
      bit scalar;
      scalar = chance(20);
      a    = random_stream(chance(30) ? REGION_RO : REGION_RW, lines);
      b    = random_stream(chance(50) ? REGION_SCRAMBLE : REGION_RO, lines);
      dst  = random_stream(chance(50) ? REGION_SCRAMBLE : REGION_RW, lines);
      case (rand_range(0, 9))
        0: dst = a;
        1: dst = b;
        default: ;
      endcase
      if (faulty) begin
        case (rand_range(0, 3))
          0: a   = faulting_stream(REGION_RW, lines);
          1: b   = faulting_stream(REGION_SCRAMBLE, lines);
          2: dst = random_stream(REGION_RO, lines);
          default: dst = faulting_stream(REGION_RW, lines);
        endcase
      end
      mask = chance(50) ? '1 : rand64();
      if (mask == 0) mask = 64'h1;
      if (is_fp(elem_type)) begin
        fp_profile = fp_specials ? draw_profile() : PROFILE_ORDINARY;
        preload(a, lines, elem_type);
        if (!scalar) preload(b, lines, elem_type);
      end
      if (scalar)
        send(make_map_scalar(elem_type, legal_op(1'b1, elem_type), lines, a, random_scalar(elem_type), dst, mask));
      else
        send(make_map(elem_type, legal_op(1'b1, elem_type), lines, a, b, dst, mask));
      fp_profile = PROFILE_ORDINARY;
      return;
    end

    a = random_stream(rand_range(0, 2), lines);
    if (faulty) a = chance(80) ? faulting_stream(REGION_SCRAMBLE, lines) : region_va(REGION_MISSING, 5);
    if (is_fp(elem_type)) begin
      fp_profile = fp_specials ? draw_profile() : PROFILE_ORDINARY;
      preload(a, lines, elem_type);
      fp_profile = PROFILE_ORDINARY;
    end
    send(make_reduce(elem_type, legal_op(1'b0, elem_type), lines, a));
  endtask

  // FP SPECIAL VALUES
  // Each case gives a, b and the result in FP32 and in BF16, and the rule that it checks.
  typedef struct {
    int          rule;
    logic [3:0]  op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] result;
  } fp_case_t;

  fp_case_t fp32_cases[$];
  fp_case_t bf16_cases[$];

  function automatic void fp_case(input int rule, input logic [3:0] op,
                                  input logic [31:0] a32, input logic [31:0] b32, input logic [31:0] r32,
                                  input logic [15:0] a16, input logic [15:0] b16, input logic [15:0] r16);
    fp32_cases.push_back('{rule: rule, op: op, a: a32, b: b32, result: r32});
    bf16_cases.push_back('{rule: rule, op: op, a: {16'd0, a16}, b: {16'd0, b16}, result: {16'd0, r16}});
  endfunction

  // MAX with a NaN input, the release 1.0 rule
  function automatic void max_nan_cases();
    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FE1_2345, 32'h3F80_0000, 32'h7FC0_0000, 16'h7FE1, 16'h3F80, 16'h7FC0);
    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h3F80_0000, 32'h7F80_0001, 32'h7FC0_0000, 16'h3F80, 16'h7F81, 16'h7FC0);
    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'hFFC0_0000, 32'hFF80_0000, 32'h7FC0_0000, 16'hFFC0, 16'hFF80, 16'h7FC0);
    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'hFF80_0000, 32'hFFA0_0000, 32'h7FC0_0000, 16'hFF80, 16'hFFA0, 16'h7FC0);
    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h8000_0000, 32'h7FC0_0000, 32'h7FC0_0000, 16'h8000, 16'h7FC0, 16'h7FC0);
    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h7FBF_FFFF, 32'h8000_0000, 32'h7FC0_0000, 16'h7FBF, 16'h8000, 16'h7FC0);
    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FC0_0000, 32'h0000_0001, 32'h7FC0_0000, 16'h7FC0, 16'h0001, 16'h7FC0);
    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h807F_FFFF, 32'h7F80_0001, 32'h7FC0_0000, 16'h807F, 16'h7F81, 16'h7FC0);
    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7F80_0000, 32'h7FC0_0000, 32'h7FC0_0000, 16'h7F80, 16'h7FC0, 16'h7FC0);
    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FC0_0000, 32'hFF7F_FFFF, 32'h7FC0_0000, 16'h7FC0, 16'hFF7F, 16'h7FC0);
    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FC0_0000, 32'hFF80_0001, 32'h7FC0_0000, 16'h7FC0, 16'hFF81, 16'h7FC0);
    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h7F80_0001, 32'h7F80_0002, 32'h7FC0_0000, 16'h7F81, 16'h7F82, 16'h7FC0);
  endfunction

  function automatic void make_fp_cases();
    fp32_cases.delete();
    bf16_cases.delete();

    // zero exponent fields
    fp_case(RULE_ZERO_EXPONENT, OP_ADD, 32'h0000_0001, 32'h8000_0000, 32'h0000_0000, 16'h0001, 16'h8000, 16'h0000);
    fp_case(RULE_ZERO_EXPONENT, OP_ADD, 32'h807F_FFFF, 32'h8000_0001, 32'h8000_0000, 16'h807F, 16'h8001, 16'h8000);
    fp_case(RULE_ZERO_EXPONENT, OP_ADD, 32'h0080_0000, 32'h807F_FFFF, 32'h0080_0000, 16'h0080, 16'h807F, 16'h0080);
    fp_case(RULE_ZERO_EXPONENT, OP_ADD, 32'h8040_0000, 32'h3F80_0000, 32'h3F80_0000, 16'h8040, 16'h3F80, 16'h3F80);
    fp_case(RULE_ZERO_EXPONENT, OP_MAX, 32'h0000_0001, 32'h8000_0000, 32'h0000_0000, 16'h0001, 16'h8000, 16'h0000);
    fp_case(RULE_ZERO_EXPONENT, OP_MAX, 32'h8000_0000, 32'h0040_0000, 32'h0000_0000, 16'h8000, 16'h0040, 16'h0000);
    fp_case(RULE_ZERO_EXPONENT, OP_MAX, 32'h807F_FFFF, 32'h8000_0000, 32'h8000_0000, 16'h807F, 16'h8000, 16'h8000);
    fp_case(RULE_ZERO_EXPONENT, OP_MAX, 32'h8000_0001, 32'h8080_0000, 32'h8000_0000, 16'h8001, 16'h8080, 16'h8000);
    fp_case(RULE_ZERO_EXPONENT, OP_MAX, 32'h0000_0001, 32'h007F_FFFF, 32'h0000_0000, 16'h0001, 16'h007F, 16'h0000);

    // NaN inputs of ADD
    fp_case(RULE_ADD_QUIET_NAN, OP_ADD, 32'h7FE1_2345, 32'h3F80_0000, 32'h7FC0_0000, 16'h7FE1, 16'h3F80, 16'h7FC0);
    fp_case(RULE_ADD_QUIET_NAN, OP_ADD, 32'h3F80_0000, 32'hFFC0_0001, 32'h7FC0_0000, 16'h3F80, 16'hFFC1, 16'h7FC0);
    fp_case(RULE_ADD_QUIET_NAN, OP_ADD, 32'h7FC0_0000, 32'hFF80_0000, 32'h7FC0_0000, 16'h7FC0, 16'hFF80, 16'h7FC0);
    fp_case(RULE_ADD_QUIET_NAN, OP_ADD, 32'h8000_0000, 32'h7FFF_FFFF, 32'h7FC0_0000, 16'h8000, 16'h7FFF, 16'h7FC0);
    fp_case(RULE_ADD_QUIET_NAN, OP_ADD, 32'hFFFF_FFFF, 32'h0000_0001, 32'h7FC0_0000, 16'hFFFF, 16'h0001, 16'h7FC0);
    fp_case(RULE_ADD_SIGNALLING_NAN, OP_ADD, 32'h7F80_0001, 32'h3F80_0000, 32'h7FC0_0000, 16'h7F81, 16'h3F80, 16'h7FC0);
    fp_case(RULE_ADD_SIGNALLING_NAN, OP_ADD, 32'h7F80_0000, 32'hFFA0_0000, 32'h7FC0_0000, 16'h7F80, 16'hFFA0, 16'h7FC0);
    fp_case(RULE_ADD_SIGNALLING_NAN, OP_ADD, 32'h7FBF_FFFF, 32'h8000_0000, 32'h7FC0_0000, 16'h7FBF, 16'h8000, 16'h7FC0);
    fp_case(RULE_ADD_SIGNALLING_NAN, OP_ADD, 32'h8000_0001, 32'hFF80_0001, 32'h7FC0_0000, 16'h8001, 16'hFF81, 16'h7FC0);
    fp_case(RULE_ADD_SIGNALLING_NAN, OP_ADD, 32'h7F80_0001, 32'h7FC0_0001, 32'h7FC0_0000, 16'h7F81, 16'h7FC1, 16'h7FC0);

    max_nan_cases();

    // infinities in ADD
    fp_case(RULE_INF_MINUS_INF, OP_ADD, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 16'h7F80, 16'hFF80, 16'h7FC0);
    fp_case(RULE_INF_MINUS_INF, OP_ADD, 32'hFF80_0000, 32'h7F80_0000, 32'h7FC0_0000, 16'hFF80, 16'h7F80, 16'h7FC0);
    fp_case(RULE_INF_SUM, OP_ADD, 32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000, 16'h7F80, 16'h3F80, 16'h7F80);
    fp_case(RULE_INF_SUM, OP_ADD, 32'hBF80_0000, 32'h7F80_0000, 32'h7F80_0000, 16'hBF80, 16'h7F80, 16'h7F80);
    fp_case(RULE_INF_SUM, OP_ADD, 32'hFF80_0000, 32'h7F7F_FFFF, 32'hFF80_0000, 16'hFF80, 16'h7F7F, 16'hFF80);
    fp_case(RULE_INF_SUM, OP_ADD, 32'h7F80_0000, 32'h7F80_0000, 32'h7F80_0000, 16'h7F80, 16'h7F80, 16'h7F80);
    fp_case(RULE_INF_SUM, OP_ADD, 32'hFF80_0000, 32'hFF80_0000, 32'hFF80_0000, 16'hFF80, 16'hFF80, 16'hFF80);
    fp_case(RULE_INF_SUM, OP_ADD, 32'h7F80_0000, 32'h8000_0000, 32'h7F80_0000, 16'h7F80, 16'h8000, 16'h7F80);
    fp_case(RULE_INF_SUM, OP_ADD, 32'h8000_0001, 32'hFF80_0000, 32'hFF80_0000, 16'h8001, 16'hFF80, 16'hFF80);

    // exact zero sums
    fp_case(RULE_NEGATIVE_ZERO_SUM, OP_ADD, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 16'h8000, 16'h8000, 16'h8000);
    fp_case(RULE_NEGATIVE_ZERO_SUM, OP_ADD, 32'h8000_0000, 32'h8000_0001, 32'h8000_0000, 16'h8000, 16'h8001, 16'h8000);
    fp_case(RULE_POSITIVE_ZERO_SUM, OP_ADD, 32'h0000_0000, 32'h8000_0000, 32'h0000_0000, 16'h0000, 16'h8000, 16'h0000);
    fp_case(RULE_POSITIVE_ZERO_SUM, OP_ADD, 32'h8000_0000, 32'h0000_0000, 32'h0000_0000, 16'h8000, 16'h0000, 16'h0000);
    fp_case(RULE_POSITIVE_ZERO_SUM, OP_ADD, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 16'h0000, 16'h0000, 16'h0000);
    fp_case(RULE_POSITIVE_ZERO_SUM, OP_ADD, 32'h3FC0_0000, 32'hBFC0_0000, 32'h0000_0000, 16'h3FC0, 16'hBFC0, 16'h0000);
    fp_case(RULE_POSITIVE_ZERO_SUM, OP_ADD, 32'hFF7F_FFFF, 32'h7F7F_FFFF, 32'h0000_0000, 16'hFF7F, 16'h7F7F, 16'h0000);
    fp_case(RULE_POSITIVE_ZERO_SUM, OP_ADD, 32'h0080_0000, 32'h8080_0000, 32'h0000_0000, 16'h0080, 16'h8080, 16'h0000);

    // rounding at 24 or 8 bits, ties to even
    fp_case(RULE_TIE, OP_ADD, 32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000, 16'h3F80, 16'h3B80, 16'h3F80);
    fp_case(RULE_TIE, OP_ADD, 32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002, 16'h3F81, 16'h3B80, 16'h3F82);
    fp_case(RULE_TIE, OP_ADD, 32'h3F80_0000, 32'h3380_0001, 32'h3F80_0001, 16'h3F80, 16'h3B81, 16'h3F81);
    fp_case(RULE_TIE, OP_ADD, 32'h3F80_0000, 32'h337F_FFFF, 32'h3F80_0000, 16'h3F80, 16'h3B7F, 16'h3F80);
    fp_case(RULE_TIE, OP_ADD, 32'h3F80_0000, 32'hB300_0000, 32'h3F80_0000, 16'h3F80, 16'hBB00, 16'h3F80);
    fp_case(RULE_TIE, OP_ADD, 32'hBF80_0000, 32'hB380_0000, 32'hBF80_0000, 16'hBF80, 16'hBB80, 16'hBF80);
    fp_case(RULE_TIE, OP_ADD, 32'h3FC0_0001, 32'h3380_0000, 32'h3FC0_0002, 16'h3FC1, 16'h3B80, 16'h3FC2);

    // overflow, also by the rounding carry from exponent 254
    fp_case(RULE_OVERFLOW, OP_ADD, 32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000, 16'h7F7F, 16'h7F7F, 16'h7F80);
    fp_case(RULE_OVERFLOW, OP_ADD, 32'hFF7F_FFFF, 32'hFF00_0000, 32'hFF80_0000, 16'hFF7F, 16'hFF00, 16'hFF80);
    fp_case(RULE_OVERFLOW, OP_ADD, 32'h7F00_0000, 32'h7F00_0000, 32'h7F80_0000, 16'h7F00, 16'h7F00, 16'h7F80);
    fp_case(RULE_CARRY_OVERFLOW, OP_ADD, 32'h7F7F_FFFF, 32'h7300_0000, 32'h7F80_0000, 16'h7F7F, 16'h7B00, 16'h7F80);
    fp_case(RULE_CARRY_OVERFLOW, OP_ADD, 32'hF300_0000, 32'hFF7F_FFFF, 32'hFF80_0000, 16'hFB00, 16'hFF7F, 16'hFF80);
    fp_case(RULE_CARRY_OVERFLOW, OP_ADD, 32'h7F7F_FFFF, 32'h72FF_FFFF, 32'h7F7F_FFFF, 16'h7F7F, 16'h7AFF, 16'h7F7F);
    fp_case(RULE_CARRY_OVERFLOW, OP_ADD, 32'h7F7F_FFFE, 32'h7300_0000, 32'h7F7F_FFFE, 16'h7F7E, 16'h7B00, 16'h7F7E);

    // sums below 2^-126
    fp_case(RULE_UNDERFLOW, OP_ADD, 32'h00C0_0000, 32'h8080_0000, 32'h0000_0000, 16'h00C0, 16'h8080, 16'h0000);
    fp_case(RULE_UNDERFLOW, OP_ADD, 32'h80C0_0000, 32'h0080_0000, 32'h8000_0000, 16'h80C0, 16'h0080, 16'h8000);
    fp_case(RULE_UNDERFLOW, OP_ADD, 32'h0080_0001, 32'h8080_0000, 32'h0000_0000, 16'h0081, 16'h8080, 16'h0000);
    fp_case(RULE_UNDERFLOW, OP_ADD, 32'h8080_0001, 32'h0080_0000, 32'h8000_0000, 16'h8081, 16'h0080, 16'h8000);
    fp_case(RULE_UNDERFLOW, OP_ADD, 32'h0100_0000, 32'h8080_0000, 32'h0080_0000, 16'h0100, 16'h8080, 16'h0080);
    fp_case(RULE_UNDERFLOW, OP_ADD, 32'h0100_0000, 32'h80FF_FFFF, 32'h0000_0000, 16'h0100, 16'h80FF, 16'h0000);

    // MAX order, with signed zeros and infinities
    fp_case(RULE_MAX_ZEROS, OP_MAX, 32'h0000_0000, 32'h8000_0000, 32'h0000_0000, 16'h0000, 16'h8000, 16'h0000);
    fp_case(RULE_MAX_ZEROS, OP_MAX, 32'h8000_0000, 32'h0000_0000, 32'h0000_0000, 16'h8000, 16'h0000, 16'h0000);
    fp_case(RULE_MAX_ZEROS, OP_MAX, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 16'h8000, 16'h8000, 16'h8000);
    fp_case(RULE_MAX_PLUS_INF, OP_MAX, 32'h7F80_0000, 32'hFF80_0000, 32'h7F80_0000, 16'h7F80, 16'hFF80, 16'h7F80);
    fp_case(RULE_MAX_PLUS_INF, OP_MAX, 32'hFF80_0000, 32'h7F80_0000, 32'h7F80_0000, 16'hFF80, 16'h7F80, 16'h7F80);
    fp_case(RULE_MAX_PLUS_INF, OP_MAX, 32'h7F80_0000, 32'h7F7F_FFFF, 32'h7F80_0000, 16'h7F80, 16'h7F7F, 16'h7F80);
    fp_case(RULE_MAX_PLUS_INF, OP_MAX, 32'h7F80_0000, 32'h7F80_0000, 32'h7F80_0000, 16'h7F80, 16'h7F80, 16'h7F80);
    fp_case(RULE_MAX_MINUS_INF, OP_MAX, 32'hFF80_0000, 32'hBF80_0000, 32'hBF80_0000, 16'hFF80, 16'hBF80, 16'hBF80);
    fp_case(RULE_MAX_MINUS_INF, OP_MAX, 32'h8000_0000, 32'hFF80_0000, 32'h8000_0000, 16'h8000, 16'hFF80, 16'h8000);
    fp_case(RULE_MAX_MINUS_INF, OP_MAX, 32'hFF7F_FFFF, 32'hFF80_0000, 32'hFF7F_FFFF, 16'hFF7F, 16'hFF80, 16'hFF7F);
    fp_case(RULE_MAX_MINUS_INF, OP_MAX, 32'hFF80_0000, 32'hFF80_0000, 32'hFF80_0000, 16'hFF80, 16'hFF80, 16'hFF80);
    fp_case(RULE_MAX_MINUS_INF, OP_MAX, 32'hFF80_0000, 32'h8000_0001, 32'h8000_0000, 16'hFF80, 16'h8001, 16'h8000);
    fp_case(RULE_MAX_ORDER, OP_MAX, 32'h3F80_0000, 32'h4000_0000, 32'h4000_0000, 16'h3F80, 16'h4000, 16'h4000);
    fp_case(RULE_MAX_ORDER, OP_MAX, 32'hBF80_0000, 32'hC000_0000, 32'hBF80_0000, 16'hBF80, 16'hC000, 16'hBF80);
    fp_case(RULE_MAX_ORDER, OP_MAX, 32'hBF80_0000, 32'h3F80_0000, 32'h3F80_0000, 16'hBF80, 16'h3F80, 16'h3F80);
    fp_case(RULE_MAX_ORDER, OP_MAX, 32'h3FC0_0000, 32'h3FC0_0001, 32'h3FC0_0001, 16'h3FC0, 16'h3FC1, 16'h3FC1);
  endfunction

  function automatic string case_text(input logic [2:0] elem_type, input fp_case_t fp);
    string operands;
    if (elem_type == TYPE_BF16) operands = $sformatf("%h, %h", fp.a[15:0], fp.b[15:0]);
    else operands = $sformatf("%h, %h", fp.a, fp.b);
    return $sformatf("%s %s %s(%s)", type_name(elem_type), rule_name(fp.rule),
                     (fp.op == OP_MAX) ? "MAX" : "ADD", operands);
  endfunction

  // MAP of every case of one op at every element position: case n % count goes to element
  // n % width of line n / width, and an odd count steps each case through all positions.
  task automatic known_map(input logic [2:0] elem_type, input logic [3:0] op, input fp_case_t cases[$]);
    fp_case_t     chosen[$];
    int unsigned  width;
    logic [511:0] a_line;
    logic [511:0] b_line;
    logic [511:0] written;
    logic [39:0]  pa;

    a_line = '0;
    b_line = '0;
    foreach (cases[i]) if (cases[i].op == op) chosen.push_back(cases[i]);
    if (chosen.size() % 2 == 0) chosen.push_back(chosen[0]);
    width = (elem_type == TYPE_BF16) ? 32 : 16;
    for (int k = 0; k < chosen.size(); k++) begin
      for (int e = 0; e < width; e++) begin
        a_line = put_fp(a_line, elem_type, e, chosen[(k * width + e) % chosen.size()].a);
        b_line = put_fp(b_line, elem_type, e, chosen[(k * width + e) % chosen.size()].b);
      end
      preload_line(region_va(REGION_RW, k), a_line);
      preload_line(region_va(REGION_RW, 256 + k), b_line);
    end
    send(make_map(elem_type, op, chosen.size(), region_va(REGION_RW, 0), region_va(REGION_RW, 256),
                  region_va(REGION_SCRAMBLE, 0), '1));
    drain(check_name);

    for (int k = 0; k < chosen.size(); k++) begin
      void'(physical(region_va(REGION_SCRAMBLE, k), pa));
      written = u_array.peek(pa);
      for (int e = 0; e < width; e++) begin
        fp_case_t fp;
        fp = chosen[(k * width + e) % chosen.size()];
        if (line_element(elem_type, written, e) != fp.result)
          fail($sformatf("%s: MAP %s at element %0d gave %h, known answer %h", check_name,
                         case_text(elem_type, fp), e, line_element(elem_type, written, e), fp.result));
      end
    end
  endtask

  // REDUCE lines for the known answers, placed one after another in the read-write region
  int unsigned known_cursor = 0;

  task automatic known_place(input logic [511:0] lines[$], output logic [39:0] va);
    if (known_cursor + lines.size() > 512) begin
      drain(check_name);
      known_cursor = 0;
    end
    va = region_va(REGION_RW, known_cursor);
    foreach (lines[k]) preload_line(region_va(REGION_RW, known_cursor + k), lines[k]);
    known_cursor += lines.size();
  endtask

  task automatic known_reduce_sent(input logic [2:0] elem_type, input fp_case_t fp,
                                   input logic [511:0] lines[$], input logic [31:0] expected,
                                   input string place);
    logic [39:0] va;
    known_place(lines, va);
    u_score.expect_known(commands_sent, {32'd0, expected},
                         $sformatf("REDUCE %s %s", case_text(elem_type, fp), place));
    send(make_reduce(elem_type, fp.op, lines.size(), va));
  endtask

  // Every other element holds the identity (-0 for ADD, -inf for MAX), which each rule passes
  // through unchanged, so the pair meets first at the place under test and its result reaches
  // the response as it is. The REDUCEs run back to back and the scoreboard checks each by id.
  task automatic known_reduce_case(input logic [2:0] elem_type, input fp_case_t fp, input int unsigned index);
    int unsigned  width;
    int unsigned  levels;
    int unsigned  e;
    logic [31:0]  identity;
    logic [511:0] filler;
    logic [511:0] line;

    width    = (elem_type == TYPE_BF16) ? 32 : 16;
    levels   = (elem_type == TYPE_BF16) ? 5 : 4;
    identity = (elem_type == TYPE_BF16) ? ((fp.op == OP_MAX) ? 32'hFF80 : 32'h8000)
             : ((fp.op == OP_MAX) ? 32'hFF80_0000 : 32'h8000_0000);
    filler   = fill_fp(elem_type, identity);
    e        = (index * 7) % width;

    // a on line 0 and b on line 2 meet in the accumulator of the even lines
    known_reduce_sent(elem_type, fp, '{put_fp(filler, elem_type, e, fp.a), filler, put_fp(filler, elem_type, e, fp.b)},
                      fp.result, "in an accumulator");

    // a on line 0 and b on line 1 meet where the even and odd partials are folded
    known_reduce_sent(elem_type, fp, '{put_fp(filler, elem_type, e, fp.a), put_fp(filler, elem_type, e, fp.b)},
                      fp.result, "at the even and odd fold");

    // a and b on one line meet at fold level l, in the partition and then at the top
    for (int l = 0; l < levels; l++) begin
      int unsigned low;
      low  = e & ~(1 << l);
      line = put_fp(filler, elem_type, low, fp.a);
      line = put_fp(line, elem_type, low | (1 << l), fp.b);
      known_reduce_sent(elem_type, fp, '{line}, fp.result, $sformatf("at fold level %0d", l + 1));
    end
  endtask

  // TESTS
  string test_name = "workload";

  task automatic test_workload();
    int unsigned int_rate;
    int unsigned fp_rate;

    quiet_port(4);
    install_regions(16);
    drain("workload setup");

    u_array.clear_counts();
    for (int t = 0; t < 3; t++) begin
      for (int i = 0; i < 8; i++) begin
        logic [3:0] op;
        op = 4'(i % 7);
        if (op == OP_SUB) op = OP_MIN;
        send(make_reduce(3'(t), op, 128, region_va(REGION_RW, (i * 128 + t * 64) % 896)));
      end
    end
    drain("workload integer");
    int_rate = 64'(u_array.reads_accepted) * 1000
             / (u_array.last_read_cycle - u_array.first_read_cycle + 1);
    $display("[%0t] workload: %0d integer lines in %0d core cycles", $time, u_array.reads_accepted,
             u_array.last_read_cycle - u_array.first_read_cycle + 1);

    for (int p = 0; p < 16 * 64; p++) preload_line(region_va(REGION_RW, p), typed_line(TYPE_FP32));
    u_array.clear_counts();
    for (int i = 0; i < 8; i++) begin
      send(make_reduce(TYPE_BF16, (i % 2) ? OP_MAX : OP_ADD, 128, region_va(REGION_RW, i * 128)));
      send(make_reduce(TYPE_FP32, (i % 2) ? OP_ADD : OP_MAX, 128, region_va(REGION_RW, (i * 128 + 512) % 1024)));
    end
    drain("workload floating point");
    fp_rate = 64'(u_array.reads_accepted) * 1000
            / (u_array.last_read_cycle - u_array.first_read_cycle + 1);
    $display("[%0t] workload: %0d floating-point lines in %0d core cycles", $time,
             u_array.reads_accepted, u_array.last_read_cycle - u_array.first_read_cycle + 1);

    $display("FIGURE int_lines_per_kcycle %0d", int_rate);
    $display("FIGURE fp_lines_per_kcycle %0d", fp_rate);
    $display("FIGURE fp_cycles_per_line %0d", FP_CYCLES_PER_LINE);
  endtask

  task automatic test_random();
    install_regions(6);
    drain("random setup");
    fp_specials = 1'b1;
    rule_goal   = 1'b1;

    check_begin("DR-1 random ready every cycle");
    u_array.ready_percent = 50;
    u_array.delay_min     = 0;
    u_array.delay_max     = 6;
    u_mesh.ready_percent  = 50;
    u_mesh.gap_percent    = 20;
    u_llc.mode            = LLC_OFF;
    for (int i = 0; i < 40; i++) random_command(0, 0);
    drain("DR-1");
    check_end();

    for (int phase = 0; phase < 6; phase++) begin
      busy_port();
      u_llc.mode = (phase % 3 == 0) ? LLC_HEAVY
                 : (phase % 3 == 1) ? LLC_FILL_BURSTS : LLC_LIGHT;
      $display("[%0t] random phase %0d: ready %0d%%, delay up to %0d, llc mode %0d", $time, phase,
               u_array.ready_percent, u_array.delay_max, u_llc.mode);
      for (int i = 0; i < 30; i++) begin
        random_command(8, 6);
        if (rand_range(0, 3) == 0) mesh_cycles(rand_range(1, 40));
      end
      drain($sformatf("random phase %0d", phase));
    end

    // Each profile of FP data in MAP and REDUCE, ADD and MAX, BF16 and FP32, twice, so that the
    // rule counts do not rest on the few FP commands of the phases above.
    busy_port();
    u_llc.mode = LLC_LIGHT;
    for (int i = 0; i < 64; i++) begin
      logic [2:0]  elem_type;
      logic [3:0]  op;
      int unsigned lines;
      logic [39:0] a;
      logic [39:0] b;

      elem_type  = (i % 4 < 2) ? TYPE_BF16 : TYPE_FP32;
      op         = (i % 8 < 4) ? OP_ADD : OP_MAX;
      fp_profile = fp_profile_t'((i / 8) % 4);
      lines      = rand_range(8, 40);
      a          = random_stream(REGION_RW, lines);
      b          = random_stream(REGION_SCRAMBLE, lines);
      preload(a, lines, elem_type);
      if (i % 2) begin
        send(make_reduce(elem_type, op, lines, a));
      end else begin
        preload(b, lines, elem_type);
        send(make_map(elem_type, op, lines, a, b, random_stream(REGION_SCRAMBLE, lines), '1));
      end
      fp_profile = PROFILE_ORDINARY;
      drain("random FP special values");
    end
  endtask

  task automatic test_tlb();
    logic [39:0] page_va;
    logic [33:0] vpn;

    install_regions(4);
    drain("tlb setup");
    busy_port();
    u_llc.mode = LLC_LIGHT;

    check_begin("TLB miss in each stream and permission fault");
    send(make_reduce(TYPE_INT32, OP_ADD, 40, region_va(REGION_RW, 4 * 64 - 13)));
    send(make_map(TYPE_INT16, OP_ADD, 30, region_va(REGION_RW, 4 * 64 - 7), region_va(REGION_SCRAMBLE, 3),
                  region_va(REGION_RW, 10), '1));
    send(make_map(TYPE_INT16, OP_SUB, 30, region_va(REGION_RW, 20), region_va(REGION_SCRAMBLE, 4 * 64 - 9),
                  region_va(REGION_SCRAMBLE, 100), '1));
    send(make_map(TYPE_INT8, OP_XOR, 30, region_va(REGION_RW, 40), region_va(REGION_RO, 7),
                  region_va(REGION_RW, 4 * 64 - 11), 64'h00FF_FF00_0F0F_F0F0));
    send(make_map(TYPE_INT8, OP_OR, 50, region_va(REGION_RW, 40), region_va(REGION_RW, 7),
                  region_va(REGION_RO, 3), '1));
    send(make_map(TYPE_INT32, OP_AND, 80, region_va(REGION_RW, 0), region_va(REGION_RW, 80),
                  region_va(REGION_SCRAMBLE, 30), '1));
    install_page(REGION_RO, 1, 1'b0, region_vpn(REGION_RO, 1));
    send(make_map(TYPE_INT32, OP_ADD, 70, region_va(REGION_RW, 0), region_va(REGION_RW, 80),
                  region_va(REGION_RO, 0), '1));
    send(make_reduce(TYPE_INT8, OP_ADD, 1, region_va(REGION_MISSING, 0)));
    drain("tlb faults");
    check_end();

    // SR-1: remap the page each stream used last, then use it again.
    check_begin("SR-1 remap of the page used last");
    send(make_reduce(TYPE_INT32, OP_XOR, 20, region_va(REGION_SCRAMBLE, 64 + 10)));
    vpn = region_vpn(REGION_SCRAMBLE, 1);
    install_page(REGION_SCRAMBLE, 1, 1'b1, scramble_page(vpn ^ 34'h2_0000));
    for (int k = 0; k < 64; k++) preload_line(region_va(REGION_SCRAMBLE, 64 + k), rand_line());
    send(make_reduce(TYPE_INT32, OP_XOR, 20, region_va(REGION_SCRAMBLE, 64 + 10)));
    send(make_map(TYPE_INT16, OP_ADD, 16, region_va(REGION_RW, 0), region_va(REGION_SCRAMBLE, 64 + 30),
                  region_va(REGION_SCRAMBLE, 64 + 2), '1));
    install_page(REGION_SCRAMBLE, 1, 1'b1, scramble_page(vpn ^ 34'h3_0000));
    send(make_map(TYPE_INT16, OP_ADD, 16, region_va(REGION_RW, 0), region_va(REGION_SCRAMBLE, 64 + 30),
                  region_va(REGION_SCRAMBLE, 64 + 2), '1));
    install_page(REGION_SCRAMBLE, 1, 1'b0, scramble_page(vpn ^ 34'h4_0000));
    send(make_map(TYPE_INT16, OP_ADD, 16, region_va(REGION_RW, 0), region_va(REGION_SCRAMBLE, 64 + 30),
                  region_va(REGION_SCRAMBLE, 64 + 2), '1));
    install_page(REGION_SCRAMBLE, 1, 1'b1, scramble_page(vpn ^ 34'h5_0000));
    drain("SR-1");
    check_end();

    check_begin("TLB lowest matching way and flush");
    vpn = {TAG_BASE + 28'h40, 6'd9};
    page_va = {vpn, 6'd0};
    install_entry(9, 3, tlb_entry(1'b1, 1'b1, vpn, 34'h1_1111));
    install_entry(9, 1, tlb_entry(1'b1, 1'b1, vpn, 34'h2_2222));
    install_entry(9, 2, tlb_entry(1'b1, 1'b1, vpn, 34'h3_3333));
    send(make_reduce(TYPE_INT8, OP_ADD, 64, page_va));
    send(make_map(TYPE_INT8, OP_SUB, 64, page_va, region_va(REGION_RW, 0), page_va, '1));
    send(make_tlb_flush());
    clear_bench_tlb();
    send(make_reduce(TYPE_INT8, OP_ADD, 3, region_va(REGION_RW, 0)));
    send(make_map(TYPE_INT8, OP_ADD, 3, page_va, page_va, page_va, '1));
    install_regions(4);
    send(make_reduce(TYPE_INT8, OP_ADD, 3, region_va(REGION_RW, 0)));
    drain("TLB ways");
    check_end();

    check_begin("illegal commands and CONFIG during traffic");
    send(make_register_write(8'd1, 64'd3));
    send(make_raw({124'd0, 4'd0}, '0));
    send(make_raw({124'd0, 4'd15}, '0));
    send(make_reduce(TYPE_INT32, OP_SUB, 4, region_va(REGION_RW, 0)));
    send(make_reduce(3'd5, OP_ADD, 4, region_va(REGION_RW, 0)));
    send(make_map(TYPE_BF16, OP_AND, 4, region_va(REGION_RW, 0), region_va(REGION_RW, 8),
                  region_va(REGION_RW, 16), '1));
    send(make_raw({120'd0, 4'd7, OPC_CONFIG}, '0));
    send(make_register_write(REG_ARB_SHARE, 64'd4));
    for (int i = 0; i < 60; i++) random_command(25, 15);
    drain("tlb random");
    check_end();
  endtask

  task automatic test_directed();
    install_regions(8);
    drain("directed setup");

    // DR-4: 2^24 + 1 rounds away on the even lines, 1 - 2^24 is exact on the odd ones.
    check_begin("DR-4 FP32 2^24, 1, 1, -2^24");
    quiet_port(3);
    preload_line(region_va(REGION_RW, 0), fill_fp32(32'h4B80_0000));
    preload_line(region_va(REGION_RW, 1), fill_fp32(32'h3F80_0000));
    preload_line(region_va(REGION_RW, 2), fill_fp32(32'h3F80_0000));
    preload_line(region_va(REGION_RW, 3), fill_fp32(32'hCB80_0000));
    send(make_reduce(TYPE_FP32, OP_ADD, 4, region_va(REGION_RW, 0)));
    drain("DR-4 known answer");
    if (u_score.last_fault || u_score.last_response !== 64'h0000_0000_4180_0000)
      fail($sformatf("DR-4: REDUCE ADD gave %h, expected 16.0 (41800000)", u_score.last_response));
    send(make_reduce(TYPE_FP32, OP_MAX, 4, region_va(REGION_RW, 0)));
    send(make_map(TYPE_FP32, OP_ADD, 4, region_va(REGION_RW, 0), region_va(REGION_RW, 1),
                  region_va(REGION_RW, 64), '1));
    u_array.delay_min = 0;
    u_array.delay_max = 40;
    u_array.ready_percent = 70;
    u_llc.mode = LLC_FILL_BURSTS;
    for (int i = 0; i < 24; i++) begin
      logic [2:0]  elem_type;
      int unsigned lines;
      logic [39:0] a;
      elem_type = chance(50) ? TYPE_FP32 : TYPE_BF16;
      lines = rand_range(1, 70);
      a = region_va(REGION_SCRAMBLE, rand_range(0, 300));
      preload(a, lines, elem_type);
      preload(region_va(REGION_RW, 128), lines, elem_type);
      if (i % 2) send(make_reduce(elem_type, chance(70) ? OP_ADD : OP_MAX, lines, a));
      else send(make_map(elem_type, chance(70) ? OP_ADD : OP_MAX, lines, a,
                         region_va(REGION_RW, 128), region_va(REGION_RW, 256), '1));
    end
    drain("DR-4 random");
    check_end();

    // DR-5: every type and a full set of ops, no contention.
    check_begin("DR-5 REDUCE of 1, 5 and 128 lines");
    quiet_port(2);
    for (int t = 0; t < 5; t++) begin
      for (int n = 0; n < 3; n++) begin
        int unsigned lines;
        lines = (n == 0) ? 1 : (n == 1) ? 5 : 128;
        preload(region_va(REGION_RW, 64), lines, 3'(t));
        if (is_fp(3'(t))) begin
          send(make_reduce(3'(t), OP_ADD, lines, region_va(REGION_RW, 64)));
          send(make_reduce(3'(t), OP_MAX, lines, region_va(REGION_RW, 64)));
        end else begin
          for (int op = 0; op <= 6; op++)
            if (op != OP_SUB) send(make_reduce(3'(t), 4'(op), lines, region_va(REGION_RW, 64)));
        end
        drain("DR-5");
      end
    end
    // The fill starts a few reads before the end, so that it holds back the last line.
    for (int t = 0; t < 5; t++) begin
      for (int lead = 4; lead <= 6; lead++) begin
        int unsigned   target;
        longint unsigned fill_cycle;
        preload(region_va(REGION_RW, 192), 20, 3'(t));
        target = u_array.reads_accepted + 20 - lead;
        send(make_reduce(3'(t), OP_ADD, 20, region_va(REGION_RW, 192)));
        while (u_array.reads_accepted < target) @(posedge core_clk);
        u_llc.burst_left = 30;
        fill_cycle = u_array.cycle;
        drain("DR-5 fill");
        $display("[%0t] DR-5 %s: last line accepted %0d cycles after the fill started", $time,
                 type_name(3'(t)), u_array.last_read_cycle - fill_cycle);
      end
    end
    check_end();

    // DR-6: binary MAP over every answer delay, then MAP followed by REDUCE of its output.
    check_begin("DR-6 MAP at delays 0 to 40");
    for (int delay = 0; delay <= 40; delay++) begin
      quiet_port(delay);
      send(make_map(3'(delay % 3), 4'(delay % 9), 3, region_va(REGION_RW, delay),
                    region_va(REGION_SCRAMBLE, 2 * delay), region_va(REGION_SCRAMBLE, 200 + delay),
                    (delay % 4 == 0) ? rand64() : '1));
      drain("DR-6 delay");
    end
    for (int n = 1; n <= 6; n++) begin
      for (int t = 0; t < 5; t++) begin
        quiet_port(n * 5);
        preload(region_va(REGION_RW, 300), n, 3'(t));
        preload(region_va(REGION_SCRAMBLE, 300), n, 3'(t));
        send(make_map(3'(t), OP_ADD, n, region_va(REGION_RW, 300), region_va(REGION_SCRAMBLE, 300),
                      region_va(REGION_RW, 400), '1));
        send(make_reduce(3'(t), OP_ADD, n, region_va(REGION_RW, 400)));
      end
      drain("DR-6 chain");
    end
    check_end();

    // DR-7: short commands behind a long one with a slow data array.
    check_begin("DR-7 short commands behind long ones");
    u_array.delay_min = 30;
    u_array.delay_max = 40;
    send(make_reduce(TYPE_INT32, OP_ADD, 128, region_va(REGION_RW, 0)));
    send(make_map(TYPE_INT16, OP_MAX, 100, region_va(REGION_RW, 0), region_va(REGION_RW, 200),
                  region_va(REGION_SCRAMBLE, 0), '1));
    for (int i = 0; i < 6; i++) begin
      send(make_reduce(TYPE_INT8, OP_XOR, 1, region_va(REGION_RW, 300 + i)));
      send(make_map_scalar(TYPE_INT32, OP_ADD, 1, region_va(REGION_RW, 300 + i), 64'd7,
                           region_va(REGION_RW, 310 + i), '1));
      send(make_register_write(REG_ARB_SHARE, 64'(i)));
      send(make_raw({124'd0, 4'd9}, '0));
    end
    drain("DR-7");
    check_end();

    // SR-3: the response waits for the last write, held back at the port.
    check_begin("SR-3 response after the last write");
    begin
      logic [39:0] pa;
      quiet_port(2);
      for (int i = 0; i < 3; i++) begin
        void'(physical(region_va(REGION_SCRAMBLE, 100 + 9 + 10 * i), pa));
        u_array.stall_write(pa, 60 + 20 * i);
        send(make_map(TYPE_INT8, OP_ADD, 10, region_va(REGION_RW, 10 * i), region_va(REGION_RW, 50),
                      region_va(REGION_SCRAMBLE, 100 + 10 * i), '1));
        drain("SR-3");
      end
      u_array.stall_enable = 1'b0;
    end
    check_end();

    // SR-6: overlapped source and destination.
    check_begin("SR-6 MAP dst = A + 64, 192 lines");
    u_array.delay_min = 0;
    u_array.delay_max = 12;
    u_array.ready_percent = 80;
    send(make_map_scalar(TYPE_INT32, OP_ADD, 192, region_va(REGION_RW, 64), 64'd1,
                         region_va(REGION_RW, 128), '1));
    send(make_map_scalar(TYPE_INT8, OP_ADD, 192, region_va(REGION_SCRAMBLE, 128), 64'd1,
                         region_va(REGION_SCRAMBLE, 64), '1));
    send(make_map(TYPE_INT16, OP_SUB, 150, region_va(REGION_RW, 0), region_va(REGION_RW, 0),
                  region_va(REGION_RW, 0), '1));
    drain("SR-6");
    check_end();

    // Every element is -0 but the ones under test, so the sign of an exact zero sum passes
    // through each later adder of the fold unchanged and reaches the result. The answers hold
    // whatever the fold order: -0 only if every sum is -0 + -0, else +0.
    check_begin("FP zero signs through the fold");
    quiet_port(2);
    for (int f = 0; f < 2; f++) begin
      logic [2:0]   elem_type;
      int unsigned  count;
      int unsigned  levels;
      logic [31:0]  minus_zero;
      logic [31:0]  value;
      logic [511:0] zeros;
      logic [511:0] line;

      elem_type  = f ? TYPE_FP32 : TYPE_BF16;
      count      = f ? 16 : 32;
      levels     = f ? 4 : 5;
      minus_zero = f ? 32'h8000_0000 : 32'h0000_8000;
      zeros      = fill_fp(elem_type, minus_zero);

      known_reduce(elem_type, OP_ADD, '{zeros}, 64'(minus_zero), '1);
      known_reduce(elem_type, OP_MAX, '{zeros}, 64'(minus_zero), '1);

      for (int e = 0; e < count; e++) begin
        // one +0, on an even line and on an odd one
        line = put_fp(zeros, elem_type, e, 32'd0);
        known_reduce(elem_type, OP_ADD, '{line}, 64'd0, '1);
        known_reduce(elem_type, OP_MAX, '{line}, 64'd0, '1);
        known_reduce(elem_type, OP_ADD, '{zeros, line}, 64'd0, '1);

        // v and -v, first in the even and odd partials, then at each level of the fold
        value = rand_fp_normal(elem_type);
        known_reduce(elem_type, OP_ADD, '{put_fp(zeros, elem_type, e, value),
                                          put_fp(zeros, elem_type, e, value | minus_zero)}, 64'd0, '1);
        for (int l = 0; l < levels; l++) begin
          line = put_fp(zeros, elem_type, e, value);
          line = put_fp(line, elem_type, e ^ (1 << l), value | minus_zero);
          known_reduce(elem_type, OP_ADD, '{line}, 64'd0, '1);
        end
      end
    end
    check_end();

    // OR over lines that have one bit clear in every element, and AND over lines that have it
    // set, so that each result bit takes the value that random lines almost never give it.
    check_begin("integer OR and AND by bit column");
    for (int t = TYPE_INT8; t <= TYPE_INT32; t++) begin
      int unsigned width;
      width = element_bits(3'(t));
      for (int b = 0; b < width; b++) begin
        logic [511:0] column;
        column = bit_column(width, b);
        known_reduce(3'(t), OP_OR,
                     '{rand_line() & ~column, rand_line() & ~column, rand_line() & ~column},
                     64'd0, 64'd1 << b);
        known_reduce(3'(t), OP_AND,
                     '{rand_line() | column, rand_line() | column, rand_line() | column},
                     64'd1 << b, 64'd1 << b);
      end
    end
    check_end();

    // Every rule of the Floating point section, with known answers, in MAP and in every
    // place of a REDUCE, for both formats.
    rule_goal = 1'b1;
    make_fp_cases();
    quiet_port(2);
    if (u_score.next_id != commands_sent)
      fail($sformatf("bench: %0d commands sent, %0d taken", commands_sent, u_score.next_id));
    for (int f = 0; f < 2; f++) begin
      logic [2:0] elem_type;
      fp_case_t   cases[$];
      elem_type = f ? TYPE_FP32 : TYPE_BF16;
      if (f) cases = fp32_cases;
      else cases = bf16_cases;

      check_begin($sformatf("FP special values in %s MAP", type_name(elem_type)));
      known_map(elem_type, OP_ADD, cases);
      known_map(elem_type, OP_MAX, cases);
      check_end();

      check_begin($sformatf("FP special values in %s REDUCE", type_name(elem_type)));
      known_cursor = 512;
      foreach (cases[i]) known_reduce_case(elem_type, cases[i], i);
      drain(check_name);
      check_end();
    end
  endtask

  // Core reset with reads outstanding, and between the two flits of a MAP.
  task automatic test_core_reset();
    command_t follow[$];

    install_regions(4);
    drain("core reset setup");

    check_begin("DR-11 core reset with reads outstanding");
    for (int round = 0; round < 6; round++) begin
      int unsigned outstanding_target;
      busy_port();
      u_array.delay_min = 20;
      u_array.delay_max = 40;
      u_llc.mode = (round % 2) ? LLC_HEAVY : LLC_OFF;
      for (int i = 0; i < 12; i++) random_command(0, 0);
      outstanding_target = rand_range(1, 12);
      for (int wait_cycles = 0; wait_cycles < 3000 && u_array.answers.size() < outstanding_target;
           wait_cycles++)
        @(posedge core_clk);
      $display("[%0t] core reset with %0d reads outstanding", $time, u_array.answers.size());
      core_cycles(rand_range(0, 5));
      #(real'(rand_range(0, 900)) / 1000.0);
      follow.delete();
      follow.push_back(make_tlb_write(0, 0, bench_tlb[0][0]));
      reset_pulse(1'b1, 1'b0, MIN_RESET + real'(rand_range(0, 20)), follow);
      reinstall();
      for (int i = 0; i < 8; i++) random_command(0, 0);
      drain("DR-11");
    end
    check_end();

    // A core reset also empties the TLB and every kept translation, so page 1, used just
    // before the reset, must miss right after it.
    check_begin("SR-2 core reset between flit 0 and flit 1, TLB empty after it");
    quiet_port(3);
    for (int round = 0; round < 4; round++) begin
      int unsigned start_count;
      command_t    map;
      send(make_reduce(TYPE_INT8, OP_ADD, 2, region_va(REGION_RW, 64 + 3)));
      drain("SR-2 core setup");
      // Flit 1 reads as a one-line REDUCE if it were taken as a flit 0.
      map = make_map(TYPE_INT8, OP_ADD, 2, region_va(REGION_RW, 0), region_va(REGION_RW, 300),
                     region_va(REGION_RW, 100), 64'hFFFF_FFFF_FF00_0022);
      map.flit1[103:64] = region_va(REGION_RW, 20);
      u_mesh.hold_flit1 = 1'b1;
      start_count = u_mesh.flits_sent;
      send(map);
      while (u_mesh.flits_sent == start_count) @(posedge mesh_clk);
      mesh_cycles(round);
      follow.delete();
      follow.push_back(make_tlb_write(0, 0, bench_tlb[0][0]));
      fork
        reset_pulse(1'b1, 1'b0, MIN_RESET, follow);
        begin
          #(real'(round) * 4.0 + 1.0);
          u_mesh.hold_flit1 = 1'b0;
        end
      join
      send(make_reduce(TYPE_INT8, OP_ADD, 2, region_va(REGION_RW, 64 + 3)));
      reinstall();
      send(make_reduce(TYPE_INT16, OP_ADD, 3, region_va(REGION_RW, 5)));
      drain("SR-2 core");
    end
    check_end();

    check_begin("core reset in mid-traffic");
    for (int round = 0; round < 6; round++) begin
      busy_port();
      u_llc.mode = LLC_FILL_BURSTS;
      for (int i = 0; i < 15; i++) random_command(5, 0);
      mesh_cycles(rand_range(5, 150));
      follow.delete();
      follow.push_back(make_tlb_write(1, 0, bench_tlb[1][0]));
      reset_pulse(1'b1, 1'b0, MIN_RESET + real'(rand_range(0, 30)), follow);
      reinstall();
      for (int i = 0; i < 10; i++) random_command(5, 0);
      drain("core reset traffic");
    end
    check_end();
  endtask

  task automatic test_mesh_reset();
    command_t follow[$];

    install_regions(4);
    drain("mesh reset setup");

    // DR-2: a long MAP under steady demand fills, cut by a mesh reset.
    check_begin("DR-2 mesh reset during a 128-line MAP");
    for (int round = 0; round < 3; round++) begin
      int unsigned target;
      quiet_port(4);
      u_llc.mode = LLC_STEADY_FILL;
      target = u_array.writes_accepted + 20 + 40 * round;
      send(make_map(TYPE_INT32, OP_ADD, 128, region_va(REGION_RW, 0), region_va(REGION_SCRAMBLE, 0),
                    region_va(REGION_SCRAMBLE, 128), '1));
      send(make_reduce(TYPE_INT8, OP_ADD, 2, region_va(REGION_RO, 0)));
      while (u_array.writes_accepted < target) @(posedge core_clk);
      follow.delete();
      follow.push_back(make_reduce(TYPE_INT16, OP_MAX, 1, region_va(REGION_RO, 10 + round)));
      reset_pulse(1'b0, 1'b1, MIN_RESET, follow);
      drain("DR-2");
    end
    check_end();

    check_begin("SR-2 mesh reset between flit 0 and flit 1");
    quiet_port(3);
    for (int round = 0; round < 4; round++) begin
      int unsigned start_count;
      command_t    map;
      map = make_map(TYPE_INT8, OP_ADD, 2, region_va(REGION_RW, 0), region_va(REGION_RW, 300),
                     region_va(REGION_RW, 100), 64'hFFFF_FFFF_FF00_0022);
      map.flit1[103:64] = region_va(REGION_RW, 20);
      u_mesh.hold_flit1 = 1'b1;
      start_count = u_mesh.flits_sent;
      send(map);
      while (u_mesh.flits_sent == start_count) @(posedge mesh_clk);
      mesh_cycles(round);
      follow.delete();
      follow.push_back(make_reduce(TYPE_INT32, OP_ADD, 2, region_va(REGION_RW, 30 + round)));
      reset_pulse(1'b0, 1'b1, MIN_RESET, follow);
      u_mesh.hold_flit1 = 1'b0;
      drain("SR-2 mesh");
    end
    check_end();

    check_begin("mesh reset in mid-traffic");
    for (int round = 0; round < 8; round++) begin
      busy_port();
      u_llc.mode = (round % 2) ? LLC_HEAVY : LLC_FILL_BURSTS;
      for (int i = 0; i < 15; i++) random_command(5, 0);
      mesh_cycles(rand_range(5, 150));
      follow.delete();
      follow.push_back(make_reduce(TYPE_INT32, OP_XOR, 3, region_va(REGION_RO, 40 + round)));
      reset_pulse(1'b0, 1'b1, MIN_RESET + real'(rand_range(0, 30)), follow);
      for (int i = 0; i < 10; i++) random_command(5, 0);
      drain("mesh reset traffic");
    end
    check_end();

    test_mode_resets();
  endtask

  // TEST MODE
  // With test_mode 1 and scan_en 0 the design runs as in functional mode, except that both reset
  // synchronizers are bypassed. The scoreboard applies its usual reset windows to each pulse.
  task automatic test_mode_resets();
    command_t follow[$];

    check_begin("resets with test_mode 1");
    quiet_port(2);
    drain("test mode setup");
    off_edges();
    test_mode = 1'b1;

    // raise test_mode with both pins high
    mesh_cycles(4);
    for (int i = 0; i < 8; i++) begin
      @(posedge mesh_clk);
      if (!cmd_ready) fail("cmd_ready fell when test_mode rose with both resets high");
    end
    send(make_reduce(TYPE_INT32, OP_ADD, 4, region_va(REGION_RW, 8)));
    drain("test mode before reset");

    // mesh, core, then joint pulses with traffic in flight
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit mesh;
      core = (kind != 0);
      mesh = (kind != 1);
      busy_port();
      u_llc.mode = LLC_FILL_BURSTS;
      for (int i = 0; i < 6; i++) random_command(0, 0);
      mesh_cycles(rand_range(20, 80));
      follow.delete();
      if (core) follow.push_back(make_tlb_write(0, 0, bench_tlb[0][0]));
      else follow.push_back(make_reduce(TYPE_INT16, OP_MAX, 2, region_va(REGION_RO, 20 + kind)));
      reset_pulse(core, mesh, MIN_RESET, follow);
      if (core) reinstall();
      for (int i = 0; i < 4; i++) random_command(0, 0);
      drain("test mode reset");
    end

    // back to functional mode
    quiet_port(2);
    off_edges();
    test_mode = 1'b0;
    send(make_map(TYPE_INT8, OP_XOR, 3, region_va(REGION_RW, 30), region_va(REGION_SCRAMBLE, 30),
                  region_va(REGION_RW, 200), '1));
    drain("test mode off");
    check_end();
  endtask

  // DR-3: minimum-length resets started in every cycle of a transfer between the clocks.
  task automatic sweep_point(input bit core, input bit mesh, input bit on_response,
                             input int unsigned step, input int round);
    command_t    follow[$];
    int unsigned start_count;
    realtime     start_delay;

    quiet_port(1);
    if (on_response) begin
      start_count = u_array.reads_accepted;
      send(make_reduce(TYPE_INT32, OP_ADD, 1, region_va(REGION_RW, step % 64)));
      while (u_array.reads_accepted == start_count) @(posedge core_clk);
      core_cycles(step);
      start_delay = real'(round) * 0.31 + 0.1;
    end else begin
      start_count = u_mesh.flits_sent;
      if (round % 2)
        send(make_map(TYPE_INT16, OP_ADD, 1, region_va(REGION_RW, step), region_va(REGION_RW, 64 + step),
                      region_va(REGION_RW, 128 + step), '1));
      else
        send(make_reduce(TYPE_INT32, OP_ADD, 1, region_va(REGION_RW, step % 64)));
      while (u_mesh.flits_sent == start_count) @(posedge mesh_clk);
      mesh_cycles(step);
      start_delay = real'(round) * 0.5 + 0.2;
    end
    #(start_delay);

    follow.delete();
    if (core) follow.push_back(make_tlb_write(0, 0, bench_tlb[0][0]));
    else follow.push_back(make_reduce(TYPE_INT8, OP_MIN, 1, region_va(REGION_RW, 40 + step % 8)));
    reset_pulse(core, mesh, MIN_RESET, follow);
    if (core) reinstall();
    send(make_reduce(TYPE_INT16, OP_ADD, 1, region_va(REGION_RW, 50)));
    drain("reset sweep");
  endtask

  // Latency of a one-line REDUCE: flit taken to first read in mesh cycles, and read to response
  // in core cycles. The sweeps cover these spans, at least 8 and 24 cycles, with two to spare.
  task automatic measure_latency(output int unsigned command_cycles,
                                 output int unsigned response_cycles);
    int unsigned start_count;
    realtime     taken;
    realtime     read;
    quiet_port(1);
    start_count = u_mesh.flits_sent;
    send(make_reduce(TYPE_INT32, OP_ADD, 1, region_va(REGION_RW, 7)));
    while (u_mesh.flits_sent == start_count) @(posedge mesh_clk);
    taken = $realtime;
    start_count = u_array.reads_accepted;
    while (u_array.reads_accepted == start_count) @(posedge core_clk);
    read = $realtime;
    while (!rsp_valid) @(posedge mesh_clk);
    command_cycles  = int'((read - taken) / mesh_period) + 1;
    response_cycles = int'(($realtime - read) / core_period) + 1;
    if (command_cycles < 8) command_cycles = 8;
    if (response_cycles < 24) response_cycles = 24;
    drain("latency");
    $display("[%0t] one-line REDUCE: first read %0d mesh cycles after the flit, response %0d core cycles after the read",
             $time, command_cycles, response_cycles);
  endtask

  task automatic test_reset_sweep();
    int unsigned command_cycles;
    int unsigned response_cycles;

    install_regions(3);
    drain("sweep setup");
    measure_latency(command_cycles, response_cycles);
    for (int kind = 0; kind < 3; kind++) begin
      bit    core;
      bit    mesh;
      string label;
      core  = (kind != 1);
      mesh  = (kind != 0);
      label = core ? (mesh ? "core and mesh" : "core") : "mesh";
      check_begin($sformatf("DR-3 %s reset over a command transfer", label));
      for (int step = 0; step < command_cycles + 2; step++)
        for (int round = 0; round < 2; round++) sweep_point(core, mesh, 1'b0, step, round);
      check_end();
      check_begin($sformatf("DR-3 %s reset over a response transfer", label));
      for (int step = 0; step < response_cycles + 2; step++) sweep_point(core, mesh, 1'b1, step, step % 3);
      check_end();
    end
  endtask

  // MESH RESET AT A TRANSFER EDGE
  // The mesh reset falls a short lead before the mesh_clk edge at which a command flit, a waiting
  // response, or both would be taken, and the mesh stop holds valid, payload and rsp_ready through
  // that edge. The scoreboard fails any transfer, and any cmd_ready or rsp_valid, at an edge in
  // the reset. Here every command taken whole must also be one that the stop sent whole.
  typedef enum int {
    EDGE_NO_FLIT,
    EDGE_REDUCE,
    EDGE_MAP_AS_REDUCE,     // flit 1, taken as a flit 0, reads as a one-line REDUCE
    EDGE_MAP_AS_MAP,        // flit 1, taken as a flit 0, reads as a two-line MAP
    EDGE_FLIT1,             // flit 1 of a MAP whose flit 0 was taken before
    EDGE_CONFIG
  } edge_flit_t;

  function automatic command_t edge_command(input edge_flit_t kind, input int unsigned step);
    command_t command;
    case (kind)
      EDGE_REDUCE: command = make_reduce(TYPE_INT32, OP_ADD, 1, region_va(REGION_RW, 40 + step % 8));
      EDGE_MAP_AS_REDUCE: begin
        command = make_map(TYPE_INT8, OP_ADD, 2, region_va(REGION_RW, step % 16), region_va(REGION_RW, 64),
                           region_va(REGION_RW, 100 + step % 16), 64'hFFFF_FFFF_FF00_0022);
        command.flit1[103:64] = region_va(REGION_RW, 20);
      end
      EDGE_MAP_AS_MAP:
        command = make_map(TYPE_INT16, OP_XOR, 3, region_va(REGION_RW, step % 16), region_va(REGION_SCRAMBLE, 8),
                           region_va(REGION_RW, 120 + step % 16), 64'hFFFF_FFFF_FF00_1001);
      EDGE_FLIT1:
        command = make_map(TYPE_INT32, OP_SUB, 2, region_va(REGION_RW, 30), region_va(REGION_SCRAMBLE, 30 + step % 8),
                           region_va(REGION_SCRAMBLE, 140 + step % 16), '1);
      default: command = make_register_write(REG_ARB_SHARE, 64'(1 + step % 7));
    endcase
    return command;
  endfunction

  function automatic bit clear_of_core_edges(input realtime at);
    realtime phase;
    phase = (at - last_core_edge) - core_period * $floor((at - last_core_edge) / core_period);
    return phase > 0.03 && phase < core_period - 0.03;
  endfunction

  task automatic edge_point(input stop_reset_t style, input edge_flit_t kind, input bit with_response,
                            input int unsigned response_wait, input realtime lead, input bit core,
                            input int unsigned step);
    command_t    command;
    int unsigned start_count;
    realtime     edge_at;
    string       label;

    label = $sformatf("%s, %s, response %0d wait %0d, lead %0.2f ns, core %0d, test_mode %0d", style.name(),
                      kind.name(), with_response, response_wait, lead, core, test_mode);
    quiet_port(1);
    for (int i = 0; i < 100 && !cmd_ready; i++) @(posedge mesh_clk);
    u_mesh.reset_style = style;
    u_mesh.sent_log.delete();
    u_score.taken_log.delete();
    command = edge_command(kind, step);

    // a response waiting at the port
    if (with_response) begin
      if (response_wait > 0) u_mesh.ready_percent = 0;
      send(make_reduce(TYPE_INT32, OP_ADD, 1, region_va(REGION_RW, 50 + step % 8)));
      do begin
        @(posedge mesh_clk);
        edge_at = $realtime;
        #0.01;
      end while (!rsp_valid);
      if (response_wait > 0) mesh_cycles(response_wait - 1);
    end

    // a flit kept back until the edge before the reset
    if (kind == EDGE_FLIT1) begin
      u_mesh.hold_flit1 = 1'b1;
      start_count = u_mesh.flits_sent;
      send(command);
      while (u_mesh.flits_sent == start_count) @(posedge mesh_clk);
    end else if (kind != EDGE_NO_FLIT) begin
      u_mesh.gap_percent = 100;
      send(command);
    end

    // Both are offered from edge m on, so they would be taken at edge m + 1. A response that
    // was never held is taken at the first edge that shows it, so that edge is m + 1 already.
    if (kind != EDGE_NO_FLIT || response_wait > 0) begin
      off_edges();
      while (!clear_of_core_edges(last_mesh_edge + 2.0 * mesh_period - lead)) begin
        @(posedge mesh_clk);
        off_edges();
      end
      u_mesh.gap_percent   = 0;
      u_mesh.hold_flit1    = 1'b0;
      u_mesh.ready_percent = 100;
      @(posedge mesh_clk);
      edge_at = $realtime;
    end
    #(edge_at + mesh_period - lead - $realtime);

    if (kind != EDGE_NO_FLIT
        && !(cmd_valid && cmd_ready && cmd_flit == ((kind == EDGE_FLIT1) ? command.flit1 : command.flit0)))
      fail($sformatf("bench: %s: flit not offered to a ready port before the reset", label));
    if (with_response && !(rsp_valid && rsp_ready))
      fail($sformatf("bench: %s: response not offered to a ready stop before the reset", label));

    mesh_rst_n = 1'b0;
    if (core) core_rst_n = 1'b0;
    #(MIN_RESET);
    off_edges();
    mesh_rst_n = 1'b1;
    if (core) core_rst_n = 1'b1;
    if (core) reinstall();
    drain(label);

    while (u_mesh.sent_log.size() > 0 || u_score.taken_log.size() > 0) begin
      if (u_score.taken_log.size() == 0)
        fail($sformatf("%s: command %h sent but never taken whole", label, u_mesh.sent_log[0]));
      else if (u_mesh.sent_log.size() == 0)
        fail($sformatf("%s: command %h taken but never sent", label, u_score.taken_log[0]));
      else if (u_mesh.sent_log[0] !== u_score.taken_log[0])
        fail($sformatf("%s: command %h taken where %h was sent", label, u_score.taken_log[0], u_mesh.sent_log[0]));
      if (u_mesh.sent_log.size() > 0) void'(u_mesh.sent_log.pop_front());
      if (u_score.taken_log.size() > 0) void'(u_score.taken_log.pop_front());
    end
    u_mesh.reset_style = STOP_DROPS;
  endtask

  task automatic test_mesh_reset_edge();
    stop_reset_t styles[2];
    edge_flit_t  kinds[5];
    realtime     leads[3];
    int unsigned step;

    styles = '{STOP_KEEPS, STOP_RESTARTS};
    kinds  = '{EDGE_REDUCE, EDGE_MAP_AS_REDUCE, EDGE_MAP_AS_MAP, EDGE_FLIT1, EDGE_CONFIG};
    leads  = '{0.3, 0.05, 0.7};
    step   = 0;
    install_regions(3);
    drain("edge setup");

    check_begin("mesh reset before the edge that takes a flit");
    foreach (styles[s])
      foreach (kinds[k])
        foreach (leads[l]) begin
          // A stop that is not reset sends flit 1 on after the reset, which is then a new command.
          if (styles[s] == STOP_KEEPS && kinds[k] == EDGE_FLIT1) continue;
          edge_point(styles[s], kinds[k], 1'b0, 0, leads[l], 1'b0, step++);
        end
    check_end();

    check_begin("mesh reset before the edge that takes a response");
    foreach (styles[s])
      for (int wait_cycles = 0; wait_cycles <= 3; wait_cycles++)
        edge_point(styles[s], EDGE_NO_FLIT, 1'b1, wait_cycles, leads[wait_cycles % 3], 1'b0, step++);
    check_end();

    check_begin("mesh reset before the edge that takes a flit and a response");
    foreach (styles[s])
      foreach (kinds[k]) begin
        if (styles[s] == STOP_KEEPS && kinds[k] == EDGE_FLIT1) continue;
        edge_point(styles[s], kinds[k], 1'b1, 1 + k % 3, leads[k % 3], 1'b0, step++);
      end
    check_end();

    check_begin("joint reset before the edge that takes a flit and a response");
    foreach (styles[s])
      foreach (kinds[k]) begin
        if (styles[s] == STOP_KEEPS && kinds[k] == EDGE_FLIT1) continue;
        edge_point(styles[s], kinds[k], 1'b1, 2, leads[(k + 1) % 3], 1'b1, step++);
      end
    check_end();

    // The synchronizer is bypassed, so the mesh side leaves its reset with the pin.
    check_begin("mesh reset before a transfer edge with test_mode 1");
    off_edges();
    test_mode = 1'b1;
    foreach (styles[s]) begin
      edge_point(styles[s], EDGE_MAP_AS_REDUCE, 1'b0, 0, 0.3, 1'b0, step++);
      edge_point(styles[s], EDGE_NO_FLIT, 1'b1, 0, 0.3, 1'b0, step++);
      edge_point(styles[s], EDGE_REDUCE, 1'b1, 2, 0.3, 1'b1, step++);
    end
    off_edges();
    test_mode = 1'b0;
    send(make_reduce(TYPE_INT16, OP_ADD, 2, region_va(REGION_RW, 10)));
    drain("edge test mode off");
    check_end();
  endtask

  // REDUCE BOUND WITH HELD ANSWERS
  // The array holds every answer for a while after a chosen read and then returns the held
  // answers one a cycle. With two FP lanes a line issues every other cycle, so the burst must
  // not queue staged lines ahead of the last one of a REDUCE. The scoreboard times every REDUCE
  // from its last read beat to rsp_valid, and every one sent here must have been timed.
  task automatic held_reduces(input string label, input command_t commands[$],
                              input int unsigned hold_after, input int unsigned hold_cycles);
    int unsigned reduces;
    int unsigned timed_before;

    reduces      = 0;
    timed_before = u_score.reduces_timed;
    foreach (commands[i]) begin
      logic [2:0] elem_type;
      elem_type = commands[i].flit0[6:4];
      if (is_fp(elem_type)) preload(commands[i].flit0[71:32], int'(commands[i].flit0[23:12]) + 1, elem_type);
      if (commands[i].flit0[3:0] == OPC_REDUCE) reduces++;
    end
    u_array.hold_answers(hold_after, hold_cycles);
    foreach (commands[i]) send(commands[i]);
    drain(label);
    if (u_score.reduces_timed - timed_before != reduces)
      fail($sformatf("bench: %s: %0d of %0d REDUCE responses timed", label,
                     u_score.reduces_timed - timed_before, reduces));
    $display("[%0t] %s: answers held %0d cycles after read %0d, worst so far %0.1f core cycles", $time, label,
             hold_cycles, hold_after, u_score.reduce_worst);
  endtask

  task automatic test_reduce_bound();
    install_regions(16);
    drain("bound setup");
    quiet_port(2);

    check_begin("FP32 and INT8 REDUCE, answers held after the 11th read");
    held_reduces("FP32 147 lines, INT8 59 lines",
                 '{make_reduce(TYPE_FP32, OP_ADD, 147, region_va(REGION_RW, 0)),
                   make_reduce(TYPE_INT8, OP_ADD, 59, region_va(REGION_RW, 300))}, 11, 23);
    check_end();

    check_begin("FP32 REDUCE of 900 lines, answers held 1500 cycles");
    held_reduces("FP32 900 lines", '{make_reduce(TYPE_FP32, OP_ADD, 900, region_va(REGION_RW, 0))}, 1, 1500);
    check_end();

    // The hold starts near the end of the FP command, in the integer one behind it, or at the
    // start, and lasts from a few cycles to longer than the staging buffer takes to fill.
    check_begin("FP REDUCE and a command behind it, answers held");
    for (int i = 0; i < 12; i++) begin
      logic [2:0]  fp_type;
      logic [3:0]  fp_op;
      int unsigned fp_lines;
      int unsigned after;
      command_t    commands[$];

      fp_type  = (i % 2) ? TYPE_BF16 : TYPE_FP32;
      fp_op    = (i % 4 < 2) ? OP_ADD : OP_MAX;
      fp_lines = rand_range(20, 160);
      case (i % 3)
        0: after = fp_lines - rand_range(1, 12);
        1: after = fp_lines + rand_range(1, 20);
        default: after = rand_range(1, fp_lines);
      endcase

      // an FP MAP ahead, scalar or binary, in half the rounds
      commands.delete();
      case (i % 4)
        0: begin
          commands.push_back(make_map_scalar(fp_type, OP_ADD, 24, region_va(REGION_SCRAMBLE, 0),
                                             {32'd0, rand_fp32()}, region_va(REGION_SCRAMBLE, 200), '1));
          after += 24;
        end
        2: begin
          commands.push_back(make_map(fp_type, OP_MAX, 24, region_va(REGION_SCRAMBLE, 0),
                                      region_va(REGION_SCRAMBLE, 100), region_va(REGION_SCRAMBLE, 200), '1));
          preload(region_va(REGION_SCRAMBLE, 100), 24, fp_type);
          after += 48;
        end
        default: ;
      endcase
      commands.push_back(make_reduce(fp_type, fp_op, fp_lines, region_va(REGION_RW, rand_range(0, 500))));
      case (i % 3)
        0: commands.push_back(make_reduce(TYPE_INT16, OP_MIN, rand_range(40, 90), region_va(REGION_RW, 600)));
        1: commands.push_back(make_reduce(TYPE_INT32, OP_XOR, rand_range(40, 90), region_va(REGION_RO, 0)));
        default: begin
          commands.push_back(make_reduce(TYPE_INT8, OP_MAX, rand_range(40, 90), region_va(REGION_RO, 100)));
          commands.push_back(make_reduce((fp_type == TYPE_BF16) ? TYPE_FP32 : TYPE_BF16, OP_ADD,
                                         rand_range(40, 90), region_va(REGION_RW, 700)));
        end
      endcase
      held_reduces($sformatf("round %0d", i), commands, after, (i % 4 == 3) ? 300 : rand_range(4, 60));
    end
    check_end();
  endtask

  // SEQUENCER
  int unsigned seed = 1;

  task automatic finish_run();
    u_score.check_idle();
    if (u_score.reduces_timed > 0) begin
      $display("[%0t] %0d REDUCE responses timed, the slowest %0.1f core cycles after its last read beat (%s)",
               $time, u_score.reduces_timed, u_score.reduce_worst, u_score.reduce_worst_label);
      $display("FIGURE reduce_response_core_cycles %0.1f", u_score.reduce_worst);
    end
    $display("FIGURE da_rsp_ready_low_cycles %0d", u_score.ready_low_most);
    $display("FIGURE read_beat_held_cycles %0d", u_score.beat_held_most);
    for (int r = 0; r < RULES; r++)
      $display("RULE %-26s %s %6d  %s %6d  %s %6d  %s %6d", rule_name(r), column_name(0), rule_hits[0][r],
               column_name(1), rule_hits[1][r], column_name(2), rule_hits[2][r], column_name(3),
               rule_hits[3][r]);
    if (rule_goal) begin
      for (int c = 0; c < COLUMNS; c++)
        for (int r = 0; r < RULES; r++)
          if (rule_hits[c][r] == 0) fail($sformatf("FP rule %s never hit in %s", rule_name(r), column_name(c)));
    end
    $display("SUMMARY test=%s seed=%0d commands=%0d responses=%0d faults=%0d discarded=%0d cut_flits=%0d",
             test_name, seed, u_score.commands_seen, u_score.responses_seen, u_score.faults_seen,
             u_score.discarded_count, u_score.cut_flits);
    $display("SUMMARY reads=%0d writes=%0d writes_checked=%0d reduces_checked=%0d core_resets=%0d mesh_resets=%0d",
             u_score.reads_seen, u_score.writes_seen, u_score.writes_checked,
             u_score.reduces_checked, u_score.core_resets, u_score.mesh_resets);
    $display("SUMMARY llc_grants=%0d llc_fill_cycles=%0d known_answers=%0d errors=%0d", u_llc.grants,
             u_llc.fill_cycles, u_score.known_checked, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    realtime limit;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);
    data_seed(seed);
    clear_bench_tlb();
    $display("[%0t] test %s, seed %0d, core period %0.3f ns", $time, test_name, seed, core_period);

    // Both resets from time 0; the checks start once the design has been reset. The design's
    // own assertions are off until then too, because a netlist run starts from random state.
    $assertoff;
    #10.0;
    checks_on = 1'b1;
    #10.3;
    core_rst_n = 1'b1;
    #0.4;
    mesh_rst_n = 1'b1;
    mesh_cycles(10);
    $asserton;

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "tlb":         test_tlb();
      "directed":    test_directed();
      "core_reset":  test_core_reset();
      "mesh_reset":  test_mesh_reset();
      "reset_sweep": test_reset_sweep();
      "mesh_reset_edge": test_mesh_reset_edge();
      "reduce_bound": test_reduce_bound();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of test");
    finish_run();
  end

  // WATCHDOG
  initial begin
    #200000.0;
    fail("watchdog: run did not finish in 200 us");
    finish_run();
  end

endmodule
