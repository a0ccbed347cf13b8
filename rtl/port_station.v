// Engine port station: signal and credit input registers and the dispatch output register.
module port_station (
    input          clk,
    input          rst_n,
    input          core_ready,
    input          scan_en,
    input          sig_valid,
    input  [10:0]  sig_event,
    output         sig_ready,
    input          cred_return,
    output         disp_valid,
    output [127:0] disp_cmd,
    output         signal_valid,
    output [10:0]  signal_counter,
    input          room_one,        // the port FIFO takes one more signal
    input          room_two,        // the port FIFO takes two more signals
    output         credit_returned,
    input          dispatch_load,
    input  [127:0] dispatch_op
);

reg         signal_valid_q;
reg  [10:0] signal_counter_q;
reg         sig_ready_q;
reg         credit_q;
reg         disp_valid_q;
reg [127:0] disp_cmd_q;
wire        accept;
wire        cmd_clk;

// SIGNAL INPUT
assign accept = sig_valid & sig_ready_q;

// A signal taken now still sits in this register at the next edge, so the ready bit for the
// following cycle needs room for two entries in that case.
always @(posedge clk) begin
    if (!rst_n) begin
        signal_valid_q <= 1'b0;
        sig_ready_q    <= 1'b0;
    end else begin
        signal_valid_q <= accept;
        sig_ready_q    <= core_ready & (accept ? room_two : room_one);
    end
end

always @(posedge clk) begin
    signal_counter_q <= sig_event;
end

assign sig_ready      = sig_ready_q;
assign signal_valid   = signal_valid_q;
assign signal_counter = signal_counter_q;

// CREDIT INPUT
always @(posedge clk) begin
    if (!rst_n)
        credit_q <= 1'b0;
    else
        credit_q <= cred_return & core_ready;
end

assign credit_returned = credit_q;

// DISPATCH OUTPUT
always @(posedge clk) begin
    if (!rst_n)
        disp_valid_q <= 1'b0;
    else
        disp_valid_q <= dispatch_load;
end

clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (dispatch_load),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (cmd_clk)
);

always @(posedge cmd_clk) begin
    disp_cmd_q <= dispatch_op;
end

assign disp_valid = disp_valid_q;
assign disp_cmd   = disp_cmd_q;

endmodule
