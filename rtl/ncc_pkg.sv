// Shared constants, encodings and field layouts of the near-cache vector unit.
package ncc_pkg;

  // SIZES
  localparam int LINE_BYTES     = 64;
  localparam int LINE_BITS      = 512;
  localparam int LANES          = 4;                 // lane partitions
  localparam int LANE_BITS      = LINE_BITS / LANES; // 128 bits, 16 bytes
  localparam int BUF_DEPTH      = 128;               // lines per lane buffer
  localparam int BUF_INDEX_BITS = 7;
  localparam int PADDR_BITS     = 40;                // physical line address
  localparam int VADDR_BITS     = 40;                // virtual line address
  localparam int COUNT_BITS     = 13;                // 1 to 4096 lines

  // FP adder lanes per partition: 4 or 2; 2 brings the partition nearest its planned size
  localparam int FP_LANES            = 2;
  localparam int FP_CYCLES_PER_LINE  = 4 / FP_LANES;

  // LANE PARTITION TIMING (cycles, counted from the cycle a signal is at the partition pin)
  localparam int LANE_STAGE_LATENCY  = 2;   // stage write visible to an issue this many cycles later
  localparam int LANE_RESULT_LATENCY = 8;   // MAP result in the result buffer, for every type
  localparam int LANE_DRAIN_LATENCY  = 4;   // drain_data at the pins after drain_valid
  localparam int LANE_FOLD_BUDGET    = 12 + FP_CYCLES_PER_LINE;  // part_valid after issue_last: 13, or 14 with two FP lanes
  localparam int REDUCE_BOUND        = 27;  // staging of the last line to the response queue write

  // OPCODES
  typedef enum logic [3:0] {
    OPC_MAP    = 4'd1,
    OPC_REDUCE = 4'd2,
    OPC_CONFIG = 4'd3
  } opcode_t;

  // ELEMENT TYPES
  typedef enum logic [2:0] {
    TYPE_INT8  = 3'd0,
    TYPE_INT16 = 3'd1,
    TYPE_INT32 = 3'd2,
    TYPE_BF16  = 3'd3,
    TYPE_FP32  = 3'd4
  } elem_type_t;

  // OPERATIONS
  typedef enum logic [3:0] {
    OP_ADD   = 4'd0,
    OP_SUB   = 4'd1,
    OP_MIN   = 4'd2,
    OP_MAX   = 4'd3,
    OP_AND   = 4'd4,
    OP_OR    = 4'd5,
    OP_XOR   = 4'd6,
    OP_CMPEQ = 4'd7,
    OP_CMPGT = 4'd8
  } op_t;

  // CONFIG TARGETS
  typedef enum logic [3:0] {
    CFG_TLB_WRITE   = 4'd0,
    CFG_TLB_FLUSH   = 4'd1,
    CFG_REG_WRITE   = 4'd2
  } config_target_t;

  localparam logic [7:0] REG_ARB_SHARE = 8'd0;

  // FAULT CAUSES (rsp_data[63:56])
  localparam logic [7:0] FAULT_TLB_MISS   = 8'd1;
  localparam logic [7:0] FAULT_PERMISSION = 8'd2;
  localparam logic [7:0] FAULT_ILLEGAL    = 8'd3;

  // FLIT 0 FIELDS
  localparam int F0_OPCODE_LSB = 0;    // [3:0]
  localparam int F0_TYPE_LSB   = 4;    // [6:4]
  localparam int F0_OP_LSB     = 7;    // [10:7]
  localparam int F0_SCALAR_BIT = 11;
  localparam int F0_COUNT_LSB  = 12;   // [23:12], line count minus one
  localparam int F0_A_LSB      = 32;   // [71:32]
  localparam int F0_DST_LSB    = 72;   // [111:72]

  // CONFIG FLIT FIELDS
  localparam int CF_TARGET_LSB = 4;    // [7:4]
  localparam int CF_SET_LSB    = 8;    // [13:8]
  localparam int CF_WAY_LSB    = 14;   // [15:14]
  localparam int CF_REG_LSB    = 16;   // [23:16]
  localparam int CF_VALUE_LSB  = 32;   // [95:32]

  // FLIT 1 FIELDS (MAP)
  localparam int F1_MASK_LSB   = 0;    // [63:0]
  localparam int F1_B_LSB      = 64;   // [103:64] B address, or [127:64] scalar

  // TLB
  localparam int TLB_SETS      = 64;
  localparam int TLB_WAYS      = 4;
  localparam int PAGE_LINES    = 64;   // 4 KiB pages
  localparam int TLB_TAG_BITS  = 28;   // virtual line address [39:12]
  localparam int PPN_BITS      = 34;   // physical line address [39:6]
  localparam int TLB_VALID_BIT = 63;
  localparam int TLB_WRITE_BIT = 62;
  localparam int TLB_TAG_LSB   = 34;   // [61:34]
  localparam int TLB_PPN_LSB   = 0;    // [33:0]

  function automatic logic is_fp(input logic [2:0] elem_type);
    return (elem_type == TYPE_BF16) || (elem_type == TYPE_FP32);
  endfunction

endpackage
