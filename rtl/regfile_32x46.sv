// MAC FIFO storage of 32 words of 138 bits in three register file macros.
module regfile_32x46 (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [4:0]   write_addr,
  input  logic [137:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [4:0]   read_addr,
  output logic [137:0] read_data
);

  localparam logic [45:0] ALL_BITS = '1;

  fakeregfile_32x46 u_macro_0 (
    .rdata_out (read_data[45:0]),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .wdata_in  (write_data[45:0]),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  (ALL_BITS),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

  fakeregfile_32x46 u_macro_1 (
    .rdata_out (read_data[91:46]),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .wdata_in  (write_data[91:46]),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  (ALL_BITS),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

  fakeregfile_32x46 u_macro_2 (
    .rdata_out (read_data[137:92]),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .wdata_in  (write_data[137:92]),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  (ALL_BITS),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule
