// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Held released in test mode so scan shift is not disturbed by the reset pin
    assign rst_out_n = stage2 | test_mode;

endmodule
