// Oarlock-CSE command-stream front end.
module oarlock #(
    parameter NUM_WAIT_SLOTS = 32
) (
    input            clk,
    input            rst_n,
    input            pclk,
    input            presetn,

    // APB slave
    input  [11:0]    apb_paddr,
    input            apb_psel,
    input            apb_penable,
    input            apb_pwrite,
    input  [31:0]    apb_pwdata,
    output [31:0]    apb_prdata,
    output           apb_pready,
    output           apb_pslverr,
    output           irq,

    // Engine bundles
    output [7:0]     disp_valid,
    output [1023:0]  disp_cmd,
    input  [7:0]     cred_return,
    input  [7:0]     sig_valid,
    input  [87:0]    sig_event,
    output [7:0]     sig_ready,

    // AXI4 read master
    output           axi_arvalid,
    input            axi_arready,
    output [39:0]    axi_araddr,
    output [4:0]     axi_arid,
    output [7:0]     axi_arlen,
    output [2:0]     axi_arsize,
    output [1:0]     axi_arburst,
    input            axi_rvalid,
    output           axi_rready,
    input  [127:0]   axi_rdata,
    input  [4:0]     axi_rid,
    input  [1:0]     axi_rresp,
    input            axi_rlast,

    // Test
    input            test_mode,
    input            scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]    scan_in,         // chains are stitched in the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]    scan_out
);

    // ------------------------------------------------------------------
    // RESETS
    // ------------------------------------------------------------------

    wire core_rst_n;
    wire apb_rst_n;

    reset_sync u_core_rst (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_apb_rst (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    // The flow replaces these ties when it stitches the chains
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // INTERNAL NETS
    // ------------------------------------------------------------------

    wire         core_ready;

    // Bridge to CSR
    wire         req_valid;
    wire [11:0]  req_addr;
    wire         req_write;
    wire [31:0]  req_wdata;
    wire         resp_valid;
    wire [31:0]  resp_rdata;
    wire         resp_err;
    wire         csr_irq;

    // CSR to fetch, parser and descriptor cache
    wire         enable;
    wire         clear_pulse;
    wire         desc_inv_pulse;
    wire [575:0] ring_base;
    wire [63:0]  ring_size;
    wire [255:0] ring_tail;
    wire [35:0]  desc_base;
    wire [255:0] ring_head;
    wire [111:0] staged_count;
    wire [15:0]  halted;
    wire [15:0]  qerr_set;
    wire         fetch_idle;
    wire         parser_busy;
    wire         uc_wr_valid;
    wire [7:0]   uc_wr_addr;
    wire [63:0]  uc_wr_data;

    // CSR to dispatch and event table
    wire         credit_wr_valid;
    wire [2:0]   credit_wr_engine;
    wire [4:0]   credit_wr_value;
    wire [39:0]  credit_count;
    wire         evt_rd_valid;
    wire [10:0]  evt_rd_index;
    wire         evt_rd_done;
    wire [15:0]  evt_rd_value;

    // Fetch and staging
    wire         stage_wr_valid;
    wire [3:0]   stage_wr_queue;
    wire [3:0]   stage_wr_line;
    wire [127:0] stage_wr_data;
    wire [1:0]   stage_done_valid;
    wire [7:0]   stage_done_queue;
    wire [13:0]  stage_done_count;
    wire [3:0]   stage_level;
    wire [3:0]   stage_wr_bank;
    wire         stage_accept;
    wire         stage_blocked_valid;
    wire [3:0]   stage_blocked_bank;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         stage_write_due;     // unused at 64 slots
    /* verilator lint_on UNUSEDSIGNAL */
    wire         pick_hold;
    wire [15:0]  staged_ready;
    wire [63:0]  read_bank;
    wire [63:0]  read_slot;
    wire         fill_incoming;
    wire         consume_valid;
    wire [3:0]   consume_queue;

    // Parser and staging read
    wire [3:0]   stage_rd_bank;
    wire [7:0]   stage_rd_row;
    wire [127:0] stage_rd_data;

    // Descriptor cache
    wire         lookup_valid;
    wire [19:0]  lookup_number;
    wire         desc_hit;
    wire [95:0]  desc_data;
    wire         desc_use_valid;
    wire [3:0]   desc_use_queue;
    wire         desc_req_valid;
    wire [3:0]   desc_req_queue;
    wire [19:0]  desc_req_number;
    wire         desc_fill_valid;
    wire [3:0]   desc_fill_queue;
    wire [19:0]  desc_fill_number;
    wire [95:0]  desc_fill_data;
    wire         desc_fill_keep;
    wire         fill_valid;
    wire [3:0]   fill_queue;
    wire [95:0]  fill_data;

    // Head write port
    wire         head_wr_valid;
    wire [3:0]   head_wr_queue;
    wire [2:0]   head_wr_engine;
    wire [127:0] head_wr_op;
    wire         head_wr_desc_pending;
    wire [3:0]   head_wr_wait_valid;
    wire [43:0]  head_wr_wait_counter;
    wire [63:0]  head_wr_wait_target;

    // Heads, select and dispatch
    wire [15:0]   head_valid;
    wire [15:0]   head_desc_pending;
    wire [15:0]   head_waiting;
    wire [47:0]   head_engine;
    wire [2047:0] head_op;
    wire [15:0]   blocked;
    wire [15:0]   take_queue;
    wire [7:0]    take_engine;
    wire          grant_valid;
    wire [3:0]    grant_queue;
    wire [2:0]    grant_engine;
    wire [7:0]    dispatch_load;
    wire [127:0]  dispatch_op;

    // Stations and event table
    wire [7:0]   port_valid;
    wire [87:0]  port_counter;
    wire [7:0]   port_room_one;
    wire [7:0]   port_room_two;
    wire [7:0]   credit_returned;

    // Wait pool and event table
    wire [3:0]   probe_valid;
    wire [27:0]  probe_word;
    wire [7:0]   probe_lane;
    wire [3:0]   probe_grant;
    wire [3:0]   bcast_valid;
    wire [27:0]  bcast_word;
    wire [7:0]   bcast_lane;
    wire [63:0]  bcast_value;

    // Wait pool and parser
    wire         pool_room;
    wire [63:0]  wait_known;
    wire         parse_valid;
    wire         parse_drop;
    wire [15:0]  retry;

    // ------------------------------------------------------------------
    // APB BRIDGE AND CSR
    // ------------------------------------------------------------------

    apb_bridge u_bridge (
        .pclk       (pclk),
        .prst_n     (apb_rst_n),
        .paddr      (apb_paddr),
        .psel       (apb_psel),
        .penable    (apb_penable),
        .pwrite     (apb_pwrite),
        .pwdata     (apb_pwdata),
        .prdata     (apb_prdata),
        .pready     (apb_pready),
        .pslverr    (apb_pslverr),
        .irq_out    (irq),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .core_ready (core_ready),
        .irq_in     (csr_irq),
        .req_valid  (req_valid),
        .req_addr   (req_addr),
        .req_write  (req_write),
        .req_wdata  (req_wdata),
        .resp_valid (resp_valid),
        .resp_rdata (resp_rdata),
        .resp_err   (resp_err)
    );

    csr u_csr (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .req_valid         (req_valid),
        .req_addr          (req_addr),
        .req_write         (req_write),
        .req_wdata         (req_wdata),
        .resp_valid        (resp_valid),
        .resp_rdata        (resp_rdata),
        .resp_err          (resp_err),
        .enable            (enable),
        .clear_pulse       (clear_pulse),
        .ring_base         (ring_base),
        .ring_size         (ring_size),
        .ring_tail         (ring_tail),
        .desc_base         (desc_base),
        .ring_head         (ring_head),
        .staged_count      (staged_count),
        .halted            (halted),
        .qerr_set          (qerr_set),
        .fetch_idle        (fetch_idle),
        .parser_busy       (parser_busy),
        .uc_wr_valid       (uc_wr_valid),
        .uc_wr_addr        (uc_wr_addr),
        .uc_wr_data        (uc_wr_data),
        .desc_inv_pulse    (desc_inv_pulse),
        .head_valid        (head_valid),
        .head_waiting      (head_waiting),
        .head_desc_pending (head_desc_pending),
        .retry             (retry),
        .credit_count      (credit_count),
        .credit_wr_valid   (credit_wr_valid),
        .credit_wr_engine  (credit_wr_engine),
        .credit_wr_value   (credit_wr_value),
        .evt_rd_valid      (evt_rd_valid),
        .evt_rd_index      (evt_rd_index),
        .evt_rd_done       (evt_rd_done),
        .evt_rd_value      (evt_rd_value),
        .irq               (csr_irq)
    );

    // ------------------------------------------------------------------
    // FRONT END
    // ------------------------------------------------------------------

    fetch u_fetch (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .core_ready       (core_ready),
        .scan_en          (scan_en),
        .enable           (enable),
        .clear_pulse      (clear_pulse),
        .desc_inv_pulse   (desc_inv_pulse),
        .ring_base        (ring_base),
        .ring_size        (ring_size),
        .ring_tail        (ring_tail),
        .desc_base        (desc_base),
        .ring_head        (ring_head),
        .staged_count     (staged_count),
        .halted           (halted),
        .qerr_set         (qerr_set),
        .fetch_idle       (fetch_idle),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_arid         (axi_arid),
        .axi_arlen        (axi_arlen),
        .axi_arsize       (axi_arsize),
        .axi_arburst      (axi_arburst),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rid          (axi_rid),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast),
        .stage_wr_valid   (stage_wr_valid),
        .stage_wr_queue   (stage_wr_queue),
        .stage_wr_line    (stage_wr_line),
        .stage_wr_bank    (stage_wr_bank),
        .stage_wr_data    (stage_wr_data),
        .stage_done_valid (stage_done_valid),
        .stage_done_queue (stage_done_queue),
        .stage_done_count (stage_done_count),
        .stage_level      (stage_level),
        .stage_accept     (stage_accept),
        .staged_ready     (staged_ready),
        .read_bank        (read_bank),
        .read_slot        (read_slot),
        .fill_incoming    (fill_incoming),
        .consume_valid    (consume_valid),
        .consume_queue    (consume_queue),
        .desc_req_valid   (desc_req_valid),
        .desc_req_queue   (desc_req_queue),
        .desc_req_number  (desc_req_number),
        .desc_fill_valid  (desc_fill_valid),
        .desc_fill_queue  (desc_fill_queue),
        .desc_fill_number (desc_fill_number),
        .desc_fill_data   (desc_fill_data),
        .desc_fill_keep   (desc_fill_keep)
    );

    staging u_staging (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .core_ready    (core_ready),
        .scan_en       (scan_en),
        .wr_valid      (stage_wr_valid),
        .wr_queue      (stage_wr_queue),
        .wr_line       (stage_wr_line),
        .wr_bank       (stage_wr_bank),
        .wr_data       (stage_wr_data),
        .done_valid    (stage_done_valid),
        .done_queue    (stage_done_queue),
        .done_count    (stage_done_count),
        .level         (stage_level),
        .accept        (stage_accept),
        .blocked_valid (stage_blocked_valid),
        .blocked_bank  (stage_blocked_bank),
        .write_due     (stage_write_due),
        .rd_bank       (stage_rd_bank),
        .rd_row        (stage_rd_row),
        .rd_data       (stage_rd_data)
    );

    // Only retried parses read one staging bank without end, so at 64 slots the hold is tied off.
    generate
        if (NUM_WAIT_SLOTS < 64) begin : g_pick_hold
            assign pick_hold = stage_write_due;
        end else begin : g_no_pick_hold
            assign pick_hold = 1'b0;
        end
    endgenerate

    parser u_parser (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .core_ready           (core_ready),
        .scan_en              (scan_en),
        .enable               (enable),
        .parser_busy          (parser_busy),
        .head_valid           (head_valid),
        .staged_ready         (staged_ready),
        .read_bank            (read_bank),
        .read_slot            (read_slot),
        .fill_incoming        (fill_incoming),
        .stage_rd_bank        (stage_rd_bank),
        .stage_rd_row         (stage_rd_row),
        .stage_rd_data        (stage_rd_data),
        .blocked_valid        (stage_blocked_valid),
        .blocked_bank         (stage_blocked_bank),
        .write_due            (pick_hold),
        .pool_room            (pool_room),
        .wait_known           (wait_known),
        .parse_valid          (parse_valid),
        .parse_drop           (parse_drop),
        .lookup_valid         (lookup_valid),
        .lookup_number        (lookup_number),
        .desc_hit             (desc_hit),
        .desc_data            (desc_data),
        .desc_use_valid       (desc_use_valid),
        .desc_use_queue       (desc_use_queue),
        .head_wr_valid        (head_wr_valid),
        .head_wr_queue        (head_wr_queue),
        .head_wr_engine       (head_wr_engine),
        .head_wr_op           (head_wr_op),
        .head_wr_desc_pending (head_wr_desc_pending),
        .head_wr_wait_valid   (head_wr_wait_valid),
        .head_wr_wait_counter (head_wr_wait_counter),
        .head_wr_wait_target  (head_wr_wait_target),
        .consume_valid        (consume_valid),
        .consume_queue        (consume_queue),
        .uc_wr_valid          (uc_wr_valid),
        .uc_wr_addr           (uc_wr_addr),
        .uc_wr_data           (uc_wr_data)
    );

    desc_cache u_desc (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .desc_inv_pulse   (desc_inv_pulse),
        .lookup_valid     (lookup_valid),
        .lookup_number    (lookup_number),
        .desc_hit         (desc_hit),
        .desc_data        (desc_data),
        .desc_use_valid   (desc_use_valid),
        .desc_use_queue   (desc_use_queue),
        .desc_req_valid   (desc_req_valid),
        .desc_req_queue   (desc_req_queue),
        .desc_req_number  (desc_req_number),
        .desc_fill_valid  (desc_fill_valid),
        .desc_fill_queue  (desc_fill_queue),
        .desc_fill_number (desc_fill_number),
        .desc_fill_data   (desc_fill_data),
        .desc_fill_keep   (desc_fill_keep),
        .fill_valid       (fill_valid),
        .fill_queue       (fill_queue),
        .fill_data        (fill_data)
    );

    // ------------------------------------------------------------------
    // HEADS, WAITS AND EVENTS
    // ------------------------------------------------------------------

    heads u_heads (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .core_ready           (core_ready),
        .scan_en              (scan_en),
        .parser_busy          (parser_busy),
        .parse_valid          (parse_valid),
        .head_wr_valid        (head_wr_valid),
        .head_wr_queue        (head_wr_queue),
        .head_wr_engine       (head_wr_engine),
        .head_wr_op           (head_wr_op),
        .head_wr_desc_pending (head_wr_desc_pending),
        .fill_valid           (fill_valid),
        .fill_queue           (fill_queue),
        .fill_data            (fill_data),
        .take_queue           (take_queue),
        .blocked              (blocked),
        .head_valid           (head_valid),
        .head_desc_pending    (head_desc_pending),
        .head_waiting         (head_waiting),
        .head_engine          (head_engine),
        .head_op              (head_op)
    );

    wait_pool #(
        .NUM_WAIT_SLOTS (NUM_WAIT_SLOTS)
    ) u_pool (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .core_ready           (core_ready),
        .parser_busy          (parser_busy),
        .scan_en              (scan_en),
        .head_wr_valid        (head_wr_valid),
        .head_wr_queue        (head_wr_queue),
        .head_wr_wait_valid   (head_wr_wait_valid),
        .head_wr_wait_counter (head_wr_wait_counter),
        .head_wr_wait_target  (head_wr_wait_target),
        .parse_drop           (parse_drop),
        .staged_ready         (staged_ready),
        .ucode_write          (uc_wr_valid),
        .bcast_valid          (bcast_valid),
        .bcast_word           (bcast_word),
        .bcast_lane           (bcast_lane),
        .bcast_value          (bcast_value),
        .probe_valid          (probe_valid),
        .probe_word           (probe_word),
        .probe_lane           (probe_lane),
        .probe_grant          (probe_grant),
        .blocked              (blocked),
        .pool_room            (pool_room),
        .wait_known           (wait_known),
        .retry                (retry)
    );

    event_table u_events (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .core_ready    (core_ready),
        .port_valid    (port_valid),
        .port_counter  (port_counter),
        .port_room_one (port_room_one),
        .port_room_two (port_room_two),
        .probe_valid   (probe_valid),
        .probe_word    (probe_word),
        .probe_lane    (probe_lane),
        .probe_grant   (probe_grant),
        .bcast_valid   (bcast_valid),
        .bcast_word    (bcast_word),
        .bcast_lane    (bcast_lane),
        .bcast_value   (bcast_value),
        .evt_rd_valid  (evt_rd_valid),
        .evt_rd_index  (evt_rd_index),
        .evt_rd_done   (evt_rd_done),
        .evt_rd_value  (evt_rd_value)
    );

    // ------------------------------------------------------------------
    // SELECT AND DISPATCH
    // ------------------------------------------------------------------

    select u_select (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .head_valid        (head_valid),
        .head_desc_pending (head_desc_pending),
        .head_engine       (head_engine),
        .blocked           (blocked),
        .credit_count      (credit_count),
        .take_queue        (take_queue),
        .take_engine       (take_engine),
        .grant_valid       (grant_valid),
        .grant_queue       (grant_queue),
        .grant_engine      (grant_engine)
    );

    dispatch u_dispatch (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .core_ready       (core_ready),
        .take_engine      (take_engine),
        .credit_return    (credit_returned),
        .credit_wr_valid  (credit_wr_valid),
        .credit_wr_engine (credit_wr_engine),
        .credit_wr_value  (credit_wr_value),
        .grant_valid      (grant_valid),
        .grant_queue      (grant_queue),
        .grant_engine     (grant_engine),
        .head_op          (head_op),
        .credit_count     (credit_count),
        .dispatch_load    (dispatch_load),
        .dispatch_op      (dispatch_op)
    );

    // ------------------------------------------------------------------
    // PORT STATIONS
    // ------------------------------------------------------------------

    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_station
            port_station u_station (
                .clk             (clk),
                .rst_n           (core_rst_n),
                .core_ready      (core_ready),
                .scan_en         (scan_en),
                .sig_valid       (sig_valid[e]),
                .sig_event       (sig_event[11*e +: 11]),
                .sig_ready       (sig_ready[e]),
                .cred_return     (cred_return[e]),
                .disp_valid      (disp_valid[e]),
                .disp_cmd        (disp_cmd[128*e +: 128]),
                .signal_valid    (port_valid[e]),
                .signal_counter  (port_counter[11*e +: 11]),
                .room_one        (port_room_one[e]),
                .room_two        (port_room_two[e]),
                .credit_returned (credit_returned[e]),
                .dispatch_load   (dispatch_load[e]),
                .dispatch_op     (dispatch_op)
            );
        end
    endgenerate

endmodule
