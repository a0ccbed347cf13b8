// Command staging in four interleaved SRAM banks with a small write buffer.
module staging (
    input          clk,
    input          rst_n,
    input          core_ready,
    input          scan_en,

    // Entries arriving from fetch
    input          wr_valid,
    input  [3:0]   wr_queue,
    input  [3:0]   wr_line,         // bits 5:2 of the entry index, its row in the queue's block
    input  [3:0]   wr_bank,         // one-hot
    input  [127:0] wr_data,
    output [1:0]   done_valid,      // staging reports of the last edge
    output [7:0]   done_queue,      // queue of each report
    output [13:0]  done_count,      // entries staged by each report
    output [3:0]   level,           // entries held in the write buffer
    output         accept,          // rready
    output         blocked_valid,   // an entry waits in the buffer
    output [3:0]   blocked_bank,    // one-hot bank of the oldest buffered entry
    output         write_due,       // reads have cancelled the oldest write for 16 cycles

    // Parser read port
    input  [3:0]   rd_bank,         // one-hot, zero without a read
    input  [7:0]   rd_row,
    output [127:0] rd_data
);

    // WRITE BUFFER
    // The slots are kept in age order by a list of slot numbers, oldest first, with
    // the free slots after the used ones. An arriving entry always takes the first
    // free slot, and leaves the list at once when it is written in the same cycle.
    // Admission in fetch keeps a slot free for it.
    localparam DEPTH = 8;

    reg  [3*DEPTH-1:0] order;           // slot number of age position k at bits 3k+2:3k
    reg  [3:0]   count;
    wire [2:0]   position_slot [0:DEPTH-1];
    wire [127:0] entry_data  [0:DEPTH-1];
    wire [3:0]   entry_queue [0:DEPTH-1];
    wire [3:0]   entry_line  [0:DEPTH-1];
    wire [3:0]   entry_bank  [0:DEPTH-1];
    reg  [5:0]   owed [0:DEPTH-1];      // later entries of the queue already written
    integer      o;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_position
            assign position_slot[e] = order[3*e +: 3];
        end
    endgenerate

    wire [2:0]   arrival_slot = position_slot[count[2:0]];

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            reg  [127:0] data;
            reg  [3:0]   queue;
            reg  [3:0]   line;
            reg  [3:0]   bank;
            wire         entry_clk;

            clock_gate u_gate (
                .clk     (clk),
                .en      (wr_valid & (arrival_slot == e)),
                .rst_n   (rst_n),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                data  <= wr_data;
                queue <= wr_queue;
                line  <= wr_line;
                bank  <= wr_bank;
            end

            assign entry_data[e]  = data;
            assign entry_queue[e] = queue;
            assign entry_line[e]  = line;
            assign entry_bank[e]  = bank;
        end
    endgenerate

    // WRITE CANDIDATES
    // Entry i of queue q lives in bank (i - q) mod 4, which fetch supplies with the entry.
    // Queues that consume in step then read the banks in descending order, one a cycle,
    // while the beats of a burst climb through them, so a write held back by a read
    // finds its bank free in the next cycle.
    // Two candidates are planned onto distinct banks from registers alone: the oldest
    // entry, and the oldest of the others whose bank differs from it. A read cancels the
    // candidate in its bank. Entries of one queue may so be written out of order, and
    // each then owes its staging report to the nearest older entry of its queue, which
    // makes the report for all of them when it is written. Only entries in the bank that
    // the parser keeps reading wait, so runs of reads in one bank, by queues whose numbers
    // are equal modulo 4 or whose indices differ, no longer hold back the others.
    wire [DEPTH-1:0] position_buffered;
    wire [DEPTH-1:0] position_arriving;
    wire [DEPTH-1:0] position_valid;
    wire [3:0]       position_queue [0:DEPTH-1];
    wire [3:0]       position_bank  [0:DEPTH-1];

    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_position_entry
            assign position_buffered[e] = (count > e);
            assign position_arriving[e] = (count == e) & wr_valid;
            assign position_valid[e]    = position_buffered[e] | position_arriving[e];
            assign position_queue[e]    = position_buffered[e] ? entry_queue[position_slot[e]] : wr_queue;
            assign position_bank[e]     = position_buffered[e] ? entry_bank[position_slot[e]]  : wr_bank;
        end
    endgenerate

    // Second candidate, one-hot over positions 1 and up
    wire [DEPTH-1:1] other;
    wire [DEPTH-1:1] second;
    wire [DEPTH-1:1] at_or_after;       // the second candidate is at this position or before it

    generate
        for (e = 1; e < DEPTH; e = e + 1) begin : g_other
            assign other[e] = position_valid[e] & ((position_bank[e] & position_bank[0]) == 4'd0);
            if (e == 1) begin : g_first
                assign second[e]      = other[e];
                assign at_or_after[e] = second[e];
            end else begin : g_later
                assign second[e]      = other[e] & ~|other[e-1:1];
                assign at_or_after[e] = second[e] | at_or_after[e-1];
            end
        end
    endgenerate

    // Slots of the candidates, one-hot, with the arriving entry as a further source
    reg  [DEPTH-1:0] first_slot;
    reg  [DEPTH-1:0] second_slot;
    reg              second_arriving;
    integer          p;

    always @(*) begin
        first_slot      = {DEPTH{1'b0}};
        second_slot     = {DEPTH{1'b0}};
        second_arriving = 1'b0;
        for (o = 0; o < DEPTH; o = o + 1)
            first_slot[o] = position_buffered[0] & (position_slot[0] == o[2:0]);
        for (p = 1; p < DEPTH; p = p + 1) begin
            for (o = 0; o < DEPTH; o = o + 1)
                second_slot[o] = second_slot[o] | (second[p] & position_buffered[p] & (position_slot[p] == o[2:0]));
            second_arriving = second_arriving | (second[p] & position_arriving[p]);
        end
    end

    reg  [127:0] cand_data  [0:1];
    reg  [3:0]   cand_queue [0:1];
    reg  [3:0]   cand_bank  [0:1];      // one-hot
    reg  [3:0]   cand_line  [0:1];
    reg  [5:0]   cand_owed  [0:1];
    wire [DEPTH-1:0] cand_slot [0:1];
    wire         cand_arriving [0:1];

    assign cand_slot[0]     = first_slot;
    assign cand_slot[1]     = second_slot;
    assign cand_arriving[0] = position_arriving[0];
    assign cand_arriving[1] = second_arriving;

    integer c;
    always @(*) begin
        for (c = 0; c < 2; c = c + 1) begin
            cand_data[c]  = wr_data  & {128{cand_arriving[c]}};
            cand_queue[c] = wr_queue & {4{cand_arriving[c]}};
            cand_bank[c]  = wr_bank  & {4{cand_arriving[c]}};
            cand_line[c]  = wr_line  & {4{cand_arriving[c]}};
            cand_owed[c]  = 6'd0;
            for (o = 0; o < DEPTH; o = o + 1) begin
                cand_data[c]  = cand_data[c]  | (entry_data[o]  & {128{cand_slot[c][o]}});
                cand_queue[c] = cand_queue[c] | (entry_queue[o] & {4{cand_slot[c][o]}});
                cand_bank[c]  = cand_bank[c]  | (entry_bank[o]  & {4{cand_slot[c][o]}});
                cand_line[c]  = cand_line[c]  | (entry_line[o]  & {4{cand_slot[c][o]}});
                cand_owed[c]  = cand_owed[c]  | (owed[o]        & {6{cand_slot[c][o]}});
            end
        end
    end

    wire [7:0]  cand_row [0:1];
    wire [6:0]  cand_count [0:1];       // entries that its write stages
    wire        plan   [0:1];
    wire        cancel [0:1];
    wire        write  [0:1];

    assign cand_row[0]   = {cand_queue[0], cand_line[0]};
    assign cand_row[1]   = {cand_queue[1], cand_line[1]};
    assign cand_count[0] = {1'b0, cand_owed[0]} + 7'd1;
    assign cand_count[1] = {1'b0, cand_owed[1]} + 7'd1;
    assign plan[0]       = position_valid[0];
    assign plan[1]       = (second != {(DEPTH-1){1'b0}});
    assign cancel[0]     = plan[0] & ((rd_bank & cand_bank[0]) != 4'd0);
    assign cancel[1]     = plan[1] & ((rd_bank & cand_bank[1]) != 4'd0);
    assign write[0]      = plan[0] & ~cancel[0];
    assign write[1]      = plan[1] & ~cancel[1];

    // OWED REPORTS
    // The second candidate's report goes to the nearest older entry of its queue. Only
    // the oldest can be written beside it, and then both reports leave together.
    wire [DEPTH-2:0] match;             // older than the second and of its queue
    wire [DEPTH-2:0] owner;             // one-hot position that takes the report

    generate
        for (e = 0; e < DEPTH - 1; e = e + 1) begin : g_owner
            if (e == 0) begin : g_oldest
                assign match[e] = plan[1] & (position_queue[e] == cand_queue[1]);
            end else begin : g_younger
                assign match[e] = plan[1] & ~at_or_after[e] & (position_queue[e] == cand_queue[1]);
            end
            if (e == DEPTH - 2) begin : g_last
                assign owner[e] = match[e];
            end else begin : g_inner
                assign owner[e] = match[e] & ~|match[DEPTH-2:e+1];
            end
        end
    endgenerate

    wire             defer  = (owner[DEPTH-2:1] != {(DEPTH-2){1'b0}}) | (owner[0] & ~write[0]);
    wire             report = write[1] & ~defer;
    reg  [DEPTH-1:0] credit;            // slot whose owed count takes the second's report

    always @(*) begin
        credit = {DEPTH{1'b0}};
        for (p = 0; p < DEPTH - 1; p = p + 1)
            for (o = 0; o < DEPTH; o = o + 1)
                credit[o] = credit[o] | (write[1] & owner[p] & ((p != 0) | ~write[0]) & (position_slot[p] == o[2:0]));
    end

    always @(posedge clk) begin
        for (o = 0; o < DEPTH; o = o + 1) begin
            if (!rst_n)
                owed[o] <= 6'd0;
            else if (wr_valid & (arrival_slot == o[2:0]))
                owed[o] <= 6'd0;
            else if (credit[o])
                owed[o] <= owed[o] + cand_count[1][5:0];
        end
    end

    // LIST UPDATE
    // Written positions move to the end of the list, so the new order and count are
    // picked from values prepared before the read is known.
    reg  [3*DEPTH-1:0] order_first;     // the oldest written
    reg  [3*DEPTH-1:0] order_second;    // the second written
    reg  [3*DEPTH-1:0] order_both;
    reg  [2:0]         second_position_slot;

    always @(*) begin
        second_position_slot = 3'd0;
        for (p = 1; p < DEPTH; p = p + 1)
            second_position_slot = second_position_slot | (position_slot[p] & {3{second[p]}});
        for (p = 0; p < DEPTH - 1; p = p + 1) begin
            order_first[3*p +: 3]  = position_slot[p+1];
            order_second[3*p +: 3] = (p != 0 && at_or_after[p]) ? position_slot[p+1] : position_slot[p];
        end
        for (p = 0; p < DEPTH - 2; p = p + 1)
            order_both[3*p +: 3] = at_or_after[p+1] ? position_slot[p+2] : position_slot[p+1];
        order_first[3*(DEPTH-1) +: 3]  = position_slot[0];
        order_second[3*(DEPTH-1) +: 3] = second_position_slot;
        order_both[3*(DEPTH-2) +: 3]   = position_slot[0];
        order_both[3*(DEPTH-1) +: 3]   = second_position_slot;
    end

    wire [3:0] count_in   = count + {3'b000, wr_valid};
    wire [3:0] count_next = count_in - {3'b000, write[0]} - {3'b000, write[1]};
    reg  [3*DEPTH-1:0] order_next;

    always @(*) begin
        case ({write[1], write[0]})
            2'b01:   order_next = order_first;
            2'b10:   order_next = order_second;
            2'b11:   order_next = order_both;
            default: order_next = order;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            order <= {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
            count <= 4'd0;
        end else begin
            order <= order_next;
            count <= count_next;
        end
    end

    assign level = count;

    // FLOW CONTROL
    // Two beats reach the buffer before this decision takes effect: the one accepted at
    // this edge and the one accepted at the next. The level is taken after this edge's
    // writes, so a write that goes in this cycle already makes room.
    reg accept_q;

    always @(posedge clk) begin
        if (!rst_n)
            accept_q <= 1'b0;
        else
            accept_q <= core_ready & (count_next <= DEPTH - 2);
    end

    assign accept = accept_q;

    // OLDEST ENTRY
    // Kept in registers for the parser's pick, which has no time to look it up. When
    // the oldest is written, the oldest left is position 1, or position 2 when position
    // 1 is written too, so the next value needs the read only at the last step.
    reg        blocked_valid_q;
    reg  [3:0] blocked_bank_q;
    wire       after_valid = second[1] ? (cancel[1] | position_valid[2]) : position_valid[1];
    wire [3:0] after_bank  = second[1] ? (cancel[1] ? rd_bank : position_bank[2]) : position_bank[1];

    always @(posedge clk) begin
        if (!rst_n)
            blocked_valid_q <= 1'b0;
        else
            blocked_valid_q <= cancel[0] | (plan[0] & after_valid);
    end

    always @(posedge clk) begin
        blocked_bank_q <= cancel[0] ? rd_bank : after_bank;
    end

    assign blocked_valid = blocked_valid_q;
    assign blocked_bank  = blocked_bank_q;

    // WRITE STARVATION
    // A queue that retries its parse reads the same bank each time, so a few retrying queues can read
    // one bank in every cycle and hold its writes back for good. After 16 cycles in a row in which a
    // read cancels the oldest write, the parser skips a pick and the write goes.
    reg  [3:0] cancel_run;
    reg        write_due_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            cancel_run  <= 4'd0;
            write_due_q <= 1'b0;
        end else begin
            cancel_run  <= cancel[0] ? cancel_run + 4'd1 : 4'd0;
            write_due_q <= cancel[0] & (cancel_run == 4'd15);
        end
    end

    assign write_due = write_due_q;

    // STAGING REPORTS
    reg [1:0]  done_valid_q;
    reg [7:0]  done_queue_q;
    reg [13:0] done_count_q;

    always @(posedge clk) begin
        if (!rst_n)
            done_valid_q <= 2'b00;
        else
            done_valid_q <= {report, write[0]};
    end

    always @(posedge clk) begin
        done_queue_q <= {cand_queue[1], cand_queue[0]};
        done_count_q <= {cand_count[1], cand_count[0]};
    end

    assign done_valid = done_valid_q;
    assign done_queue = done_queue_q;
    assign done_count = done_count_q;

    // BANKS
    wire [127:0] bank_rdata [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire         planned [0:1];
            wire [7:0]   write_row;
            wire [127:0] write_data;

            // The candidates' banks differ, so data and row are selected without waiting
            // for the read. A cancelled write leaves ce high with we low. The extra read is
            // harmless and keeps the late read pick one gate away from ce.
            assign planned[0] = plan[0] & cand_bank[0][b];
            assign planned[1] = plan[1] & cand_bank[1][b];
            assign write_row  = (cand_row[0] & {8{planned[0]}}) | (cand_row[1] & {8{planned[1]}});
            assign write_data = (cand_data[0] & {128{planned[0]}}) | (cand_data[1] & {128{planned[1]}});

            sram_256x128 u_ram (
                .clk   (clk),
                .ce    (rd_bank[b] | planned[0] | planned[1]),
                .we    ((planned[0] | planned[1]) & ~rd_bank[b]),
                .addr  (rd_bank[b] ? rd_row : write_row),
                .wdata (write_data),
                .rdata (bank_rdata[b])
            );
        end
    endgenerate

    // READ DATA
    reg [3:0] read_bank;

    always @(posedge clk) begin
        read_bank <= rd_bank;
    end

    assign rd_data = (bank_rdata[0] & {128{read_bank[0]}}) | (bank_rdata[1] & {128{read_bank[1]}}) |
                     (bank_rdata[2] & {128{read_bank[2]}}) | (bank_rdata[3] & {128{read_bank[3]}});

endmodule
