// Integrated clock gate that stays open while reset is asserted.
module clock_gate (
    input  clk,
    input  en,
    input  rst_n,
    input  test_en,
    output gclk
);

    // Open during reset so gated registers still see their synchronous reset
    wire enable = en | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
