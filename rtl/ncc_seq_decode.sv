// Command decoder: legality check, response slot allocation and the register of the next command.
module ncc_seq_decode
  import ncc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FRONT END
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [127:0] command_flit0,
  input  logic [127:0] command_flit1,

  // SLOTS
  input  logic         tlb_swept,
  input  logic         slot_free,
  input  logic [2:0]   slot_next,        // slot that the next command takes
  output logic         slot_take,
  output logic         illegal,          // the taken command ends at once with ILLEGAL

  // DECODED COMMAND
  output logic         d_valid,
  input  logic         d_take,
  output logic [2:0]   d_slot,
  output logic         d_map,
  output logic         d_reduce,
  output logic [2:0]   d_type,
  output logic [3:0]   d_op,
  output logic         d_scalar_en,
  output logic [31:0]  d_scalar,
  output logic [63:0]  d_mask,           // MAP byte mask, or the CONFIG value
  output logic [11:0]  d_count,          // lines minus one
  output logic [39:0]  d_base_a,
  output logic [39:0]  d_base_b,
  output logic [39:0]  d_base_dst,
  output logic [1:0]   d_target,         // CONFIG target
  output logic [5:0]   d_set,
  output logic [1:0]   d_way
);

  // LEGALITY
  logic [3:0] opcode;
  logic [2:0] elem_type;
  logic [3:0] op;
  logic [3:0] target;
  logic       type_ok;
  logic       fp;
  logic       map_op_ok;
  logic       reduce_op_ok;
  logic       config_ok;
  logic       legal;
  logic       accept;

  assign opcode    = command_flit0[F0_OPCODE_LSB +: 4];
  assign elem_type = command_flit0[F0_TYPE_LSB +: 3];
  assign op        = command_flit0[F0_OP_LSB +: 4];
  assign target    = command_flit0[CF_TARGET_LSB +: 4];
  assign type_ok   = (elem_type <= TYPE_FP32);
  assign fp        = is_fp(elem_type);

  assign map_op_ok    = (op == OP_ADD) || (op == OP_MAX) || (!fp && (op <= OP_CMPGT));
  assign reduce_op_ok = (op == OP_ADD) || (op == OP_MAX)
                        || (!fp && ((op == OP_MIN) || (op == OP_AND) || (op == OP_OR) || (op == OP_XOR)));
  assign config_ok    = (target == CFG_TLB_WRITE) || (target == CFG_TLB_FLUSH)
                        || ((target == CFG_REG_WRITE) && (command_flit0[CF_REG_LSB +: 8] == REG_ARB_SHARE));

  assign legal = ((opcode == OPC_MAP) && type_ok && map_op_ok)
                 || ((opcode == OPC_REDUCE) && type_ok && reduce_op_ok)
                 || ((opcode == OPC_CONFIG) && config_ok);

  // HANDSHAKE
  assign command_ready = !d_valid && slot_free && tlb_swept;
  assign accept        = command_valid && command_ready;
  assign slot_take     = accept;
  assign illegal       = accept && !legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (accept) begin
      d_valid <= legal;
    end else if (d_take) begin
      d_valid <= 1'b0;
    end
  end

  // COMMAND REGISTER
  logic command_clk;

  ncc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    d_slot      <= slot_next;
    d_map       <= (opcode == OPC_MAP);
    d_reduce    <= (opcode == OPC_REDUCE);
    d_type      <= elem_type;
    d_op        <= op;
    d_scalar_en <= command_flit0[F0_SCALAR_BIT];
    d_scalar    <= command_flit1[F1_B_LSB +: 32];
    d_count     <= command_flit0[F0_COUNT_LSB +: 12];
    d_base_a    <= command_flit0[F0_A_LSB +: 40];
    d_base_b    <= command_flit1[F1_B_LSB +: 40];
    d_base_dst  <= command_flit0[F0_DST_LSB +: 40];
    d_target    <= target[1:0];
    d_set       <= command_flit0[CF_SET_LSB +: 6];
    d_way       <= command_flit0[CF_WAY_LSB +: 2];
    if (opcode == OPC_CONFIG) begin
      d_mask <= command_flit0[CF_VALUE_LSB +: 64];
    end else begin
      d_mask <= command_flit1[F1_MASK_LSB +: 64];
    end
  end

endmodule
