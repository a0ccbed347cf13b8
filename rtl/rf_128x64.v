// Two-port 128x64 register file with a bit write mask, read and written on the core clock.
module rf_128x64 (
    input         clk,
    input         read_en,
    input  [6:0]  read_addr,
    output [63:0] read_data,
    input         write_en,
    input  [6:0]  write_addr,
    input  [63:0] write_data,
    input  [63:0] write_mask
);

fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
);

endmodule
