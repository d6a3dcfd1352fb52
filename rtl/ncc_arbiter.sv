// Port arbiter: picks the NCC request for the output buffer and grants the data-array port to the LLC.
module ncc_arbiter (
  input  logic       clk,
  input  logic       rst_n,

  // NCC REQUESTS
  input  logic       write_request,
  input  logic       read_request,
  input  logic       buffer_space,       // the output buffer can take a request now
  input  logic       buffer_busy,        // the output buffer holds a request
  output logic       write_grant,
  output logic       read_grant,
  output logic       push,

  // LLC
  input  logic       llc_req,
  input  logic       llc_fill,
  output logic       llc_gnt,

  // CONTROL REGISTER
  input  logic       share_write,
  input  logic [3:0] share_value
);

  // REQUEST CHOICE
  // Writes go first, so the slots of a MAP free up and its last write is not held behind reads.
  assign write_grant = write_request && buffer_space;
  assign read_grant  = read_request && buffer_space && !write_request;
  assign push        = write_grant || read_grant;

  // LLC GRANT
  logic       req_q;
  logic       fill_q;
  logic [3:0] arb_share;
  logic [3:0] share;
  logic [3:0] streak;
  logic       ncc_wants;
  logic       grant_llc;
  logic       gnt_q;

  assign share     = (arb_share == 4'd0) ? 4'd1 : arb_share;
  assign ncc_wants = buffer_busy || push;
  assign grant_llc = fill_q || (req_q && (!ncc_wants || (streak >= share)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q     <= 1'b0;
      fill_q    <= 1'b0;
      gnt_q     <= 1'b0;
      streak    <= '0;
      arb_share <= 4'd1;
    end else begin
      req_q   <= llc_req;
      fill_q  <= llc_fill;
      gnt_q   <= grant_llc;
      if (grant_llc || !req_q) begin
        streak <= '0;
      end else if (ncc_wants) begin
        streak <= streak + 4'd1;
      end
      if (share_write) begin
        arb_share <= share_value;
      end
    end
  end

  // Like the request valid, the grant pin falls with the core reset register itself.
  assign llc_gnt = gnt_q && rst_n;

endmodule
