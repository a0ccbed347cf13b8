// Single-port 256x32 SRAM wrapper around the kit macro.
module sram_256x32 (
    input             clk,
    input             ce,
    input             we,
    input  [7:0]      addr,
    input  [31:0]     wdata,
    output [31:0]     rdata
);

    // The read word is valid only in the cycle after an edge with ce high
    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
