// Partition port registers of one lane: the register copies that drive it and those that take its outputs.
module ncc_lane_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_n,

  // HUB SIDE
  input  logic         da_rsp_valid,        // a beat taken at the pin, registered once more for this lane
  input  logic [6:0]   stage_index_next,
  input  logic         stage_target_next,
  input  logic         issue_valid,
  input  logic         issue_reduce,
  input  logic [2:0]   issue_type,
  input  logic [3:0]   issue_op,
  input  logic         issue_scalar_en,
  input  logic [31:0]  issue_scalar,
  input  logic [6:0]   issue_index,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic         issue_parity,
  input  logic         drain_valid,
  input  logic [6:0]   drain_index,
  output logic         part_valid,
  output logic [63:0]  part_data,
  output logic [127:0] drain_data,

  // LANE SIDE
  output logic         lane_rst_n,
  output logic         lane_stage_valid,
  output logic         lane_stage_target,
  output logic [6:0]   lane_stage_index,
  output logic         lane_issue_valid,
  output logic         lane_issue_reduce,
  output logic [2:0]   lane_issue_type,
  output logic [3:0]   lane_issue_op,
  output logic         lane_issue_scalar_en,
  output logic [31:0]  lane_issue_scalar,
  output logic [6:0]   lane_issue_index,
  output logic         lane_issue_first,
  output logic         lane_issue_last,
  output logic         lane_issue_parity,
  output logic         lane_drain_valid,
  output logic [6:0]   lane_drain_index,
  input  logic         lane_part_valid,
  input  logic [63:0]  lane_part_data,
  input  logic [127:0] lane_drain_data
);

  // RESET COPY
  always_ff @(posedge clk) begin
    lane_rst_n <= core_reset_n;
  end

  // CONTROL TO THE LANE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_stage_valid  <= 1'b0;
      lane_stage_target <= 1'b0;
      lane_stage_index  <= '0;
      lane_issue_valid  <= 1'b0;
      lane_drain_valid  <= 1'b0;
    end else begin
      lane_stage_valid  <= da_rsp_valid;
      lane_stage_target <= stage_target_next;
      lane_stage_index  <= stage_index_next;
      lane_issue_valid  <= issue_valid;
      lane_drain_valid  <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_issue_reduce    <= issue_reduce;
    lane_issue_type      <= issue_type;
    lane_issue_op        <= issue_op;
    lane_issue_scalar_en <= issue_scalar_en;
    lane_issue_scalar    <= issue_scalar;
    lane_issue_index     <= issue_index;
    lane_issue_first     <= issue_first;
    lane_issue_last      <= issue_last;
    lane_issue_parity    <= issue_parity;
    lane_drain_index     <= drain_index;
  end

  // OUTPUTS OF THE LANE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= lane_part_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_data  <= lane_part_data;
    drain_data <= lane_drain_data;
  end

endmodule
