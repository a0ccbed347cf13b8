// AXI4 read master that fetches ring entries and descriptors for the 16 queues.
module fetch (
    input               clk,
    input               rst_n,
    input               core_ready,
    input               scan_en,

    // Control registers
    input               enable,
    input               clear_pulse,
    input               desc_inv_pulse,
    input  [16*36-1:0]  ring_base,          // address bits 39:4
    input  [16*4-1:0]   ring_size,
    input  [16*16-1:0]  ring_tail,
    input  [35:0]       desc_base,          // address bits 39:4

    // Status
    output [16*16-1:0]  ring_head,
    output [16*7-1:0]   staged_count,
    output [15:0]       halted,
    output [15:0]       qerr_set,
    output              fetch_idle,

    // AXI read address
    output              axi_arvalid,
    input               axi_arready,
    output [39:0]       axi_araddr,
    output [4:0]        axi_arid,
    output [7:0]        axi_arlen,
    output [2:0]        axi_arsize,
    output [1:0]        axi_arburst,

    // AXI read data
    input               axi_rvalid,
    output              axi_rready,
    input  [127:0]      axi_rdata,
    input  [4:0]        axi_rid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]        axi_rresp,          // bit 1 marks an error
    input               axi_rlast,          // bursts are counted by beats
    /* verilator lint_on UNUSEDSIGNAL */

    // Staging
    output              stage_wr_valid,
    output [3:0]        stage_wr_queue,
    output [3:0]        stage_wr_line,      // entry index bits 5:2
    output [3:0]        stage_wr_bank,      // one-hot
    output [127:0]      stage_wr_data,
    input  [1:0]        stage_done_valid,
    input  [7:0]        stage_done_queue,
    input  [13:0]       stage_done_count,
    input  [3:0]        stage_level,
    input               stage_accept,       // registered in staging, drives rready

    // Parser
    output [15:0]       staged_ready,
    output [16*4-1:0]   read_bank,          // one-hot bank of each queue's next command
    output [16*4-1:0]   read_slot,          // its row within the queue's block
    output              fill_incoming,
    input               consume_valid,
    input  [3:0]        consume_queue,

    // Descriptor cache
    input               desc_req_valid,
    input  [3:0]        desc_req_queue,
    input  [19:0]       desc_req_number,
    output              desc_fill_valid,
    output [3:0]        desc_fill_queue,
    output [19:0]       desc_fill_number,
    output [95:0]       desc_fill_data,
    output              desc_fill_keep
);

    // Lowest set bit of a request vector, one reduction per bit so that it maps to trees
    function [63:0] first_one;
        input [63:0] request;
        integer i;
        begin
            for (i = 0; i < 64; i = i + 1) begin
                first_one[i] = request[i] & ~|(request & ~({64{1'b1}} << i));
            end
        end
    endfunction

    // Bits above the single set bit of a grant
    function [15:0] above_one;
        input [15:0] grant;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                above_one[i] = |(grant & ~(16'hffff << i));
            end
        end
    endfunction

    function [3:0] encode;
        input [15:0] onehot;
        begin
            encode[0] = |(onehot & 16'hAAAA);
            encode[1] = |(onehot & 16'hCCCC);
            encode[2] = |(onehot & 16'hF0F0);
            encode[3] = |(onehot & 16'hFF00);
        end
    endfunction

    // PER-QUEUE STATE
    reg  [16*16-1:0] request_index;     // next entry to request
    reg  [16*16-1:0] read_index;        // next entry to receive (RING_HEAD)
    reg  [16*7-1:0]  consume_index;     // next entry to parse, modulo 128
    reg  [16*4-1:0]  write_bank;        // bank of the next entry to receive, one-hot
    reg  [16*4-1:0]  consume_bank;      // bits 1:0 of it, one-hot
    reg  [16*7-1:0]  staged;            // entries written and not parsed
    reg  [15:0]      staged_any;
    reg  [16*7-1:0]  in_flight;         // beats requested and not received
    reg  [15:0]      halt;
    reg  [15:0]      discard;           // drop beats requested before a halt
    reg  [15:0]      desc_wanted;
    reg  [15:0]      desc_busy;
    reg  [15:0]      desc_failed;
    reg  [15:0]      desc_stale;        // invalidate seen since the read was picked
    wire [16*20-1:0] desc_number;

    // R INPUT REGISTER
    // rready comes from a flop in staging, beside the write buffer that it protects
    reg          beat_valid;
    reg  [127:0] beat_data;
    reg  [4:0]   beat_id;
    reg          beat_error;

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= axi_rvalid & stage_accept;
    end

    always @(posedge clk) begin
        beat_data  <= axi_rdata;
        beat_id    <= axi_rid;
        beat_error <= axi_rresp[1];
    end

    assign axi_rready = stage_accept;

    // BEAT ROUTING
    wire [3:0]  beat_queue  = beat_id[3:0];
    wire [15:0] beat_onehot = (16'd1 << beat_queue) & {16{beat_valid}};
    wire [15:0] cmd_beat    = beat_onehot & {16{~beat_id[4]}};
    wire [15:0] desc_beat   = beat_onehot & {16{beat_id[4]}};
    wire [15:0] cmd_good    = cmd_beat & ~discard & {16{~beat_error}};
    wire [15:0] cmd_fail    = cmd_beat & ~discard & {16{beat_error}};
    wire [15:0] desc_good   = desc_beat & {16{~beat_error}};
    wire [15:0] desc_fail   = desc_beat & {16{beat_error}};

    assign stage_wr_valid = (cmd_good != 16'd0);
    assign stage_wr_queue = beat_queue;
    assign stage_wr_line  = read_index[16*beat_queue+2 +: 4];
    assign stage_wr_bank  = write_bank[4*beat_queue +: 4];
    assign stage_wr_data  = beat_data;

    assign desc_fill_valid  = (desc_good != 16'd0);
    assign desc_fill_queue  = beat_queue;
    assign desc_fill_number = desc_number[20*beat_queue +: 20];
    assign desc_fill_data   = beat_data[95:0];
    assign desc_fill_keep   = ~desc_stale[beat_queue];
    assign fill_incoming    = desc_fill_valid;

    // BURST CANDIDATES
    // A burst runs from the request index to the next multiple of four entries, the
    // tail, or the end of the staging space, whichever comes first. Lengths are in
    // AXI form (beats minus one). Candidates are registered and so one cycle old. The
    // queue picked at the last edge is left out, and a later tail or consume index can
    // only lengthen a burst, so an old candidate is always safe.
    reg  [15:0]      cand_ready;
    reg  [16*2-1:0]  cand_len;
    wire [15:0]      ready_now;
    wire [16*2-1:0]  len_now;
    wire [16*3-1:0]  burst_beats;
    wire [16*16-1:0] next_request;
    wire [16*15-1:0] ring_offset;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_candidate
            wire [15:0] request   = request_index[16*g +: 16];
            wire [15:0] tail      = ring_tail[16*g +: 16];
            wire [15:0] available = tail - request;
            wire [6:0]  occupied  = request[6:0] - consume_index[7*g +: 7];
            wire [6:0]  room      = 7'd64 - occupied;
            wire [1:0]  edge_len  = ~request[1:0];
            wire [1:0]  avail_len = (available[15:2] != 14'd0) ? 2'd3 : available[1:0] - 2'd1;
            wire [1:0]  room_len  = (room[6:2] != 5'd0) ? 2'd3 : room[1:0] - 2'd1;
            wire [1:0]  near_len  = (edge_len < room_len) ? edge_len : room_len;
            wire [3:0]  size      = ring_size[4*g +: 4];
            wire [14:0] size_mask = ~(15'h7fff << size);

            // Occupancy never exceeds 64, so bit 6 alone marks a full staging space
            assign ready_now[g]             = (tail != request) & ~occupied[6];
            assign len_now[2*g +: 2]        = (near_len < avail_len) ? near_len : avail_len;
            assign burst_beats[3*g +: 3]    = {1'b0, cand_len[2*g +: 2]} + 3'd1;
            assign next_request[16*g +: 16] = request + {13'd0, burst_beats[3*g +: 3]};
            assign ring_offset[15*g +: 15]  = request[14:0] & size_mask;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            cand_ready <= 16'd0;
        else
            cand_ready <= ready_now;
    end

    always @(posedge clk) begin
        cand_len <= len_now;
    end

    // ARBITRATION
    // Descriptor reads go first, then command bursts, each round robin. The pick
    // register loads only when it is known to be free from registers alone, so
    // arready reaches no per-queue state. With ENABLE at 0 a pick already made stays
    // in the register and no AR is presented, because the queue's indices have
    // already counted it. An AR that is already valid waits for arready.
    reg          pick_valid;
    reg          pick_desc;
    reg  [3:0]   pick_queue;
    reg  [1:0]   pick_len;
    reg  [35:0]  pick_base;
    reg  [19:0]  pick_offset;
    reg  [15:0]  desc_mask;
    reg  [15:0]  cmd_mask;
    reg          arvalid_q;
    reg  [15:0]  picked_last;

    wire         allowed     = enable & core_ready;
    wire [15:0]  cmd_request = cand_ready & ~halt & ~discard & ~picked_last;
    wire [63:0]  order       = {cmd_request, cmd_request & cmd_mask, desc_wanted, desc_wanted & desc_mask};
    wire [63:0]  order_grant = first_one(order);
    wire [15:0]  desc_grant  = order_grant[15:0] | order_grant[31:16];
    wire [15:0]  cmd_grant   = order_grant[47:32] | order_grant[63:48];
    wire         any_desc    = (desc_wanted != 16'd0) & allowed;
    wire         any_cmd     = (cmd_request != 16'd0) & allowed;
    wire         pick_load   = ~pick_valid | (~arvalid_q & allowed);
    wire         take_desc   = pick_load & any_desc;
    wire         take_cmd    = pick_load & ~any_desc & any_cmd;
    wire         ar_load     = pick_valid & allowed & (~arvalid_q | axi_arready);

    reg  [1:0]   grant_len;
    reg  [35:0]  grant_base;
    reg  [14:0]  grant_offset;
    reg  [19:0]  grant_number;

    integer q;
    integer r;
    integer d;
    always @(*) begin
        grant_len    = 2'd0;
        grant_base   = 36'd0;
        grant_offset = 15'd0;
        grant_number = 20'd0;
        for (q = 0; q < 16; q = q + 1) begin
            grant_len    = grant_len    | (cand_len[2*q +: 2]      & {2{cmd_grant[q]}});
            grant_base   = grant_base   | (ring_base[36*q +: 36]   & {36{cmd_grant[q]}});
            grant_offset = grant_offset | (ring_offset[15*q +: 15] & {15{cmd_grant[q]}});
            grant_number = grant_number | (desc_number[20*q +: 20] & {20{desc_grant[q]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid  <= 1'b0;
            desc_mask   <= 16'd0;
            cmd_mask    <= 16'd0;
            picked_last <= 16'd0;
        end else begin
            picked_last <= cmd_grant & {16{take_cmd}};
            if (pick_load)
                pick_valid <= any_desc | any_cmd;
            else if (ar_load)
                pick_valid <= 1'b0;
            if (take_desc)
                desc_mask <= above_one(desc_grant);
            if (take_cmd)
                cmd_mask <= above_one(cmd_grant);
        end
    end

    wire pick_clk;

    clock_gate u_pick_gate (
        .clk     (clk),
        .en      (pick_load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (pick_clk)
    );

    always @(posedge pick_clk) begin
        pick_desc   <= any_desc;
        pick_queue  <= any_desc ? encode(desc_grant) : encode(cmd_grant);
        pick_len    <= any_desc ? 2'd0 : grant_len;
        pick_base   <= any_desc ? desc_base : grant_base;
        pick_offset <= any_desc ? grant_number : {5'd0, grant_offset};
    end

    // AR OUTPUT REGISTER
    reg  [35:0] araddr_q;
    reg  [4:0]  arid_q;
    reg  [1:0]  arlen_q;
    wire        ar_clk;

    always @(posedge clk) begin
        if (!rst_n)
            arvalid_q <= 1'b0;
        else
            arvalid_q <= ar_load | (arvalid_q & ~axi_arready);
    end

    clock_gate u_ar_gate (
        .clk     (clk),
        .en      (ar_load),
        .rst_n   (rst_n),
        .test_en (scan_en),
        .gclk    (ar_clk)
    );

    // Offsets reach bit 19 only, so the upper address bits take a carry select
    wire [20:0] address_low  = {1'b0, pick_base[19:0]} + {1'b0, pick_offset};
    wire [15:0] address_high = address_low[20] ? pick_base[35:20] + 16'd1 : pick_base[35:20];

    always @(posedge ar_clk) begin
        araddr_q <= {address_high, address_low[19:0]};
        arid_q   <= {pick_desc, pick_queue};
        arlen_q  <= pick_len;
    end

    assign axi_arvalid = arvalid_q;
    assign axi_araddr  = {araddr_q, 4'd0};
    assign axi_arid    = arid_q;
    assign axi_arlen   = {6'd0, arlen_q};
    assign axi_arsize  = 3'd4;
    assign axi_arburst = 2'b01;

    // QUEUE INDICES
    wire [15:0] consume_onehot = (16'd1 << consume_queue) & {16{consume_valid}};
    wire [15:0] done0_onehot   = (16'd1 << stage_done_queue[3:0]) & {16{stage_done_valid[0]}};
    wire [15:0] done1_onehot   = (16'd1 << stage_done_queue[7:4]) & {16{stage_done_valid[1]}};
    wire [15:0] take_cmd_q     = cmd_grant & {16{take_cmd}};
    wire [15:0] take_desc_q    = desc_grant & {16{take_desc}};
    wire [15:0] req_onehot     = (16'd1 << desc_req_queue) & {16{desc_req_valid}};

    wire [16*7-1:0] staged_next;
    wire [16*7-1:0] flight_next;
    wire [15:0]     flight_left;        // beats still due after this edge, new requests aside

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_flight
            wire [6:0] remaining = in_flight[7*g +: 7] - {6'd0, cmd_beat[g]};
            wire [6:0] requested = remaining + {4'd0, burst_beats[3*g +: 3]};

            assign staged_next[7*g +: 7] = staged[7*g +: 7] + (stage_done_count[6:0] & {7{done0_onehot[g]}}) +
                                           (stage_done_count[13:7] & {7{done1_onehot[g]}}) - {6'd0, consume_onehot[g]};
            assign flight_left[g]        = (remaining != 7'd0);
            assign flight_next[7*g +: 7] = take_cmd_q[g] ? requested : remaining;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            request_index <= {16*16{1'b0}};
            read_index    <= {16*16{1'b0}};
            consume_index <= {16*7{1'b0}};
            consume_bank  <= {4{4'b0010, 4'b0100, 4'b1000, 4'b0001}};   // bank -q mod 4
            write_bank    <= {4{4'b0010, 4'b0100, 4'b1000, 4'b0001}};
            staged        <= {16*7{1'b0}};
            staged_any    <= 16'd0;
            in_flight     <= {16*7{1'b0}};
            halt          <= 16'd0;
            discard       <= 16'd0;
        end else begin
            for (r = 0; r < 16; r = r + 1) begin
                in_flight[7*r +: 7] <= flight_next[7*r +: 7];

                // An error rewinds the request index to the failing entry
                if (cmd_fail[r])
                    request_index[16*r +: 16] <= read_index[16*r +: 16];
                else if (take_cmd_q[r])
                    request_index[16*r +: 16] <= next_request[16*r +: 16];

                if (cmd_good[r]) begin
                    read_index[16*r +: 16] <= read_index[16*r +: 16] + 16'd1;
                    write_bank[4*r +: 4]   <= {write_bank[4*r +: 3], write_bank[4*r+3]};
                end

                if (consume_onehot[r]) begin
                    consume_index[7*r +: 7] <= consume_index[7*r +: 7] + 7'd1;
                    consume_bank[4*r +: 4]  <= {consume_bank[4*r +: 3], consume_bank[4*r+3]};
                end

                staged[7*r +: 7] <= staged_next[7*r +: 7];
                staged_any[r]    <= (staged_next[7*r +: 7] != 7'd0);

                // Beats still in flight at an error are dropped before fetching resumes
                if (cmd_fail[r])
                    discard[r] <= flight_left[r] | take_cmd_q[r];
                else if (~flight_left[r])
                    discard[r] <= 1'b0;

                if (cmd_fail[r])
                    halt[r] <= 1'b1;
                else if (clear_pulse)
                    halt[r] <= 1'b0;
            end
        end
    end

    // DESCRIPTOR READS
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_wanted <= 16'd0;
            desc_busy   <= 16'd0;
            desc_failed <= 16'd0;
            desc_stale  <= 16'd0;
        end else begin
            for (d = 0; d < 16; d = d + 1) begin
                if (req_onehot[d])
                    desc_wanted[d] <= 1'b1;
                else if (clear_pulse & desc_failed[d])
                    desc_wanted[d] <= 1'b1;
                else if (take_desc_q[d])
                    desc_wanted[d] <= 1'b0;

                if (take_desc_q[d])
                    desc_busy[d] <= 1'b1;
                else if (desc_beat[d])
                    desc_busy[d] <= 1'b0;

                if (desc_fail[d])
                    desc_failed[d] <= 1'b1;
                else if (clear_pulse)
                    desc_failed[d] <= 1'b0;

                if (desc_inv_pulse)
                    desc_stale[d] <= 1'b1;
                else if (take_desc_q[d])
                    desc_stale[d] <= 1'b0;
            end
        end
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_number
            reg  [19:0] number;
            wire        number_clk;

            clock_gate u_gate (
                .clk     (clk),
                .en      (req_onehot[g]),
                .rst_n   (rst_n),
                .test_en (scan_en),
                .gclk    (number_clk)
            );

            always @(posedge number_clk) begin
                number <= desc_req_number;
            end

            assign desc_number[20*g +: 20] = number;
        end
    endgenerate

    // STATUS
    reg [15:0] qerr_q;
    reg        idle_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            qerr_q <= 16'd0;
            idle_q <= 1'b0;
        end else begin
            qerr_q <= cmd_fail | desc_fail;
            idle_q <= ~pick_valid & ~arvalid_q & ~beat_valid & (in_flight == {16*7{1'b0}}) &
                      (desc_busy == 16'd0) & (staged == {16*7{1'b0}}) & (stage_level == 4'd0) &
                      (stage_done_valid == 2'b00);
        end
    end

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_status
            assign read_slot[4*g +: 4] = consume_index[7*g+2 +: 4];
        end
    endgenerate

    assign staged_ready = staged_any;
    assign read_bank    = consume_bank;
    assign ring_head    = read_index;
    assign staged_count = staged;
    assign halted       = halt;
    assign qerr_set     = qerr_q;
    assign fetch_idle   = idle_q;

endmodule
