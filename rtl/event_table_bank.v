// Arbiter and read-modify-write pipeline of one event counter bank.
module event_table_bank (
    input         clk,
    input         rst_n,
    input         core_ready,
    input  [6:0]  sweep_word,
    input  [7:0]  port_request,
    input  [55:0] port_word,       // port p at [7p +: 7]
    input  [15:0] port_lane,       // port p at [2p +: 2]
    input         probe_valid,
    input  [6:0]  probe_word,
    input  [1:0]  probe_lane,
    input         csr_request,
    input  [6:0]  csr_word,
    input  [1:0]  csr_lane,
    output [7:0]  port_grant,
    output        probe_grant,
    output        csr_grant,
    output        rf_read_en,
    output [6:0]  rf_read_addr,
    input  [63:0] rf_read_data,
    output        rf_write_en,
    output [6:0]  rf_write_addr,
    output [63:0] rf_write_data,
    output [63:0] rf_write_mask,
    output        bcast_valid,
    output        bcast_csr,
    output [6:0]  bcast_word,
    output [1:0]  bcast_lane,
    output [15:0] bcast_value
);

wire [9:0]  request;        // ports 0 to 7, probe, CSR read
wire [9:0]  masked;
wire [9:0]  pick_masked;
wire [9:0]  pick_all;
wire [9:0]  grant;
wire [9:0]  mask_next;
reg  [9:0]  mask_q;         // requesters after the one granted last
reg  [6:0]  read_word;
reg  [1:0]  read_lane;

reg         lookup_valid_q;
reg         lookup_write_q;
reg         lookup_csr_q;
reg  [6:0]  lookup_word_q;
reg  [1:0]  lookup_lane_q;

wire [15:0] read_value;
wire        hit_update;
wire        hit_retire;
wire [15:0] current_value;
wire [15:0] next_value;

reg         update_valid_q;
reg         update_write_q;
reg         update_csr_q;
reg  [6:0]  update_word_q;
reg  [1:0]  update_lane_q;
reg  [15:0] update_value_q;

reg         retire_valid_q;
reg  [6:0]  retire_word_q;
reg  [1:0]  retire_lane_q;
reg  [15:0] retire_value_q;

wire [63:0] lane_mask;
integer     p;
genvar      i;

// ARBITRATION
assign request = core_ready ? {csr_request, probe_valid, port_request} : 10'd0;
assign masked  = request & mask_q;

assign pick_masked[0] = masked[0];
assign pick_all[0]    = request[0];
assign mask_next[0]   = 1'b0;

generate
    for (i = 1; i < 10; i = i + 1) begin : g_pick
        assign pick_masked[i] = masked[i] & ~|masked[i-1:0];
        assign pick_all[i]    = request[i] & ~|request[i-1:0];
        assign mask_next[i]   = |grant[i-1:0];
    end
endgenerate

assign grant = (|masked) ? pick_masked : pick_all;

always @(posedge clk) begin
    if (!rst_n)
        mask_q <= 10'd0;
    else if (|request)
        mask_q <= mask_next;
end

assign port_grant  = grant[7:0];
assign probe_grant = grant[8];
assign csr_grant   = grant[9];

// READ ADDRESS
always @(*) begin
    read_word = ({7{grant[8]}} & probe_word) | ({7{grant[9]}} & csr_word);
    read_lane = ({2{grant[8]}} & probe_lane) | ({2{grant[9]}} & csr_lane);
    for (p = 0; p < 8; p = p + 1) begin
        read_word = read_word | ({7{grant[p]}} & port_word[7*p +: 7]);
        read_lane = read_lane | ({2{grant[p]}} & port_lane[2*p +: 2]);
    end
end

assign rf_read_en   = |request;
assign rf_read_addr = read_word;

always @(posedge clk) begin
    if (!rst_n) begin
        lookup_valid_q <= 1'b0;
        lookup_write_q <= 1'b0;
        lookup_csr_q   <= 1'b0;
    end else begin
        lookup_valid_q <= |request;
        lookup_write_q <= |grant[7:0];
        lookup_csr_q   <= grant[9];
    end
end

always @(posedge clk) begin
    lookup_word_q <= read_word;
    lookup_lane_q <= read_lane;
end

// LANE SELECT, FORWARD AND INCREMENT
// The register file returns the old word when it is written at the edge of the read, so both
// later stages forward: the update (broadcast) register and the retire stage written at the last edge.
assign read_value    = rf_read_data[16*lookup_lane_q +: 16];
assign hit_update    = update_write_q & (update_word_q == lookup_word_q) & (update_lane_q == lookup_lane_q);
assign hit_retire    = retire_valid_q & (retire_word_q == lookup_word_q) & (retire_lane_q == lookup_lane_q);
assign current_value = hit_update ? update_value_q : (hit_retire ? retire_value_q : read_value);
assign next_value    = current_value + {15'd0, lookup_write_q};

always @(posedge clk) begin
    if (!rst_n) begin
        update_valid_q <= 1'b0;
        update_write_q <= 1'b0;
        update_csr_q   <= 1'b0;
    end else begin
        update_valid_q <= lookup_valid_q;
        update_write_q <= lookup_write_q;
        update_csr_q   <= lookup_csr_q;
    end
end

always @(posedge clk) begin
    update_word_q <= lookup_word_q;
    update_lane_q <= lookup_lane_q;
end

always @(posedge clk) begin
    if (lookup_valid_q)
        update_value_q <= next_value;
end

assign bcast_valid = update_valid_q;
assign bcast_csr   = update_csr_q;
assign bcast_word  = update_word_q;
assign bcast_lane  = update_lane_q;
assign bcast_value = update_value_q;

// WRITE BACK
always @(posedge clk) begin
    if (!rst_n)
        retire_valid_q <= 1'b0;
    else
        retire_valid_q <= update_write_q;
end

always @(posedge clk) begin
    retire_word_q  <= update_word_q;
    retire_lane_q  <= update_lane_q;
    retire_value_q <= update_value_q;
end

assign lane_mask = {{16{update_lane_q == 2'd3}}, {16{update_lane_q == 2'd2}}, {16{update_lane_q == 2'd1}}, {16{update_lane_q == 2'd0}}};

// The sweep owns the write port until the core is ready.
assign rf_write_en   = ~core_ready | update_write_q;
assign rf_write_addr = core_ready ? update_word_q : sweep_word;
assign rf_write_data = core_ready ? {4{update_value_q}} : 64'd0;
assign rf_write_mask = core_ready ? lane_mask : {64{1'b1}};

endmodule
