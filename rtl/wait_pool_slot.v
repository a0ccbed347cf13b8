// One wait slot: counter, target and owner of a pending wait, compared with its bank's broadcast.
module wait_pool_slot (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         parser_busy,
    input         alloc,
    input         alloc_probe,      // 0 when the new wait goes straight to its bank's probe register
    input  [15:0] alloc_owner,
    input  [3:0]  alloc_bank,       // one-hot
    input  [6:0]  alloc_word,
    input  [1:0]  alloc_lane,
    input  [15:0] alloc_target,
    input  [3:0]  bcast_valid,
    input  [27:0] bcast_word,
    input  [7:0]  bcast_lane,
    input  [63:0] bcast_value,
    input         probe_taken,
    output        pending,
    output        probe,
    output [15:0] owner,
    output [3:0]  bank,
    output [6:0]  word,
    output [1:0]  lane
);

reg         pending_q;
reg         probe_q;
reg  [15:0] owner_q;
reg  [3:0]  bank_q;          // one-hot, so the broadcast select is a plain AND-OR
reg  [6:0]  word_q;
reg  [1:0]  lane_q;
reg  [15:0] target_q;
wire        field_load;
wire        field_clk;
wire        seen_valid;
wire [6:0]  seen_word;
wire [1:0]  seen_lane;
wire [15:0] seen_value;
/* verilator lint_off UNUSEDSIGNAL */
wire [15:0] distance;       // only the sign is used
/* verilator lint_on UNUSEDSIGNAL */
wire        match;
wire        met;

// FIELDS
// The fields of a free slot are never read. The pool masks owner with pending and bank, word and
// lane with probe, which is set only together with pending, and the compare below changes pending
// and probe only while they are set. A free slot therefore loads in every cycle in which the parser
// holds a command, and every allocation falls in such a cycle. The enable then comes from flops:
// the head write itself starts at the microcode SRAM and missed the gate by 300 ps after the tree.
assign field_load = parser_busy & ~pending_q;

clock_gate u_gate (
    .clk     (clk),
    .en      (field_load),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .gclk    (field_clk)
);

always @(posedge field_clk) begin
    owner_q  <= alloc_owner;
    bank_q   <= alloc_bank;
    word_q   <= alloc_word;
    lane_q   <= alloc_lane;
    target_q <= alloc_target;
end

// COMPARE WITH OWN BANK
assign seen_valid = |(bank_q & bcast_valid);
assign seen_word  = ({7{bank_q[0]}} & bcast_word[6:0]) | ({7{bank_q[1]}} & bcast_word[13:7]) | ({7{bank_q[2]}} & bcast_word[20:14]) | ({7{bank_q[3]}} & bcast_word[27:21]);
assign seen_lane  = ({2{bank_q[0]}} & bcast_lane[1:0]) | ({2{bank_q[1]}} & bcast_lane[3:2]) | ({2{bank_q[2]}} & bcast_lane[5:4]) | ({2{bank_q[3]}} & bcast_lane[7:6]);
assign seen_value = ({16{bank_q[0]}} & bcast_value[15:0]) | ({16{bank_q[1]}} & bcast_value[31:16]) | ({16{bank_q[2]}} & bcast_value[47:32]) | ({16{bank_q[3]}} & bcast_value[63:48]);
assign match      = seen_valid & (seen_word == word_q) & (seen_lane == lane_q);
assign distance   = seen_value - target_q;
assign met        = ~distance[15];

// STATE
// Any broadcast of the counter brings the slot up to date, so it also drops a probe not yet taken.
always @(posedge clk) begin
    if (!rst_n) begin
        pending_q <= 1'b0;
        probe_q   <= 1'b0;
    end else begin
        pending_q <= alloc | (pending_q & ~(match & met));
        probe_q   <= (alloc & alloc_probe) | (probe_q & ~match & ~probe_taken);
    end
end

assign pending = pending_q;
assign probe   = probe_q;
assign owner   = owner_q;
assign bank    = bank_q;
assign word    = word_q;
assign lane    = lane_q;

endmodule
