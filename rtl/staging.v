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
    output [3:0]   blocked_bank,    // banks in which writes wait
    output         write_due,       // reads have cancelled the oldest write for 16 cycles

    // Parser read port
    input  [3:0]   rd_bank,         // one-hot, zero without a read
    input  [7:0]   rd_row,
    output [127:0] rd_data
);

    // WRITE BUFFER
    // Every arriving entry is held for at least a cycle, so the write plan comes from
    // the buffer's registers alone. Age and the bank and queue relations between
    // entries are kept as matrices, set when an entry arrives.
    localparam DEPTH = 8;

    reg  [DEPTH-1:0] valid;
    reg  [DEPTH-1:0] older      [0:DEPTH-1];    // bit t: entry t arrived before entry s
    reg  [DEPTH-1:0] same_bank  [0:DEPTH-1];
    reg  [DEPTH-1:0] same_queue [0:DEPTH-1];
    reg  [6:0]       entries    [0:DEPTH-1];    // entries that its write stages, itself included
    reg  [3:0]       count;
    wire [127:0]     entry_data  [0:DEPTH-1];
    wire [3:0]       entry_queue [0:DEPTH-1];
    wire [3:0]       entry_line  [0:DEPTH-1];
    wire [3:0]       entry_bank  [0:DEPTH-1];
    integer          s;
    integer          t;

    // Lowest free slot
    reg  [DEPTH-1:0] arrival;

    always @(*) begin
        arrival = {DEPTH{1'b0}};
        for (s = DEPTH - 1; s >= 0; s = s - 1)
            if (!valid[s])
                arrival = {{(DEPTH-1){1'b0}}, wr_valid} << s;
    end

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            reg  [127:0] data;
            reg  [3:0]   queue;
            reg  [3:0]   line;
            reg  [3:0]   bank;
            wire         entry_clk;

            clock_gate u_gate (
                .clk     (clk),
                .en      (arrival[e]),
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
    // Two candidates are planned onto distinct banks: the oldest entry, and the oldest of
    // those whose bank differs from it. A read cancels the candidate in its bank. Entries
    // of one queue may so be written out of order, and each then passes its staging
    // report to the nearest older entry of its queue, which reports for all of them when
    // it is written. Only entries in the bank under the reads wait, so runs of reads in
    // one bank, by queues whose numbers are equal modulo 4 or whose indices differ, do not
    // hold back the others.
    reg  [DEPTH-1:0] first;
    reg  [DEPTH-1:0] other;             // valid, in a bank other than the first's
    reg  [DEPTH-1:0] second;
    reg  [DEPTH-1:0] older_kin;         // valid, older than the second, of its queue
    reg  [DEPTH-1:0] owner;             // the youngest of those

    always @(*) begin
        for (s = 0; s < DEPTH; s = s + 1)
            first[s] = valid[s] & ((valid & older[s]) == {DEPTH{1'b0}});
        for (s = 0; s < DEPTH; s = s + 1)
            other[s] = valid[s] & ((first & same_bank[s]) == {DEPTH{1'b0}});
        for (s = 0; s < DEPTH; s = s + 1)
            second[s] = other[s] & ((other & older[s]) == {DEPTH{1'b0}});
        older_kin = {DEPTH{1'b0}};
        for (s = 0; s < DEPTH; s = s + 1)
            older_kin = older_kin | (older[s] & same_queue[s] & valid & {DEPTH{second[s]}});
        for (t = 0; t < DEPTH; t = t + 1) begin
            owner[t] = older_kin[t];
            for (s = 0; s < DEPTH; s = s + 1)
                owner[t] = owner[t] & ~(older_kin[s] & older[s][t]);
        end
    end

    reg  [127:0] cand_data    [0:1];
    reg  [3:0]   cand_queue   [0:1];
    reg  [3:0]   cand_bank    [0:1];    // one-hot
    reg  [3:0]   cand_line    [0:1];
    reg  [6:0]   cand_entries [0:1];
    wire [DEPTH-1:0] cand_slot [0:1];

    assign cand_slot[0] = first;
    assign cand_slot[1] = second;

    integer c;
    always @(*) begin
        for (c = 0; c < 2; c = c + 1) begin
            cand_data[c]    = 128'd0;
            cand_queue[c]   = 4'd0;
            cand_bank[c]    = 4'd0;
            cand_line[c]    = 4'd0;
            cand_entries[c] = 7'd0;
            for (s = 0; s < DEPTH; s = s + 1) begin
                cand_data[c]    = cand_data[c]    | (entry_data[s]  & {128{cand_slot[c][s]}});
                cand_queue[c]   = cand_queue[c]   | (entry_queue[s] & {4{cand_slot[c][s]}});
                cand_bank[c]    = cand_bank[c]    | (entry_bank[s]  & {4{cand_slot[c][s]}});
                cand_line[c]    = cand_line[c]    | (entry_line[s]  & {4{cand_slot[c][s]}});
                cand_entries[c] = cand_entries[c] | (entries[s]     & {7{cand_slot[c][s]}});
            end
        end
    end

    wire [7:0] cand_row [0:1];
    wire       plan     [0:1];
    wire       cancel   [0:1];
    wire       write    [0:1];

    assign cand_row[0] = {cand_queue[0], cand_line[0]};
    assign cand_row[1] = {cand_queue[1], cand_line[1]};
    assign plan[0]     = (valid != {DEPTH{1'b0}});
    assign plan[1]     = (second != {DEPTH{1'b0}});
    assign cancel[0]   = plan[0] & ((rd_bank & cand_bank[0]) != 4'd0);
    assign cancel[1]   = plan[1] & ((rd_bank & cand_bank[1]) != 4'd0);
    assign write[0]    = plan[0] & ~cancel[0];
    assign write[1]    = plan[1] & ~cancel[1];

    // STAGING REPORTS OWED
    // The second's report stays with its owner unless the owner is the first and goes
    // in the same cycle, when both reports leave together.
    wire [DEPTH-1:0] credit = owner & ~(first & {DEPTH{write[0]}}) & {DEPTH{write[1]}};
    wire             report = write[1] & (credit == {DEPTH{1'b0}});

    // BUFFER UPDATE
    wire [DEPTH-1:0] written    = (first & {DEPTH{write[0]}}) | (second & {DEPTH{write[1]}});
    wire [3:0]       count_next = count + {3'b000, wr_valid} - {3'b000, write[0]} - {3'b000, write[1]};

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
            count <= 4'd0;
        end else begin
            valid <= (valid & ~written) | arrival;
            count <= count_next;
        end
    end

    always @(posedge clk) begin
        for (s = 0; s < DEPTH; s = s + 1) begin
            if (!rst_n) begin
                older[s]      <= {DEPTH{1'b0}};
                same_bank[s]  <= {DEPTH{1'b0}};
                same_queue[s] <= {DEPTH{1'b0}};
                entries[s]    <= 7'd1;
            end else begin
                for (t = 0; t < DEPTH; t = t + 1) begin
                    if (arrival[s]) begin
                        older[s][t]      <= valid[t];
                        same_bank[s][t]  <= (s == t) | ((wr_bank & entry_bank[t]) != 4'd0);
                        same_queue[s][t] <= (s == t) | (wr_queue == entry_queue[t]);
                    end else if (arrival[t]) begin
                        older[s][t]      <= 1'b0;
                        same_bank[s][t]  <= (wr_bank & entry_bank[s]) != 4'd0;
                        same_queue[s][t] <= wr_queue == entry_queue[s];
                    end
                end
                if (arrival[s])
                    entries[s] <= 7'd1;
                else if (credit[s])
                    entries[s] <= entries[s] + cand_entries[1];
            end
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

    // WAITING WRITES
    // Kept in registers for the parser's pick, which has no time to look them up: the bank
    // of a write that the read has just cancelled, and the first's bank while other
    // entries wait behind it there.
    reg        blocked_valid_q;
    reg  [3:0] blocked_bank_q;
    wire       read_blocked = cancel[0] | cancel[1];
    wire       bank_queue   = ((valid & ~other & ~first) != {DEPTH{1'b0}});

    always @(posedge clk) begin
        if (!rst_n)
            blocked_valid_q <= 1'b0;
        else
            blocked_valid_q <= read_blocked | bank_queue;
    end

    always @(posedge clk) begin
        blocked_bank_q <= (rd_bank & {4{read_blocked}}) | (cand_bank[0] & {4{bank_queue}});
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
        done_count_q <= {cand_entries[1], cand_entries[0]};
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
