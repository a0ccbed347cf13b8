// SRAM and register-file stubs for scan simulation, with every read output unknown.
`timescale 1ns/10ps

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [127:0] rd_out;
    input  [7:0]   addr_in;
    input          we_in;
    input  [127:0] wd_in;
    input          clk;
    input          ce_in;

    assign rd_out = {128{1'bx}};
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [63:0] rd_out;
    input  [7:0]  addr_in;
    input         we_in;
    input  [63:0] wd_in;
    input         clk;
    input         ce_in;

    assign rd_out = {64{1'bx}};
endmodule

module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [31:0] rd_out;
    input  [7:0]  addr_in;
    input         we_in;
    input  [31:0] wd_in;
    input         clk;
    input         ce_in;

    assign rd_out = {32{1'bx}};
endmodule

module fakeregfile_128x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
    input         rclk;
    input         ren_in;
    input  [6:0]  raddr_in;
    output [63:0] rdata_out;
    input         wclk;
    input         wen_in;
    input  [6:0]  waddr_in;
    input  [63:0] wdata_in;
    input  [63:0] wmask_in;

    assign rdata_out = {64{1'bx}};
endmodule
