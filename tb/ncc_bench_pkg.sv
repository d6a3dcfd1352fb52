package ncc_bench_pkg;
  import ncc_pkg::*;

  // ERROR COUNT
  int unsigned error_count = 0;

  // The first failure also prints the verdict, because Verilator stops at the first $error.
  function automatic void fail(input string message);
    error_count++;
    $display("[%0t] FAIL %s", $time, message);
    if (error_count == 1) $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // RANDOM NUMBERS
  // Our own xorshift generator, so both simulators draw the same stimulus from one seed.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(input int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 64'd1;
  endfunction

  function automatic logic [31:0] rand32();
    longint unsigned x;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  // inclusive range
  function automatic int unsigned rand_range(input int unsigned low, input int unsigned high);
    if (high <= low) return low;
    return low + (rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic logic [511:0] rand_line();
    logic [511:0] line;
    for (int w = 0; w < 16; w++) line[32*w +: 32] = rand32();
    return line;
  endfunction

  // LINE CONTENTS
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // contents of a line that nobody has written
  function automatic logic [511:0] hash_line(input logic [39:0] address);
    logic [511:0] line;
    for (int w = 0; w < 8; w++) line[64*w +: 64] = mix64({21'd0, w[2:0], address});
    return line;
  endfunction

  // finite values of moderate range, with a few zeros, subnormals and negatives
  function automatic logic [31:0] rand_fp32();
    logic [31:0] value;
    value = {rand32()};
    case (rand32() % 32)
      0:       value[30:23] = 8'd0;
      1:       value[30:0]  = 31'd0;
      default: value[30:23] = 8'(rand_range(112, 142));
    endcase
    return value;
  endfunction

  function automatic logic [511:0] typed_line(input logic [2:0] elem_type);
    logic [511:0] line;
    line = rand_line();
    if (elem_type == TYPE_FP32) begin
      for (int e = 0; e < 16; e++) line[32*e +: 32] = rand_fp32();
    end else if (elem_type == TYPE_BF16) begin
      for (int e = 0; e < 32; e++) line[16*e +: 16] = rand_fp32() >> 16;
    end
    return line;
  endfunction

  function automatic logic [511:0] fill_fp32(input logic [31:0] value);
    logic [511:0] line;
    for (int e = 0; e < 16; e++) line[32*e +: 32] = value;
    return line;
  endfunction

  // BF16 elements take the low 16 bits of value
  function automatic logic [511:0] put_fp(input logic [511:0] line, input logic [2:0] elem_type,
                                          input int unsigned index, input logic [31:0] value);
    if (elem_type == TYPE_BF16) line[16*index +: 16] = value[15:0];
    else line[32*index +: 32] = value;
    return line;
  endfunction

  function automatic logic [511:0] fill_fp(input logic [2:0] elem_type, input logic [31:0] value);
    logic [511:0] line;
    line = '0;
    for (int e = 0; e < ((elem_type == TYPE_BF16) ? 32 : 16); e++)
      line = put_fp(line, elem_type, e, value);
    return line;
  endfunction

  // a positive normal value, BF16 in the low 16 bits
  function automatic logic [31:0] rand_fp_normal(input logic [2:0] elem_type);
    logic [31:0] value;
    value        = rand32();
    value[31]    = 1'b0;
    value[30:23] = 8'(rand_range(112, 142));
    return (elem_type == TYPE_BF16) ? {16'd0, value[31:16]} : value;
  endfunction

  // bit position of every element of the given width
  function automatic logic [511:0] bit_column(input int unsigned width, input int unsigned position);
    logic [511:0] column;
    column = '0;
    for (int i = 0; i < 512; i++) column[i] = (i % width) == position;
    return column;
  endfunction

  // LLC TRAFFIC
  typedef enum int {
    LLC_OFF,
    LLC_LIGHT,
    LLC_HEAVY,
    LLC_FILL_BURSTS,
    LLC_STEADY_FILL
  } llc_mode_t;

  // COMMANDS
  // Offered while the mesh side is in reset. Its opcode is illegal, so a flit taken by mistake
  // would also show up as an extra response.
  localparam logic [127:0] POISON_FLIT = 128'hDEAD_BEEF_0BAD_F00D_0BAD_F00D_0BAD_F00F;

  typedef struct packed {
    logic [127:0] flit1;
    logic [127:0] flit0;
    logic [1:0]   flits;
  } command_t;

  function automatic command_t make_map(input logic [2:0] elem_type, input logic [3:0] op,
                                        input int unsigned lines, input logic [39:0] a,
                                        input logic [39:0] b, input logic [39:0] dst,
                                        input logic [63:0] mask);
    command_t command;
    command = '0;
    command.flits = 2;
    command.flit0[3:0]    = OPC_MAP;
    command.flit0[6:4]    = elem_type;
    command.flit0[10:7]   = op;
    command.flit0[23:12]  = 12'(lines - 1);
    command.flit0[71:32]  = a;
    command.flit0[111:72] = dst;
    command.flit1[63:0]   = mask;
    command.flit1[103:64] = b;
    return command;
  endfunction

  function automatic command_t make_map_scalar(input logic [2:0] elem_type, input logic [3:0] op,
                                               input int unsigned lines, input logic [39:0] a,
                                               input logic [63:0] value, input logic [39:0] dst,
                                               input logic [63:0] mask);
    command_t command;
    command = make_map(elem_type, op, lines, a, '0, dst, mask);
    command.flit0[11]      = 1'b1;
    command.flit1[127:64]  = value;
    return command;
  endfunction

  function automatic command_t make_reduce(input logic [2:0] elem_type, input logic [3:0] op,
                                           input int unsigned lines, input logic [39:0] a);
    command_t command;
    command = '0;
    command.flits = 1;
    command.flit0[3:0]   = OPC_REDUCE;
    command.flit0[6:4]   = elem_type;
    command.flit0[10:7]  = op;
    command.flit0[23:12] = 12'(lines - 1);
    command.flit0[71:32] = a;
    return command;
  endfunction

  function automatic command_t make_tlb_write(input int unsigned set, input int unsigned way,
                                              input logic [63:0] entry);
    command_t command;
    command = '0;
    command.flits = 1;
    command.flit0[3:0]   = OPC_CONFIG;
    command.flit0[7:4]   = CFG_TLB_WRITE;
    command.flit0[13:8]  = 6'(set);
    command.flit0[15:14] = 2'(way);
    command.flit0[95:32] = entry;
    return command;
  endfunction

  function automatic command_t make_tlb_flush();
    command_t command;
    command = '0;
    command.flits = 1;
    command.flit0[3:0] = OPC_CONFIG;
    command.flit0[7:4] = CFG_TLB_FLUSH;
    return command;
  endfunction

  function automatic command_t make_register_write(input logic [7:0] register,
                                                   input logic [63:0] value);
    command_t command;
    command = '0;
    command.flits = 1;
    command.flit0[3:0]   = OPC_CONFIG;
    command.flit0[7:4]   = CFG_REG_WRITE;
    command.flit0[23:16] = register;
    command.flit0[95:32] = value;
    return command;
  endfunction

  // one-flit command with a raw flit 0; MAP opcodes get a second flit
  function automatic command_t make_raw(input logic [127:0] flit0, input logic [127:0] flit1);
    command_t command;
    command.flit0 = flit0;
    command.flit1 = flit1;
    command.flits = (flit0[3:0] == OPC_MAP) ? 2'd2 : 2'd1;
    return command;
  endfunction

  function automatic string type_name(input logic [2:0] elem_type);
    case (elem_type)
      TYPE_INT8:  return "INT8";
      TYPE_INT16: return "INT16";
      TYPE_INT32: return "INT32";
      TYPE_BF16:  return "BF16";
      TYPE_FP32:  return "FP32";
      default:    return "type?";
    endcase
  endfunction

  // COMMAND RECORD
  class command_record;
    int unsigned  id;
    logic [127:0] flit0;
    logic [127:0] flit1;
    logic [3:0]   opcode;
    logic [2:0]   elem_type;
    logic [3:0]   op;
    logic         scalar;
    int unsigned  lines;
    logic [39:0]  a;
    logic [39:0]  b;
    logic [39:0]  dst;
    logic [63:0]  mask;
    logic [63:0]  value;
    bit           legal;

    // prediction
    bit           faulted;
    logic [7:0]   cause;
    int unsigned  fault_line;
    int unsigned  a_limit;          // A reads allowed below this line
    int unsigned  b_limit;
    int unsigned  read_required;    // A and B reads that must take place
    int unsigned  write_limit;      // dst writes, exactly
    logic [39:0]  pa_a[];
    logic [39:0]  pa_b[];
    logic [39:0]  pa_dst[];

    // seen at the ports
    int unsigned  a_issued;
    int unsigned  b_issued;
    int unsigned  a_returned;
    int unsigned  b_returned;
    int unsigned  writes;
    logic [511:0] a_data[];
    logic [511:0] b_data[];
    bit           discarded;
    bit           maybe;           // taken before a mesh reset: runs whole or not at all
    bit           started;

    function new(input int unsigned id, input logic [127:0] flit0);
      this.id         = id;
      this.flit0      = flit0;
      this.flit1      = '0;
      this.opcode     = flit0[3:0];
      this.elem_type  = flit0[6:4];
      this.op         = flit0[10:7];
      this.scalar     = flit0[11];
      this.lines      = int'(flit0[23:12]) + 1;
      this.a          = flit0[71:32];
      this.dst        = flit0[111:72];
      this.b          = '0;
      this.mask       = '0;
      this.value      = '0;
      this.legal      = 1'b0;
      this.faulted    = 1'b0;
      this.cause      = '0;
      this.fault_line = 0;
      this.a_limit    = 0;
      this.b_limit    = 0;
      this.read_required = 0;
      this.write_limit   = 0;
      this.a_issued   = 0;
      this.b_issued   = 0;
      this.a_returned = 0;
      this.b_returned = 0;
      this.writes     = 0;
      this.discarded  = 1'b0;
      this.maybe      = 1'b0;
      this.started    = 1'b0;
    endfunction

    function bit is_map();
      return opcode == OPC_MAP;
    endfunction

    function bit uses_b();
      return opcode == OPC_MAP && !scalar;
    endfunction

    function bit complete();
      if (opcode == OPC_MAP)
        return writes == write_limit && a_issued >= read_required
            && (scalar || b_issued >= read_required);
      return a_issued >= read_required;
    endfunction

    function string describe();
      return $sformatf("command %0d (op%0d %s op %0d, %0d lines, a %h)", id, opcode,
                       type_name(elem_type), op, lines, a);
    endfunction
  endclass

  // TLB ENTRIES
  function automatic logic [63:0] tlb_entry(input logic valid, input logic writable,
                                            input logic [33:0] vpn, input logic [33:0] ppn);
    return {valid, writable, vpn[33:6], ppn};
  endfunction

  function automatic logic [33:0] scramble_page(input logic [33:0] vpn);
    return 34'(mix64({30'd0, vpn}));
  endfunction

endpackage
