// Latch model of the kit's clock gate cell, whose own model Verilator cannot read.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg open;

    always_latch
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule
