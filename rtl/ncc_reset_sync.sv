// Reset synchronizer: asserts with the pin, releases on the second edge of clk, bypassed in test mode.
module ncc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_sync     // never bypassed, cleared with the pin in either mode
);

  logic stage1;
  logic stage2;

  // These two flops carry the only asynchronous clear in the design and stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out  = test_mode ? rst_n_in : stage2;
  assign rst_n_sync = stage2;

endmodule
