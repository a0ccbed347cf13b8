// Simulation model of the fakeregfile_128x64 macro with the pins of its LEF.
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

reg [63:0] mem [0:127];

// READ PORT
// The output goes unknown after a cycle without a read, as the kit's other memory models do, so the
// design can never depend on it holding.
always @(posedge rclk) begin
    if (ren_in)
        rdata_out <= mem[raddr_in];
    else
        rdata_out <= {64{1'bx}};
end

// WRITE PORT
// A read at the edge of a write to the same word returns the old word.
always @(posedge wclk) begin
    if (wen_in)
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
end

endmodule
