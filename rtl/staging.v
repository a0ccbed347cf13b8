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
    output [1:0]   done_valid,      // entries written one cycle ago
    output [7:0]   done_queue,      // queue of each written entry
    output [2:0]   level,           // entries held in the write buffer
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
    reg  [7:0]   order;                 // slot number of age position k at bits 2k+1:2k
    reg  [2:0]   count;
    wire [1:0]   position_slot [0:3];
    wire [127:0] entry_data  [0:3];
    wire [3:0]   entry_queue [0:3];
    wire [3:0]   entry_line  [0:3];
    wire [3:0]   entry_bank  [0:3];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_position
            assign position_slot[e] = order[2*e +: 2];
        end
    endgenerate

    wire [1:0]   arrival_slot = position_slot[count[1:0]];

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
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
    // The two oldest entries, buffered ones first and then the arriving one, are
    // planned onto distinct banks from registers alone. A read cancels the candidate
    // in its bank. When that is the oldest, the second is held back too if both belong
    // to one queue, so each queue stays in order, but an entry of another queue still
    // goes out. Runs of parser reads in one bank would otherwise stop every write.
    wire         cand_valid [0:1];
    wire [127:0] cand_data  [0:1];
    wire [3:0]   cand_queue [0:1];
    wire [3:0]   cand_bank  [0:1];      // one-hot
    wire [7:0]   cand_row   [0:1];
    wire [1:0]   plan;
    wire [3:0]   older_banks [0:1];     // banks of this candidate and the older one
    wire [1:0]   write;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_cand
            wire [1:0] slot     = position_slot[c];
            wire       buffered = (count > c);
            wire       arriving = (count == c);
            wire [3:0] line     = buffered ? entry_line[slot] : wr_line;

            assign cand_valid[c] = buffered | (arriving & wr_valid);
            assign cand_data[c]  = buffered ? entry_data[slot]  : wr_data;
            assign cand_queue[c] = buffered ? entry_queue[slot] : wr_queue;
            assign cand_bank[c]  = buffered ? entry_bank[slot]  : wr_bank;
            assign cand_row[c]   = {cand_queue[c], line};
        end
    endgenerate

    assign plan[0] = cand_valid[0];
    assign plan[1] = plan[0] & cand_valid[1] & ((cand_bank[1] & cand_bank[0]) == 4'd0);

    assign older_banks[0] = cand_bank[0];
    assign older_banks[1] = cand_bank[0] | cand_bank[1];

    wire         same_queue   = (cand_queue[1] == cand_queue[0]);
    wire [3:0]   second_banks = same_queue ? older_banks[1] : cand_bank[1];   // reads that cancel the second

    assign write[0] = plan[0] & ((rd_bank & older_banks[0]) == 4'd0);
    assign write[1] = plan[1] & ((rd_bank & second_banks) == 4'd0);

    // Written positions move to the end of the list, so the new order and count are
    // picked from values prepared before the read is known.
    wire [2:0] count_in   = count + {2'b00, wr_valid};
    wire [2:0] count_next = (write == 2'b11) ? count_in - 3'd2 : ((write != 2'b00) ? count_in - 3'd1 : count_in);
    reg  [7:0] order_next;

    always @(*) begin
        case (write)
            2'b01:   order_next = {order[1:0], order[7:2]};
            2'b10:   order_next = {order[3:2], order[7:4], order[1:0]};
            2'b11:   order_next = {order[3:0], order[7:4]};
            default: order_next = order;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            order <= {2'd3, 2'd2, 2'd1, 2'd0};
            count <= 3'd0;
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
            accept_q <= core_ready & (count_next <= 3'd2);
    end

    assign accept = accept_q;

    // OLDEST ENTRY
    // Kept in registers for the parser's pick, which has no time to look it up. Without
    // a read, the oldest entry left is the first unplanned candidate. When the read
    // cancels planned writes, it is the one in the read's bank, so the next value
    // needs the read only at the last step.
    reg        blocked_valid_q;
    reg  [3:0] blocked_bank_q;
    wire [3:0] plan_banks  = plan[1] ? older_banks[1] : older_banks[0];
    wire       cancelled   = plan[0] & ((rd_bank & plan_banks) != 4'd0);
    wire [1:0] third_slot  = position_slot[2];
    wire       third_valid = (count > 3'd2) | ((count == 3'd2) & wr_valid);
    wire [3:0] third_bank  = (count > 3'd2) ? entry_bank[third_slot] : wr_bank;
    wire       rest_valid  = ~plan[0] ? cand_valid[0] : (~plan[1] ? cand_valid[1] : third_valid);
    wire [3:0] rest_bank   = ~plan[0] ? cand_bank[0] : (~plan[1] ? cand_bank[1] : third_bank);

    always @(posedge clk) begin
        if (!rst_n)
            blocked_valid_q <= 1'b0;
        else
            blocked_valid_q <= cancelled | rest_valid;
    end

    always @(posedge clk) begin
        blocked_bank_q <= cancelled ? rd_bank : rest_bank;
    end

    assign blocked_valid = blocked_valid_q;
    assign blocked_bank  = blocked_bank_q;

    // WRITE STARVATION
    // A queue that retries its parse reads the same bank each time, so a few retrying queues can read
    // one bank in every cycle and hold its writes back for good. After 16 cycles in a row in which a
    // read cancels the oldest write, the parser skips a pick and the write goes.
    reg  [3:0] cancel_run;
    reg        write_due_q;
    wire       oldest_cancelled = plan[0] & ~write[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            cancel_run  <= 4'd0;
            write_due_q <= 1'b0;
        end else begin
            cancel_run  <= oldest_cancelled ? cancel_run + 4'd1 : 4'd0;
            write_due_q <= oldest_cancelled & (cancel_run == 4'd15);
        end
    end

    assign write_due = write_due_q;

    // WRITE DONE
    reg [1:0] done_valid_q;
    reg [7:0] done_queue_q;

    always @(posedge clk) begin
        if (!rst_n)
            done_valid_q <= 2'b00;
        else
            done_valid_q <= write;
    end

    always @(posedge clk) begin
        done_queue_q <= {cand_queue[1], cand_queue[0]};
    end

    assign done_valid = done_valid_q;
    assign done_queue = done_queue_q;

    // BANKS
    wire [127:0] bank_rdata [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [1:0]   planned;
            wire [1:0]   source;
            wire [3:0]   cancel_banks;
            wire [7:0]   write_row;
            wire [127:0] write_data;

            // At most one planned candidate targets a bank, and it is always the oldest
            // valid one there, so data and row are selected without waiting for the plan.
            // A cancelled write leaves ce high with we low. The extra read is harmless and
            // keeps the late read pick one gate away from ce.
            assign planned[0]   = plan[0] & cand_bank[0][b];
            assign planned[1]   = plan[1] & cand_bank[1][b];
            assign source[0]    = cand_valid[0] & cand_bank[0][b];
            assign source[1]    = ~source[0] & cand_bank[1][b];
            assign cancel_banks = (older_banks[0] & {4{planned[0]}}) | (second_banks & {4{planned[1]}});
            assign write_row    = (cand_row[0] & {8{source[0]}}) | (cand_row[1] & {8{source[1]}});
            assign write_data   = (cand_data[0] & {128{source[0]}}) | (cand_data[1] & {128{source[1]}});

            sram_256x128 u_ram (
                .clk   (clk),
                .ce    (rd_bank[b] | (planned != 2'b00)),
                .we    ((planned != 2'b00) & ((rd_bank & cancel_banks) == 4'd0)),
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
