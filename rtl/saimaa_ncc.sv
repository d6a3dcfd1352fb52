// Near-cache vector unit of one LLC slice: front end, hub and four lane partitions.
module saimaa_ncc
  import ncc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mesh_clk,
  input  logic         mesh_rst_n,

  // COMMANDS AND RESPONSES
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_flit,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,
  output logic         rsp_fault,

  // DATA ARRAY
  output logic         da_req_valid,
  input  logic         da_req_ready,
  output logic         da_req_write,
  output logic [39:0]  da_req_addr,
  output logic [511:0] da_req_wdata,
  output logic [63:0]  da_req_wbe,
  input  logic         da_rsp_valid,
  output logic         da_rsp_ready,
  input  logic [511:0] da_rsp_rdata,
  input  logic         llc_req,
  input  logic         llc_fill,
  output logic         llc_gnt,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // FRONT END
  logic         core_reset_n;
  logic         command_valid;
  logic         command_ready;
  logic [127:0] command_flit0;
  logic [127:0] command_flit1;
  logic         response_valid;
  logic         response_ready;
  logic [63:0]  response_data;
  logic         response_fault;

  ncc_front_end u_front_end (
    .mesh_clk       (mesh_clk),
    .mesh_rst_n     (mesh_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_flit       (cmd_flit),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_fault      (rsp_fault),
    .core_reset_n   (core_reset_n),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_flit0  (command_flit0),
    .command_flit1  (command_flit1),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_fault (response_fault)
  );

  // HUB
  logic [LANES-1:0]        lane_rst_n;
  logic [LANES-1:0]        stage_valid;
  logic [LANES-1:0]        stage_target;
  logic [LANES-1:0][6:0]   stage_index;
  logic [LANES-1:0][127:0] stage_data;
  logic [LANES-1:0]        issue_valid;
  logic [LANES-1:0]        issue_reduce;
  logic [LANES-1:0][2:0]   issue_type;
  logic [LANES-1:0][3:0]   issue_op;
  logic [LANES-1:0]        issue_scalar_en;
  logic [LANES-1:0][31:0]  issue_scalar;
  logic [LANES-1:0][6:0]   issue_index;
  logic [LANES-1:0]        issue_first;
  logic [LANES-1:0]        issue_last;
  logic [LANES-1:0]        issue_parity;
  logic [LANES-1:0]        drain_valid;
  logic [LANES-1:0][6:0]   drain_index;
  logic [LANES-1:0][127:0] drain_data;
  logic [LANES-1:0]        part_valid;
  logic [LANES-1:0][63:0]  part_data;

  ncc_hub u_hub (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_flit0   (command_flit0),
    .command_flit1   (command_flit1),
    .response_valid  (response_valid),
    .response_ready  (response_ready),
    .response_data   (response_data),
    .response_fault  (response_fault),
    .da_req_valid    (da_req_valid),
    .da_req_ready    (da_req_ready),
    .da_req_write    (da_req_write),
    .da_req_addr     (da_req_addr),
    .da_req_wdata    (da_req_wdata),
    .da_req_wbe      (da_req_wbe),
    .da_rsp_valid    (da_rsp_valid),
    .da_rsp_ready    (da_rsp_ready),
    .da_rsp_rdata    (da_rsp_rdata),
    .llc_req         (llc_req),
    .llc_fill        (llc_fill),
    .llc_gnt         (llc_gnt),
    .lane_rst_n      (lane_rst_n),
    .stage_valid     (stage_valid),
    .stage_target    (stage_target),
    .stage_index     (stage_index),
    .stage_data      (stage_data),
    .issue_valid     (issue_valid),
    .issue_reduce    (issue_reduce),
    .issue_type      (issue_type),
    .issue_op        (issue_op),
    .issue_scalar_en (issue_scalar_en),
    .issue_scalar    (issue_scalar),
    .issue_index     (issue_index),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_parity    (issue_parity),
    .drain_valid     (drain_valid),
    .drain_index     (drain_index),
    .drain_data      (drain_data),
    .part_valid      (part_valid),
    .part_data       (part_data)
  );

  // LANE PARTITIONS
  // u_lane1 stands east of the other three; every lane has its own port registers in the hub.
  ncc_lane u_lane0 (
    .core_clk        (core_clk),
    .lane_rst_n      (lane_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .stage_valid     (stage_valid[0]),
    .stage_target    (stage_target[0]),
    .stage_index     (stage_index[0]),
    .stage_data      (stage_data[0]),
    .issue_valid     (issue_valid[0]),
    .issue_reduce    (issue_reduce[0]),
    .issue_type      (issue_type[0]),
    .issue_op        (issue_op[0]),
    .issue_scalar_en (issue_scalar_en[0]),
    .issue_scalar    (issue_scalar[0]),
    .issue_index     (issue_index[0]),
    .issue_first     (issue_first[0]),
    .issue_last      (issue_last[0]),
    .issue_parity    (issue_parity[0]),
    .drain_valid     (drain_valid[0]),
    .drain_index     (drain_index[0]),
    .drain_data      (drain_data[0]),
    .part_valid      (part_valid[0]),
    .part_data       (part_data[0])
  );

  ncc_lane u_lane1 (
    .core_clk        (core_clk),
    .lane_rst_n      (lane_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .stage_valid     (stage_valid[1]),
    .stage_target    (stage_target[1]),
    .stage_index     (stage_index[1]),
    .stage_data      (stage_data[1]),
    .issue_valid     (issue_valid[1]),
    .issue_reduce    (issue_reduce[1]),
    .issue_type      (issue_type[1]),
    .issue_op        (issue_op[1]),
    .issue_scalar_en (issue_scalar_en[1]),
    .issue_scalar    (issue_scalar[1]),
    .issue_index     (issue_index[1]),
    .issue_first     (issue_first[1]),
    .issue_last      (issue_last[1]),
    .issue_parity    (issue_parity[1]),
    .drain_valid     (drain_valid[1]),
    .drain_index     (drain_index[1]),
    .drain_data      (drain_data[1]),
    .part_valid      (part_valid[1]),
    .part_data       (part_data[1])
  );

  ncc_lane u_lane2 (
    .core_clk        (core_clk),
    .lane_rst_n      (lane_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .stage_valid     (stage_valid[2]),
    .stage_target    (stage_target[2]),
    .stage_index     (stage_index[2]),
    .stage_data      (stage_data[2]),
    .issue_valid     (issue_valid[2]),
    .issue_reduce    (issue_reduce[2]),
    .issue_type      (issue_type[2]),
    .issue_op        (issue_op[2]),
    .issue_scalar_en (issue_scalar_en[2]),
    .issue_scalar    (issue_scalar[2]),
    .issue_index     (issue_index[2]),
    .issue_first     (issue_first[2]),
    .issue_last      (issue_last[2]),
    .issue_parity    (issue_parity[2]),
    .drain_valid     (drain_valid[2]),
    .drain_index     (drain_index[2]),
    .drain_data      (drain_data[2]),
    .part_valid      (part_valid[2]),
    .part_data       (part_data[2])
  );

  ncc_lane u_lane3 (
    .core_clk        (core_clk),
    .lane_rst_n      (lane_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .stage_valid     (stage_valid[3]),
    .stage_target    (stage_target[3]),
    .stage_index     (stage_index[3]),
    .stage_data      (stage_data[3]),
    .issue_valid     (issue_valid[3]),
    .issue_reduce    (issue_reduce[3]),
    .issue_type      (issue_type[3]),
    .issue_op        (issue_op[3]),
    .issue_scalar_en (issue_scalar_en[3]),
    .issue_scalar    (issue_scalar[3]),
    .issue_index     (issue_index[3]),
    .issue_first     (issue_first[3]),
    .issue_last      (issue_last[3]),
    .issue_parity    (issue_parity[3]),
    .drain_valid     (drain_valid[3]),
    .drain_index     (drain_index[3]),
    .drain_data      (drain_data[3]),
    .part_valid      (part_valid[3]),
    .part_data       (part_data[3])
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's own two chains, so they are open in RTL.
  assign scan_out[17:16] = 2'b00;

endmodule
