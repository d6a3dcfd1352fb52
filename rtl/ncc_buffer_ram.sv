// Lane buffer of 128 lines of 128 bits, built of two 128x64 register files side by side.
module ncc_buffer_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [6:0]   write_index,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_index,
  output logic [127:0] read_data    // registered, the cycle after read_enable
);

  for (genvar h = 0; h < 2; h++) begin : g_half
    fakeregfile_128x64 u_macro (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_index),
      .raddr_in  (read_index),
      .wdata_in  (write_data[64*h +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data[64*h +: 64])
    );
  end

endmodule
