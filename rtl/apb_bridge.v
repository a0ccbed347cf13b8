// APB slave in pclk with a four-phase request and acknowledge crossing into clk.
module apb_bridge (
    // APB side
    input             pclk,
    input             prst_n,
    input      [11:0] paddr,
    input             psel,
    input             penable,
    input             pwrite,
    input      [31:0] pwdata,
    output     [31:0] prdata,
    output            pready,
    output            pslverr,
    output            irq_out,

    // Core side
    input             clk,
    input             rst_n,
    input             core_ready,
    input             irq_in,
    output            req_valid,
    output     [11:0] req_addr,
    output            req_write,
    output     [31:0] req_wdata,
    input             resp_valid,
    input      [31:0] resp_rdata,
    input             resp_err
);

    localparam [31:0] ID_VALUE = 32'h4F43_0100;

    // Core side state, read across by the pclk side
    reg        ack_q;
    reg        busy_q;
    reg        issue_q;
    reg        req_low_seen;

    // Core side holding registers: no reset, loaded only at a handshake
    reg [11:0] core_addr;
    reg        core_write;
    reg [31:0] core_wdata;
    reg [31:0] rdata_hold;
    reg        err_hold;

    // ------------------------------------------------------------------
    // PCLK SIDE
    // ------------------------------------------------------------------

    reg        req_q;
    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;

    // Request holding registers: no reset, loaded only when req rises
    reg [11:0] hold_addr;
    reg        hold_write;
    reg [31:0] hold_wdata;

    wire core_ready_sync;
    wire ack_sync;

    // These two sample continuously and are not cleared by presetn, so the core's
    // state is known in the first cycle after an APB reset.
    sync_2ff u_ready_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    sync_2ff u_ack_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (ack_q),
        .q     (ack_sync)
    );

    sync_2ff u_irq_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (irq_in),
        .q     (irq_out)
    );

    // Access decode
    wire access      = psel & penable & ~pready_q;
    wire local_space = (paddr[11:4] == 8'h00);
    wire core_access = access & ~local_space & ~req_q;

    wire local_done  = access & local_space;
    wire reject      = core_access & ~core_ready_sync;
    wire launch      = core_access & core_ready_sync & ~ack_sync;

    // The acknowledge wins over a core reset seen in the same cycle
    wire core_done   = req_q & ack_sync;
    wire core_abort  = req_q & ~ack_sync & ~core_ready_sync;

    reg [31:0] local_rdata;

    always @(*) begin
        case (paddr[3:2])
            2'd0:    local_rdata = ID_VALUE;
            2'd1:    local_rdata = {31'd0, core_ready_sync};
            default: local_rdata = 32'd0;
        endcase
    end

    // Handshake and response
    always @(posedge pclk) begin
        if (!prst_n) begin
            req_q     <= 1'b0;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= 32'd0;
        end else begin
            pready_q  <= local_done | reject | core_done | core_abort;
            pslverr_q <= reject | core_abort | (core_done & err_hold);

            if (core_done)
                prdata_q <= rdata_hold;
            else if (local_done & ~pwrite)
                prdata_q <= local_rdata;
            else
                prdata_q <= 32'd0;

            if (launch)
                req_q <= 1'b1;
            else if (core_done | core_abort)
                req_q <= 1'b0;
        end
    end

    always @(posedge pclk) begin
        if (launch) begin
            hold_addr  <= paddr;
            hold_write <= pwrite;
            hold_wdata <= pwdata;
        end
    end

    assign prdata  = prdata_q;
    assign pready  = pready_q;
    assign pslverr = pslverr_q;

    // ------------------------------------------------------------------
    // CLK SIDE
    // ------------------------------------------------------------------

    wire req_sync;

    // Not reset, so a request still high from before a core reset is never taken again
    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (req_q),
        .q     (req_sync)
    );

    wire take    = req_sync & req_low_seen & core_ready & ~busy_q & ~ack_q;
    wire respond = busy_q & ~issue_q & resp_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_q        <= 1'b0;
            busy_q       <= 1'b0;
            issue_q      <= 1'b0;
            req_low_seen <= 1'b0;
        end else begin
            issue_q <= take;

            if (take)
                req_low_seen <= 1'b0;
            else if (!req_sync)
                req_low_seen <= 1'b1;

            if (take)
                busy_q <= 1'b1;
            else if (respond)
                busy_q <= 1'b0;

            if (respond)
                ack_q <= 1'b1;
            else if (!req_sync)
                ack_q <= 1'b0;
        end
    end

    // The request fields hold until the next take, a whole handshake later. The csr gated registers
    // and the microword store read req_wdata in the cycle after req_valid.
    always @(posedge clk) begin
        if (take) begin
            core_addr  <= hold_addr;
            core_write <= hold_write;
            core_wdata <= hold_wdata;
        end
    end

    always @(posedge clk) begin
        if (respond) begin
            rdata_hold <= resp_rdata;
            err_hold   <= resp_err;
        end
    end

    assign req_valid = issue_q;
    assign req_addr  = core_addr;
    assign req_write = core_write;
    assign req_wdata = core_wdata;

endmodule
