// Engine credit counters and the dispatch bus to the port stations.
module dispatch (
    input           clk,
    input           rst_n,
    input           core_ready,
    input  [7:0]    take_engine,       // one-hot grant of this cycle
    input  [7:0]    credit_return,     // registered at the stations
    input           credit_wr_valid,
    input  [2:0]    credit_wr_engine,
    input  [4:0]    credit_wr_value,
    input           grant_valid,
    input  [3:0]    grant_queue,
    input  [2:0]    grant_engine,
    input  [2047:0] head_op,           // queue q at [128q +: 128]
    output [39:0]   credit_count,      // engine e at [5e +: 5]
    output [7:0]    dispatch_load,
    output [127:0]  dispatch_op
);

wire [15:0] queue_select;
reg [127:0] bus;
integer     n;
genvar      e;

// CREDIT COUNTERS
generate
    for (e = 0; e < 8; e = e + 1) begin : g_engine
        localparam [2:0] ENGINE = e;
        reg  [4:0] count_q;
        wire       written;
        wire [4:0] count_up;
        wire [4:0] count_down;
        wire [4:0] count_kept;
        wire [4:0] count_taken;

        assign written = credit_wr_valid & core_ready & (credit_wr_engine == ENGINE);

        // The grant arrives late from select, so both outcomes are ready before it.
        assign count_up    = count_q + 5'd1;
        assign count_down  = count_q - 5'd1;
        assign count_kept  = credit_return[e] ? count_up : count_q;
        assign count_taken = credit_return[e] ? count_q : count_down;

        always @(posedge clk) begin
            if (!rst_n)
                count_q <= 5'd0;
            else if (written)
                count_q <= credit_wr_value;
            else
                count_q <= take_engine[e] ? count_taken : count_kept;
        end

        assign credit_count[5*e +: 5] = count_q;
        assign dispatch_load[e]       = grant_valid & (grant_engine == ENGINE);
    end
endgenerate

// DISPATCH BUS
assign queue_select = 16'd1 << grant_queue;

always @(*) begin
    bus = 128'd0;
    for (n = 0; n < 16; n = n + 1) begin
        bus = bus | ({128{queue_select[n]}} & head_op[128*n +: 128]);
    end
end

assign dispatch_op = bus;

endmodule
