// Command queue storage: 32 flits and their framing marks in three 32x46 register files.
module ncc_cmd_ram (
  input  logic         write_clk,
  input  logic         write,
  input  logic [4:0]   write_address,
  input  logic [128:0] write_data,

  input  logic         read_clk,
  input  logic         read,
  input  logic [4:0]   read_address,
  output logic [128:0] read_data   // registered in the macros, valid after the read edge
);

  logic [137:0] write_word;
  logic [137:0] read_word;

  // The nine spare bits are written as zero and never read.
  assign write_word = {9'd0, write_data};
  assign read_data  = read_word[128:0];

  // SLICES
  fakeregfile_32x46 u_slice0 (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_word[45:0]),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (read_word[45:0])
  );

  fakeregfile_32x46 u_slice1 (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_word[91:46]),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (read_word[91:46])
  );

  fakeregfile_32x46 u_slice2 (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_word[137:92]),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (read_word[137:92])
  );

endmodule
