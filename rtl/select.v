// Wake-and-select: ready queues, credit check and the round-robin grant, in one cycle.
module select (
    input         clk,
    input         rst_n,
    input  [15:0] head_valid,
    input  [15:0] head_desc_pending,
    input  [47:0] head_engine,       // queue q at [3q +: 3]
    input  [15:0] blocked,
    input  [39:0] credit_count,      // engine e at [5e +: 5]
    output [15:0] take_queue,
    output [7:0]  take_engine,
    output        grant_valid,
    output [3:0]  grant_queue,
    output [2:0]  grant_engine
);

wire [7:0]  credit_ok;
wire [15:0] queue_credit;
wire [15:0] ready;
wire [15:0] masked;
wire [15:0] pick_masked;
wire [15:0] pick_all;
wire [15:0] grant;
wire [15:0] mask_next;
wire [3:0]  grant_index;
wire [2:0]  engine_index;
reg  [15:0] mask_q;          // queues after the one granted last
reg         grant_valid_q;
reg  [3:0]  grant_queue_q;
reg  [2:0]  grant_engine_q;
genvar      q;
genvar      e;
genvar      k;

// READY
generate
    for (e = 0; e < 8; e = e + 1) begin : g_credit
        assign credit_ok[e] = |credit_count[5*e +: 5];
    end

    for (q = 0; q < 16; q = q + 1) begin : g_ready
        assign queue_credit[q] = credit_ok[head_engine[3*q +: 3]];
    end
endgenerate

assign ready = head_valid & ~head_desc_pending & ~blocked & queue_credit;

// ROUND ROBIN
assign masked = ready & mask_q;

assign pick_masked[0] = masked[0];
assign pick_all[0]    = ready[0];
assign mask_next[0]   = 1'b0;

generate
    for (q = 1; q < 16; q = q + 1) begin : g_pick
        assign pick_masked[q] = masked[q] & ~|masked[q-1:0];
        assign pick_all[q]    = ready[q] & ~|ready[q-1:0];
        assign mask_next[q]   = |grant[q-1:0];
    end
endgenerate

assign grant      = (|masked) ? pick_masked : pick_all;
assign take_queue = grant;

// ENGINE OF THE GRANT
generate
    for (e = 0; e < 8; e = e + 1) begin : g_take
        localparam [2:0] ENGINE = e;
        wire [15:0] on_engine;
        for (q = 0; q < 16; q = q + 1) begin : g_queue
            assign on_engine[q] = (head_engine[3*q +: 3] == ENGINE);
        end
        assign take_engine[e] = |(grant & on_engine);
    end

    for (k = 0; k < 4; k = k + 1) begin : g_queue_bit
        wire [15:0] has_bit;
        for (q = 0; q < 16; q = q + 1) begin : g_bit
            assign has_bit[q] = ((q >> k) & 1) == 1;
        end
        assign grant_index[k] = |(grant & has_bit);
    end

    for (k = 0; k < 3; k = k + 1) begin : g_engine_bit
        wire [7:0] has_bit;
        for (e = 0; e < 8; e = e + 1) begin : g_bit
            assign has_bit[e] = ((e >> k) & 1) == 1;
        end
        assign engine_index[k] = |(take_engine & has_bit);
    end
endgenerate

// GRANT REGISTER
always @(posedge clk) begin
    if (!rst_n) begin
        mask_q        <= 16'd0;
        grant_valid_q <= 1'b0;
    end else begin
        if (|ready)
            mask_q <= mask_next;
        grant_valid_q <= |ready;
    end
end

always @(posedge clk) begin
    grant_queue_q  <= grant_index;
    grant_engine_q <= engine_index;
end

assign grant_valid  = grant_valid_q;
assign grant_queue  = grant_queue_q;
assign grant_engine = grant_engine_q;

endmodule
