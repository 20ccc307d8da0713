// One 32x46 two-port bitmap SRAM, 32 bits used, with a bit mask on writes
module agg_sram_bitmap (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  logic [45:0] rdata_full;

  fakeregfile_32x46 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (rdata_full),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({14'b0, write_data}),
    .wmask_in  ({14'b0, write_mask})
  );

  assign read_data = rdata_full[31:0];

endmodule
