// Four-entry signal FIFO of one port, passing its input straight through when empty.
module event_table_fifo (
    input         clk,
    input         rst_n,
    input         in_valid,
    input  [10:0] in_entry,
    input         head_grant,
    output        head_valid,
    output [10:0] head_entry,
    output        room_one,
    output        room_two
);

reg  [43:0] entry_q;     // entry k at [11k +: 11], head at entry 0
reg  [2:0]  count_q;
wire        empty;
wire        pop;
wire        push;
wire [2:0]  write_slot;
wire [3:0]  write_here;
wire [43:0] shifted;
integer     k;

// HEAD
assign empty      = (count_q == 3'd0);
assign head_valid = ~empty | in_valid;
assign head_entry = empty ? in_entry : entry_q[10:0];

// PUSH AND POP
assign pop        = ~empty & head_grant;
assign push       = in_valid & ~(empty & head_grant);
assign write_slot = pop ? count_q - 3'd1 : count_q;
assign write_here = push ? (4'b0001 << write_slot) : 4'b0000;
assign shifted    = {11'd0, entry_q[43:11]};

always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
        if (write_here[k])
            entry_q[11*k +: 11] <= in_entry;
        else if (pop)
            entry_q[11*k +: 11] <= shifted[11*k +: 11];
    end
end

always @(posedge clk) begin
    if (!rst_n)
        count_q <= 3'd0;
    else
        count_q <= count_q + {2'b00, push} - {2'b00, pop};
end

// ROOM
// The input register counts as occupied because its entry lands here at the next edge.
assign room_one = in_valid ? (count_q <= 3'd2) : (count_q <= 3'd3);
assign room_two = in_valid ? (count_q <= 3'd1) : (count_q <= 3'd2);

endmodule
