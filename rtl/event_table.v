// Event counter table: four banks of 512 counters, port FIFOs, broadcast and the reset sweep.
module event_table (
    input         clk,
    input         rst_n,
    output        core_ready,
    input  [7:0]  port_valid,
    input  [87:0] port_counter,     // port p at [11p +: 11]
    output [7:0]  port_room_one,
    output [7:0]  port_room_two,
    input  [3:0]  probe_valid,
    input  [27:0] probe_word,       // bank b at [7b +: 7]
    input  [7:0]  probe_lane,
    output [3:0]  probe_grant,
    output [3:0]  bcast_valid,
    output [27:0] bcast_word,
    output [7:0]  bcast_lane,
    output [63:0] bcast_value,
    input         evt_rd_valid,
    input  [10:0] evt_rd_index,
    output        evt_rd_done,
    output [15:0] evt_rd_value
);

reg         core_ready_q;
reg  [6:0]  sweep_word_q;

wire [87:0] port_entry;         // bank, word, lane of each port's input
wire [7:0]  head_valid;
wire [87:0] head_entry;
wire [55:0] head_word;
wire [15:0] head_lane;
wire [31:0] bank_port_grant;    // bank b at [8b +: 8]
wire [7:0]  port_grant;

reg         csr_pending_q;
reg  [10:0] csr_index_q;
wire [1:0]  csr_bank;
wire [3:0]  csr_grant;
wire [3:0]  bcast_csr;
reg         rd_done_q;
reg  [15:0] rd_value_q;
reg  [15:0] rd_value_next;
integer     n;
genvar      p;
genvar      b;

function [1:0] bank_of;
    input [9:0] counter;
    begin
        bank_of = counter[1:0] ^ counter[3:2] ^ counter[5:4] ^ counter[7:6] ^ counter[9:8];
    end
endfunction

// RESET SWEEP
always @(posedge clk) begin
    if (!rst_n) begin
        sweep_word_q <= 7'd0;
        core_ready_q <= 1'b0;
    end else if (!core_ready_q) begin
        sweep_word_q <= sweep_word_q + 7'd1;
        core_ready_q <= &sweep_word_q;
    end
end

assign core_ready = core_ready_q;

// PORT FIFOS
generate
    for (p = 0; p < 8; p = p + 1) begin : g_port
        assign port_entry[11*p +: 11] = {bank_of(port_counter[11*p +: 10]), port_counter[11*p+4 +: 7], port_counter[11*p+2 +: 2]};

        event_table_fifo u_fifo (
            .clk        (clk),
            .rst_n      (rst_n),
            .in_valid   (port_valid[p]),
            .in_entry   (port_entry[11*p +: 11]),
            .head_grant (port_grant[p]),
            .head_valid (head_valid[p]),
            .head_entry (head_entry[11*p +: 11]),
            .room_one   (port_room_one[p]),
            .room_two   (port_room_two[p])
        );

        assign head_word[7*p +: 7] = head_entry[11*p+2 +: 7];
        assign head_lane[2*p +: 2] = head_entry[11*p +: 2];
        assign port_grant[p]       = bank_port_grant[p] | bank_port_grant[8+p] | bank_port_grant[16+p] | bank_port_grant[24+p];
    end
endgenerate

// CSR READ REQUEST
always @(posedge clk) begin
    if (!rst_n)
        csr_pending_q <= 1'b0;
    else if (evt_rd_valid)
        csr_pending_q <= 1'b1;
    else if (|csr_grant)
        csr_pending_q <= 1'b0;
end

always @(posedge clk) begin
    if (evt_rd_valid)
        csr_index_q <= evt_rd_index;
end

assign csr_bank = bank_of(csr_index_q[9:0]);

// BANKS
generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
        localparam [1:0] BANK = b;
        wire [7:0]  port_request;
        wire        rf_read_en;
        wire [6:0]  rf_read_addr;
        wire [63:0] rf_read_data;
        wire        rf_write_en;
        wire [6:0]  rf_write_addr;
        wire [63:0] rf_write_data;
        wire [63:0] rf_write_mask;
        genvar      q;

        for (q = 0; q < 8; q = q + 1) begin : g_request
            assign port_request[q] = head_valid[q] & (head_entry[11*q+9 +: 2] == BANK);
        end

        event_table_bank u_pipe (
            .clk           (clk),
            .rst_n         (rst_n),
            .core_ready    (core_ready_q),
            .sweep_word    (sweep_word_q),
            .port_request  (port_request),
            .port_word     (head_word),
            .port_lane     (head_lane),
            .probe_valid   (probe_valid[b]),
            .probe_word    (probe_word[7*b +: 7]),
            .probe_lane    (probe_lane[2*b +: 2]),
            .csr_request   (csr_pending_q & (csr_bank == BANK)),
            .csr_word      (csr_index_q[10:4]),
            .csr_lane      (csr_index_q[3:2]),
            .port_grant    (bank_port_grant[8*b +: 8]),
            .probe_grant   (probe_grant[b]),
            .csr_grant     (csr_grant[b]),
            .rf_read_en    (rf_read_en),
            .rf_read_addr  (rf_read_addr),
            .rf_read_data  (rf_read_data),
            .rf_write_en   (rf_write_en),
            .rf_write_addr (rf_write_addr),
            .rf_write_data (rf_write_data),
            .rf_write_mask (rf_write_mask),
            .bcast_valid   (bcast_valid[b]),
            .bcast_csr     (bcast_csr[b]),
            .bcast_word    (bcast_word[7*b +: 7]),
            .bcast_lane    (bcast_lane[2*b +: 2]),
            .bcast_value   (bcast_value[16*b +: 16])
        );

        rf_128x64 u_rf (
            .clk        (clk),
            .read_en    (rf_read_en),
            .read_addr  (rf_read_addr),
            .read_data  (rf_read_data),
            .write_en   (rf_write_en),
            .write_addr (rf_write_addr),
            .write_data (rf_write_data),
            .write_mask (rf_write_mask)
        );
    end
endgenerate

// CSR READ RESULT
always @(*) begin
    rd_value_next = 16'd0;
    for (n = 0; n < 4; n = n + 1) begin
        rd_value_next = rd_value_next | ({16{bcast_csr[n]}} & bcast_value[16*n +: 16]);
    end
end

always @(posedge clk) begin
    if (!rst_n)
        rd_done_q <= 1'b0;
    else
        rd_done_q <= |(bcast_valid & bcast_csr);
end

always @(posedge clk) begin
    if (|(bcast_valid & bcast_csr))
        rd_value_q <= rd_value_next;
end

assign evt_rd_done  = rd_done_q;
assign evt_rd_value = rd_value_q;

endmodule
