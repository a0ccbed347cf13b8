// Behavioural model of the kit's ICGx1 clock gate for simulations outside sign-off.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg open_q;

    always @(*) begin
        if (!CLK)
            open_q = ENA | SE;
    end

    assign GCLK = CLK & open_q;

endmodule
