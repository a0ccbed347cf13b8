// Shift bench that drives random bits into every chain and records scan_in and scan_out at each edge.
`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam [CHAINS-1:0] PCLK_CHAINS = 16'h0001;

    reg               clk = 1'b0;
    reg               pclk = 1'b0;
    reg               test_mode = 1'b0;
    reg  [CHAINS-1:0] clk_bits = {CHAINS{1'b0}};
    reg  [CHAINS-1:0] pclk_bits = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_in = (clk_bits & ~PCLK_CHAINS) | (pclk_bits & PCLK_CHAINS);
    wire [CHAINS-1:0] scan_out;

    reg     shifting = 1'b0;
    integer off_cycles;
    integer clk_cycles;
    integer pclk_cycles;
    integer clk_count = 0;
    integer pclk_count = 0;
    integer record;
    string  record_name;

    // Every input outside the shift controls is unknown, so the chains must not depend on it
    oarlock dut (
        .clk(clk), .pclk(pclk), .test_mode(test_mode), .scan_en(1'b1),
        .scan_in(scan_in), .scan_out(scan_out),
        .rst_n(1'bx), .presetn(1'bx),
        .apb_paddr({12{1'bx}}), .apb_psel(1'bx), .apb_penable(1'bx), .apb_pwrite(1'bx),
        .apb_pwdata({32{1'bx}}), .apb_prdata(), .apb_pready(), .apb_pslverr(), .irq(),
        .cred_return({8{1'bx}}), .sig_valid({8{1'bx}}), .sig_event({88{1'bx}}), .sig_ready(),
        .disp_valid(), .disp_cmd(),
        .axi_arready(1'bx), .axi_rvalid(1'bx), .axi_rdata({128{1'bx}}), .axi_rid({5{1'bx}}),
        .axi_rresp({2{1'bx}}), .axi_rlast(1'bx),
        .axi_arvalid(), .axi_araddr(), .axi_arid(), .axi_arlen(), .axi_arsize(), .axi_arburst(),
        .axi_rready()
    );

    // CLOCKS
    // pclk runs at a period unlike clk's, so that a flop clocked by the wrong domain corrupts its chain
    // instead of shifting in step with it.
    always #5.0 clk = ~clk;
    always #6.5 pclk = ~pclk;

    // SCAN INPUTS
    // Each bit changes with a probability of 1/8 in a cycle. Against plain random bits this more than
    // halves the run time, which is set by the switching of the functional logic behind the flops, and it
    // still leaves about 30 changes in the shortest window that is compared.
    always @(negedge clk) clk_bits <= clk_bits ^ ($urandom & $urandom & $urandom);
    always @(negedge pclk) pclk_bits <= pclk_bits ^ ($urandom & $urandom & $urandom);

    // RECORD
    // Sampled at the rising edge, before the flops change, since the bench's flop models switch 50 ps
    // after their clock.
    always @(posedge clk) begin
        if (shifting) begin
            $fdisplay(record, "clk %b %b", scan_in, scan_out);
            clk_count = clk_count + 1;
        end else begin
            $fdisplay(record, "off %b", scan_out);
        end
    end

    always @(posedge pclk) begin
        if (shifting) begin
            $fdisplay(record, "pclk %b %b", scan_in, scan_out);
            pclk_count = pclk_count + 1;
        end
    end

    // SEQUENCE
    initial begin
        if (!$value$plusargs("off_cycles=%d", off_cycles)
                || !$value$plusargs("clk_cycles=%d", clk_cycles)
                || !$value$plusargs("pclk_cycles=%d", pclk_cycles)
                || !$value$plusargs("record=%s", record_name)) begin
            $display("scan_shift_tb: +off_cycles, +clk_cycles, +pclk_cycles and +record are required");
            $finish;
        end
        record = $fopen(record_name, "w");
        if (record == 0) begin
            $display("scan_shift_tb: cannot write %s", record_name);
            $finish;
        end

        repeat (off_cycles) @(negedge clk);
        test_mode = 1'b1;
        shifting = 1'b1;

        wait (clk_count >= clk_cycles && pclk_count >= pclk_cycles);
        $fclose(record);
        $display("scan_shift_tb: done after %0d clk and %0d pclk cycles", clk_count, pclk_count);
        $finish;
    end

endmodule
