`timescale 1ns/1ps

module tb_oarlock;

  import oarlock_model_pkg::*;

  // PORTS
  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic [11:0]  apb_paddr = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = 0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire  [7:0]   disp_valid;
  wire  [1023:0] disp_cmd;
  logic [7:0]   cred_return = 0;
  logic [7:0]   sig_valid = 0;
  logic [87:0]  sig_event = 0;
  wire  [7:0]   sig_ready;
  wire          axi_arvalid;
  logic         axi_arready = 0;
  wire  [39:0]  axi_araddr;
  wire  [4:0]   axi_arid;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  logic         axi_rvalid = 0;
  wire          axi_rready;
  logic [127:0] axi_rdata = 0;
  logic [4:0]   axi_rid = 0;
  logic [1:0]   axi_rresp = 0;
  logic         axi_rlast = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  oarlock dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .irq(irq),
    .disp_valid(disp_valid), .disp_cmd(disp_cmd), .cred_return(cred_return),
    .sig_valid(sig_valid), .sig_event(sig_event), .sig_ready(sig_ready),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr), .axi_arid(axi_arid),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rid(axi_rid),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Other pool sizes, for make bench-sizes only
`ifdef WAIT_SLOTS
  defparam dut.NUM_WAIT_SLOTS = `WAIT_SLOTS;
`endif

  // REGISTER MAP
  localparam bit [11:0] ID            = 12'h000;
  localparam bit [11:0] BRIDGE_STATUS = 12'h004;
  localparam bit [11:0] CTRL          = 12'h010;
  localparam bit [11:0] STATUS        = 12'h014;
  localparam bit [11:0] IRQ_MASK      = 12'h018;
  localparam bit [11:0] DESC_BASE_LO  = 12'h020;
  localparam bit [11:0] DESC_BASE_HI  = 12'h024;
  localparam bit [11:0] UC_ADDR       = 12'h028;
  localparam bit [11:0] UC_DATA_LO    = 12'h02C;
  localparam bit [11:0] UC_DATA_HI    = 12'h030;
  localparam bit [11:0] EVT_INDEX     = 12'h034;
  localparam bit [11:0] EVT_VALUE     = 12'h038;

  function automatic bit [11:0] credit_reg(int engine);
    return 12'h040 + 12'(4 * engine);
  endfunction

  function automatic bit [11:0] ring_reg(int q, int offset);
    return 12'h100 + 12'(32 * q) + 12'(offset);
  endfunction

  localparam int RING_BASE_LO = 'h00;
  localparam int RING_BASE_HI = 'h04;
  localparam int RING_SIZE    = 'h08;
  localparam int RING_TAIL    = 'h0C;
  localparam int RING_HEAD    = 'h10;
  localparam int QSTATUS      = 'h14;

  // MICROCODE IMAGE
  localparam int UC_WAIT_DESC  = 'h00;   // one wait, signal, descriptor
  localparam int UC_DESC       = 'h08;   // signal, descriptor
  localparam int UC_TWO_WAITS  = 'h10;   // two waits, signal
  localparam int UC_FOUR_WAITS = 'h18;   // format W, four waits, signal
  localparam int UC_ONE_WAIT   = 'h20;   // one wait, signal
  localparam int UC_PLAIN      = 'h28;   // nothing but OPT
  localparam int UC_W_ONE_WAIT = 'h30;   // format W, one wait, signal
  localparam int UC_SIGNAL     = 'h38;   // signal only
  localparam int UC_CHAIN3     = 'h40;
  localparam int UC_CHAIN2W    = 'h44;
  localparam int UC_CHAIN4     = 'h48;
  localparam int UC_CHAIN4B    = 'h4C;
  localparam int UC_CHAIN_JUMP = 'hFD;

  // CLOCKS
  real period_ns = 1.066667;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.066667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is started at an odd offset so that its edges wander against clk.
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RANDOM NUMBERS
  // An own generator keeps the runs repeatable when the simulator reseeds its own.
  bit [31:0] rng_state = 32'h2545_F491;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  oarlock_model model;
  string test_name = "";
  bit verbose = 0;

  // CORE RESET STATE
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = 0;
  int     reset_epoch = 0;

  // AXI SLAVE
  axi_burst axi_queue [$];
  axi_burst axi_active;
  bit       axi_presenting = 0;
  int       axi_beat = 0;
  int       axi_latency = 4;
  int       axi_jitter = 0;
  int       axi_ar_ready_pct = 100;
  int       axi_r_gap_pct = 0;
  bit       axi_interleave = 0;
  bit       axi_hold_desc = 0;
  bit       record_ars = 0;
  int       ar_log [$];                // arid of each AR taken while record_ars is set
  int       error_cmd_queue = -1;
  int       error_cmd_beat = 0;
  int       error_desc_queue = -1;
  longint   error_cycle = 0;
  longint   desc_beat_cycle = 0;       // last descriptor beat taken
  bit       ar_waiting = 0;
  longint   ar_present_cycle = 0;
  bit [39:0] ar_addr_seen = 0;
  bit [4:0] ar_id_seen = 0;
  bit [7:0] ar_len_seen = 0;
  bit [2:0] ar_size_seen = 0;
  bit [1:0] ar_burst_seen = 0;

  // ENGINES
  longint   engine_due [8][$];
  bit       engine_sig [8][$];
  int       engine_counter [8][$];
  int       engine_delay_min = 8;
  int       engine_delay_max = 24;
  bit       engine_hold [8];
  int       engine_allow [8];
  longint   credit_return_cycle [8];   // last cycle with cred_return high

  // SIGNAL SOURCES
  int       sigq [8][$];
  int       ramp_counter [8];
  longint   ramp_left [8];
  bit       ramp_flip [8];       // alternate with the counter of complementary word and lane, same bank
  int       sig_gap_pct = 0;
  bit       sig_presenting [8];
  int       sig_current [8];
  bit       sig_from_ramp [8];
  longint   sig_accept_cycle [8];
  longint   sig_accepted [8];

  // SOFTWARE VIEW OF THE RINGS
  bit [15:0] sw_tail [16];
  bit [15:0] sw_head [16];
  longint    planned [2048];

  // MICROCODE
  bit [63:0] uc_image [256];
  bit        uc_image_valid [256];

  initial begin
    for (int e = 0; e < 8; e++) begin
      engine_hold[e] = 0;
      engine_allow[e] = 0;
      ramp_counter[e] = 0;
      ramp_left[e] = 0;
      ramp_flip[e] = 0;
      sig_presenting[e] = 0;
      sig_current[e] = 0;
      sig_from_ramp[e] = 0;
      sig_accept_cycle[e] = 0;
      sig_accepted[e] = 0;
    end
    for (int q = 0; q < 16; q++) begin
      sw_tail[q] = 0;
      sw_head[q] = 0;
    end
    for (int c = 0; c < 2048; c++)
      planned[c] = 0;
    for (int a = 0; a < 256; a++) begin
      uc_image[a] = 0;
      uc_image_valid[a] = 0;
    end
  end

  // CLK-SIDE COMPONENTS
  function automatic void flush_core_side();
    axi_queue.delete();
    axi_active = null;
    axi_presenting = 0;
    ar_waiting = 0;
    for (int e = 0; e < 8; e++) begin
      engine_due[e].delete();
      engine_sig[e].delete();
      engine_counter[e].delete();
      engine_allow[e] = 0;
      sigq[e].delete();
      ramp_left[e] = 0;
      sig_presenting[e] = 0;
    end
    error_cmd_queue = -1;
    error_desc_queue = -1;
  endfunction

  function automatic int pick_burst();
    bit seen [32];
    int options [$];
    for (int i = 0; i < 32; i++)
      seen[i] = 0;
    for (int i = 0; i < axi_queue.size(); i++) begin
      axi_burst b;
      b = axi_queue[i];
      if (seen[b.id])
        continue;
      seen[b.id] = 1;
      if (b.ready_cycle <= cycle && !(b.is_desc && axi_hold_desc))
        options.push_back(i);
    end
    if (options.size() == 0)
      return -1;
    if (axi_interleave)
      return options[random_range(0, options.size() - 1)];
    return options[0];
  endfunction

  task automatic drive_core_inputs();
    cred_return = 0;
    if (!rst_n) begin
      flush_core_side();
      axi_arready = 0;
      axi_rvalid = 0;
      axi_rlast = 0;
      sig_valid = 0;
      return;
    end

    // AXI
    axi_arready = random_range(0, 99) < axi_ar_ready_pct;
    if (!axi_presenting) begin
      int pick;
      pick = -1;
      if (random_range(0, 99) >= axi_r_gap_pct) begin
        if (axi_active != null && !axi_interleave)
          pick = -2;
        else
          pick = pick_burst();
      end
      if (pick >= 0)
        axi_active = axi_queue[pick];
      if (pick != -1 && axi_active != null) begin
        axi_presenting = 1;
        axi_beat = axi_active.next_beat;
      end
    end
    if (axi_presenting) begin
      axi_rvalid = 1;
      axi_rdata = axi_active.data[axi_beat];
      axi_rid = 5'(axi_active.id);
      axi_rresp = axi_active.resp[axi_beat];
      axi_rlast = axi_beat == axi_active.len;
    end else begin
      axi_rvalid = 0;
      axi_rlast = 0;
      axi_rdata = random128();
    end

    // ENGINES
    for (int e = 0; e < 8; e++) begin
      if (engine_due[e].size() == 0 || engine_due[e][0] > cycle)
        continue;
      if (engine_hold[e] && engine_allow[e] == 0)
        continue;
      if (engine_hold[e])
        engine_allow[e]--;
      cred_return[e] = 1;
      if (engine_sig[e][0])
        sigq[e].push_back(engine_counter[e][0]);
      void'(engine_due[e].pop_front());
      void'(engine_sig[e].pop_front());
      void'(engine_counter[e].pop_front());
    end

    // SIGNAL PORTS
    for (int p = 0; p < 8; p++) begin
      if (!sig_presenting[p] && random_range(0, 99) >= sig_gap_pct) begin
        if (sigq[p].size() > 0) begin
          sig_presenting[p] = 1;
          sig_current[p] = sigq[p][0];
          sig_from_ramp[p] = 0;
        end else if (ramp_left[p] > 0) begin
          sig_presenting[p] = 1;
          sig_current[p] = ramp_counter[p];
          sig_from_ramp[p] = 1;
        end
      end
      sig_valid[p] = sig_presenting[p];
      sig_event[11 * p +: 11] = sig_presenting[p] ? 11'(sig_current[p]) : 11'(random32());
    end
  endtask

  function automatic bit in_reset_window();
    if (!rst_n)
      return cycle > rst_fall_cycle;
    return cycle <= rst_rise_cycle + 127;
  endfunction

  task automatic sample_core_outputs();
    int valid_count;
    if (cycle < 4)
      return;
    if (scan_out !== 16'd0)
      bench_fail($sformatf("cycle %0d: scan_out is %04x with test_mode 0", cycle, scan_out));
    if (in_reset_window()) begin
      if (disp_valid !== 8'd0 || sig_ready !== 8'd0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
        bench_fail($sformatf("cycle %0d: core in reset but disp_valid %02x sig_ready %02x arvalid %0d rready %0d",
                             cycle, disp_valid, sig_ready, axi_arvalid, axi_rready));
    end
    if (!rst_n)
      return;

    // DISPATCH
    valid_count = $countones(disp_valid);
    if (valid_count > 1)
      bench_fail($sformatf("cycle %0d: %0d engines receive an operation in one cycle (%02x)", cycle, valid_count,
                           disp_valid));
    for (int e = 0; e < 8; e++) begin
      if (disp_valid[e]) begin
        bit [127:0] op;
        longint due;
        op = disp_cmd[128 * e +: 128];
        void'(model.on_dispatch(e, op, cycle));
        due = cycle + longint'(random_range(engine_delay_min, engine_delay_max));
        if (engine_due[e].size() > 0 && engine_due[e][$] > due)
          due = engine_due[e][$];
        engine_due[e].push_back(due);
        engine_sig[e].push_back(op[27]);
        engine_counter[e].push_back(int'(op[26:16]));
      end
    end
    for (int e = 0; e < 8; e++)
      if (cred_return[e]) begin
        model.on_credit_return(e);
        credit_return_cycle[e] = cycle;
      end

    // SIGNALS
    for (int p = 0; p < 8; p++) begin
      if (sig_valid[p] && sig_ready[p]) begin
        model.on_signal(sig_current[p], cycle);
        if (sig_from_ramp[p]) begin
          ramp_left[p]--;
          if (ramp_flip[p])
            ramp_counter[p] ^= 'h7FC;
        end else
          void'(sigq[p].pop_front());
        sig_presenting[p] = 0;
        sig_accept_cycle[p] = cycle;
        sig_accepted[p]++;
      end
    end

    // AXI READ ADDRESS
    if (ar_waiting) begin
      if (!axi_arvalid || axi_araddr != ar_addr_seen || axi_arid != ar_id_seen || axi_arlen != ar_len_seen ||
          axi_arsize != ar_size_seen || axi_arburst != ar_burst_seen)
        bench_fail($sformatf("cycle %0d: AR changed or dropped before arready", cycle));
    end else if (axi_arvalid) begin
      ar_present_cycle = cycle;
    end
    if (axi_arvalid && axi_arready) begin
      axi_burst b;
      b = model.on_ar(axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, ar_present_cycle, cycle);
      if (record_ars)
        ar_log.push_back(int'(axi_arid));
      b.ready_cycle = cycle + 1 + longint'(axi_latency) + longint'(random_range(0, axi_jitter));
      if (!b.is_desc && !b.discard && b.queue == error_cmd_queue && error_cmd_beat <= b.len) begin
        b.resp[error_cmd_beat] = 2'b10;
        error_cmd_queue = -1;
      end
      if (b.is_desc && b.queue == error_desc_queue) begin
        b.resp[0] = 2'b10;
        error_desc_queue = -1;
      end
      axi_queue.push_back(b);
      ar_waiting = 0;
    end else if (axi_arvalid) begin
      ar_waiting = 1;
      ar_addr_seen = axi_araddr;
      ar_id_seen = axi_arid;
      ar_len_seen = axi_arlen;
      ar_size_seen = axi_arsize;
      ar_burst_seen = axi_arburst;
    end

    // AXI READ DATA
    if (axi_rvalid && axi_rready) begin
      if (axi_active.resp[axi_beat][1])
        error_cycle = cycle;
      if (axi_active.is_desc)
        desc_beat_cycle = cycle;
      model.on_beat(axi_active, axi_beat, cycle);
      axi_active.next_beat++;
      axi_presenting = 0;
      if (axi_active.next_beat > axi_active.len) begin
        foreach (axi_queue[i])
          if (axi_queue[i] == axi_active) begin
            axi_queue.delete(i);
            break;
          end
        axi_active = null;
      end else if (axi_interleave) begin
        axi_active = null;
      end
    end
  endtask

  always @(negedge clk) begin
    drive_core_inputs();
    #(period_ns / 4.0);
    sample_core_outputs();
  end

  // PCLK-SIDE CHECKS
  int     presetn_edges = 0;
  // Held low from time 0, presetn has no falling edge, so its synchronizer clears only at the first pclk
  // edge and the bridge registers at the second. A later APB reset clears the synchronizer at once.
  int     presetn_settle = 2;
  longint presetn_rise_cycle = 0;

  always @(posedge pclk) begin
    if (!presetn)
      presetn_edges <= presetn_edges + 1;
    else
      presetn_edges <= 0;
  end

  always @(negedge pclk) begin
    #2.5;
    if (presetn_edges >= presetn_settle && !presetn) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0 || irq !== 1'b0)
        bench_fail($sformatf("cycle %0d: APB reset but pready %0d pslverr %0d prdata %08x irq %0d", cycle,
                             apb_pready, apb_pslverr, apb_prdata, irq));
    end else if (presetn && cycle > presetn_rise_cycle + 80 && cycle > 60 && model.irq_settled(cycle)) begin
      if (irq !== model.irq_expected())
        bench_fail($sformatf("cycle %0d: irq is %0d, expected %0d (AXI_ERR %0d UC_ERR %0d IRQ_MASK %0d)", cycle, irq,
                             model.irq_expected(), model.axi_err, model.uc_err, model.irq_mask));
    end
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit aligned,
                              output bit [31:0] rdata, output bit err, output bit abandoned,
                              output longint start, output longint finish, output int access_cycles);
    abandoned = 0;
    err = 0;
    rdata = 0;
    access_cycles = 0;
    if (!aligned)
      @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
    start = cycle;
    model.apb_begin(write, addr, wdata, cycle);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    if (presetn) begin
      apb_penable = 1;
      forever begin
        access_cycles++;
        #2.5;
        if (!presetn)
          break;
        if (apb_pready) begin
          rdata = apb_prdata;
          err = apb_pslverr;
          break;
        end
        if (access_cycles > 400)
          bench_fail($sformatf("APB %s of 0x%03x started in cycle %0d never completed", write ? string'("write") : string'("read"),
                               addr, start));
        @(negedge pclk);
        if (!presetn)
          break;
      end
    end
    finish = cycle;
    if (!presetn) begin
      apb_psel = 0;
      apb_penable = 0;
      abandoned = 1;
      model.apb_abandon(write, addr, wdata, cycle);
    end
  endtask

  // The transfer ends at the next edge; the select drops at the negedge after it.
  task automatic apb_finish();
    if (!apb_psel)
      return;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit aligned,
                            output bit [31:0] rdata, output bit err, output bit abandoned, output bit checked);
    longint start, finish, evt_low, evt_high;
    int access, counter;
    counter = int'(model.evt_index);
    evt_low = model.count_before(counter, cycle - SIGNAL_FLIGHT_CYCLES);
    apb_transfer(write, addr, wdata, aligned, rdata, err, abandoned, start, finish, access);
    checked = 0;
    if (!abandoned) begin
      evt_high = model.count[counter];
      checked = model.apb_check(write, addr, wdata, rdata, err, start, finish, access, evt_low, evt_high);
    end
    apb_finish();
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit err, abandoned, checked;
    reg_access(1, addr, data, 1, rdata, err, abandoned, checked);
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit err, abandoned, checked;
    reg_access(0, addr, 0, 1, data, err, abandoned, checked);
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      bench_fail($sformatf("cycle %0d: %s reads %08x, expected %08x under mask %08x", cycle, what, data, value, mask));
  endtask

  task automatic ctrl_write(input bit enable, input bit clear, input bit desc_inv);
    reg_write(CTRL, {29'd0, desc_inv, clear, enable});
  endtask

  // SEQUENCING HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    while (cycle < rst_rise_cycle + 135)
      @(negedge clk);
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(BRIDGE_STATUS, data);
      if (data[0])
        return;
    end
    bench_fail($sformatf("cycle %0d: CORE_READY still 0 long after the core reset ended", cycle));
  endtask

  function automatic void software_reset();
    for (int q = 0; q < 16; q++) begin
      sw_tail[q] = 0;
      sw_head[q] = 0;
    end
    for (int c = 0; c < 2048; c++)
      planned[c] = 0;
  endfunction

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 0;
    rst_fall_cycle = cycle;
    reset_epoch++;
    model.reset_asserted(cycle);
    software_reset();
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1;
    rst_rise_cycle = cycle;
    model.reset_released(cycle);
  endtask

  task automatic core_reset_pulse(input int length);
    assert_core_reset();
    repeat (length - 1) @(negedge clk);
    release_core_reset();
  endtask

  longint apb_reset_dispatches = 0;
  longint apb_reset_fall_cycle = 0;

  task automatic apb_reset_pulse(input int length);
    longint first;
    @(negedge pclk);
    presetn_settle = 1;
    presetn = 0;
    apb_reset_fall_cycle = cycle;
    first = model.dispatched;
    repeat (length) @(negedge pclk);
    presetn = 1;
    presetn_rise_cycle = cycle;
    model.apb_release = cycle;
    apb_reset_dispatches = model.dispatched - first;
  endtask

  task automatic bench_start();
    rst_n = 0;
    presetn = 0;
    model.reset_asserted(0);
    repeat (48) @(negedge clk);
    @(negedge pclk);
    presetn = 1;
    presetn_rise_cycle = cycle;
    model.apb_release = cycle;
    repeat (3) @(negedge clk);
    rst_n = 1;
    rst_rise_cycle = cycle;
    model.reset_released(cycle);
    wait_core_ready();
    reg_expect(ID, 32'h4F43_0100, 32'hFFFF_FFFF, "ID");
  endtask

  // MICROCODE
  function automatic void set_word(int address, bit [63:0] word);
    uc_image[address] = word;
    uc_image_valid[address] = 1;
  endfunction

  function automatic void build_ucode_image();
    for (int e = 0; e < 8; e++) begin
      set_word(UC_WAIT_DESC + e,  microword(0, 1, 0, 4'b0001, 1, 1, e, 16'h0100 + 16'(e)));
      set_word(UC_DESC + e,       microword(0, 1, 0, 4'b0000, 1, 1, e, 16'h0200 + 16'(e)));
      set_word(UC_TWO_WAITS + e,  microword(0, 1, 0, 4'b0011, 1, 0, e, 16'h0300 + 16'(e)));
      set_word(UC_FOUR_WAITS + e, microword(0, 1, 1, 4'b1111, 1, 0, e, 16'h0400 + 16'(e)));
      set_word(UC_ONE_WAIT + e,   microword(0, 1, 0, 4'b0001, 1, 0, e, 16'h0500 + 16'(e)));
      set_word(UC_PLAIN + e,      microword(0, 1, 0, 4'b0000, 0, 0, e, 16'h0600 + 16'(e)));
      set_word(UC_W_ONE_WAIT + e, microword(0, 1, 1, 4'b0001, 1, 0, e, 16'h0700 + 16'(e)));
      set_word(UC_SIGNAL + e,     microword(0, 1, 0, 4'b0000, 1, 0, e, 16'h0800 + 16'(e)));
    end
    // Fields accumulate, so FMT and ENG of the first words must not show.
    set_word(UC_CHAIN3 + 0, microword(UC_CHAIN3 + 1, 0, 1, 4'b0001, 0, 0, 7, 16'h0001));
    set_word(UC_CHAIN3 + 1, microword(UC_CHAIN3 + 2, 0, 1, 4'b0000, 1, 0, 6, 16'h0010));
    set_word(UC_CHAIN3 + 2, microword(0, 1, 0, 4'b0011, 0, 1, 5, 16'h8100));
    set_word(UC_CHAIN2W + 0, microword(UC_CHAIN2W + 1, 0, 0, 4'b0011, 1, 0, 1, 16'h0F00));
    set_word(UC_CHAIN2W + 1, microword(0, 1, 1, 4'b1101, 0, 0, 2, 16'h00F0));
    set_word(UC_CHAIN4 + 0, microword(UC_CHAIN4 + 1, 0, 0, 4'b0000, 0, 0, 0, 16'h1000));
    set_word(UC_CHAIN4 + 1, microword(UC_CHAIN4 + 2, 0, 0, 4'b0000, 0, 0, 0, 16'h0200));
    set_word(UC_CHAIN4 + 2, microword(UC_CHAIN4 + 3, 0, 0, 4'b0000, 1, 0, 0, 16'h0030));
    set_word(UC_CHAIN4 + 3, microword(0, 1, 0, 4'b0000, 0, 0, 3, 16'h0004));
    set_word(UC_CHAIN4B + 0, microword(UC_CHAIN4B + 1, 0, 0, 4'b0000, 0, 0, 0, 16'h2000));
    set_word(UC_CHAIN4B + 1, microword(UC_CHAIN4B + 2, 0, 0, 4'b0000, 0, 0, 0, 16'h0400));
    set_word(UC_CHAIN4B + 2, microword(UC_CHAIN4B + 3, 0, 0, 4'b0000, 0, 0, 0, 16'h0050));
    set_word(UC_CHAIN4B + 3, microword(0, 1, 0, 4'b0000, 1, 0, 6, 16'h0006));
    // A chain that runs up to the last address and jumps back to 0x50.
    set_word(UC_CHAIN_JUMP + 0, microword(UC_CHAIN_JUMP + 1, 0, 0, 4'b0000, 0, 0, 0, 16'h4000));
    set_word(UC_CHAIN_JUMP + 1, microword(UC_CHAIN_JUMP + 2, 0, 0, 4'b0001, 0, 0, 0, 16'h0800));
    set_word(UC_CHAIN_JUMP + 2, microword(8'h50, 0, 0, 4'b0000, 1, 0, 0, 16'h0090));
    set_word(8'h50, microword(0, 1, 0, 4'b0000, 0, 1, 4, 16'h000A));
  endfunction

  task automatic load_ucode(input int first, input int last);
    reg_write(UC_ADDR, 32'(first));
    for (int a = first; a <= last; a++) begin
      if (!uc_image_valid[a])
        bench_fail($sformatf("bench: microword 0x%02x is not in the image", a));
      reg_write(UC_DATA_LO, uc_image[a][31:0]);
      reg_write(UC_DATA_HI, uc_image[a][63:32]);
    end
  endtask

  task automatic load_standard_ucode();
    load_ucode(UC_WAIT_DESC, UC_SIGNAL + 7);
  endtask

  task automatic load_chains();
    load_ucode(UC_CHAIN3, UC_CHAIN3 + 2);
    load_ucode(UC_CHAIN2W, UC_CHAIN2W + 1);
    load_ucode(UC_CHAIN4, UC_CHAIN4B + 3);
    load_ucode(UC_CHAIN_JUMP, 8'hFF);
    load_ucode(8'h50, 8'h50);
  endtask

  // RINGS AND COMMANDS
  task automatic config_queue(input int q, input bit [39:0] base, input int size);
    reg_write(ring_reg(q, RING_BASE_LO), base[31:0]);
    if (base[39:32] != 0 || model.ring_base[q][39:32] != 0)
      reg_write(ring_reg(q, RING_BASE_HI), {24'd0, base[39:32]});
    reg_write(ring_reg(q, RING_SIZE), 32'(size));
  endtask

  task automatic put_command(input int q, input bit [127:0] bits);
    bit [31:0] data;
    int entries;
    longint deadline;
    entries = 1 << model.ring_size[q];
    deadline = cycle + 30000;
    while (32'(16'(sw_tail[q] - sw_head[q])) >= 32'(entries)) begin
      reg_read(ring_reg(q, RING_HEAD), data);
      sw_head[q] = data[15:0];
      if (32'(16'(sw_tail[q] - sw_head[q])) >= 32'(entries))
        wait_cycles(20);
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: ring of queue %0d never made room:%s", cycle, q, model.stuck_report()));
    end
    model.dram_write(model.ring_addr(q, int'(sw_tail[q])), bits);
    sw_tail[q]++;
  endtask

  task automatic ring(input int q);
    reg_write(ring_reg(q, RING_TAIL), {16'd0, sw_tail[q]});
  endtask

  task automatic set_credits(input int engine, input int credits);
    reg_write(credit_reg(engine), 32'(credits));
  endtask

  function automatic bit [34:0] tag(int q, int k);
    return {3'b101, 4'(q), 16'(k), 12'(random32())};
  endfunction

  function automatic bit core_side_idle();
    if (model.outstanding() != 0 || axi_queue.size() != 0 || axi_presenting)
      return 0;
    for (int e = 0; e < 8; e++)
      if (engine_due[e].size() != 0 || sigq[e].size() != 0 || sig_presenting[e] || ramp_left[e] != 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(input int limit, input string what);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (!core_side_idle()) begin
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: %s did not drain:%s", cycle, what, model.stuck_report()));
      @(negedge clk);
    end
  endtask

  task automatic wait_dispatched(input int q, input longint target, input int limit, input string what);
    longint deadline;
    deadline = cycle + longint'(limit);
    while (model.dispatched_queue[q] < target) begin
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: %s: queue %0d dispatched %0d of %0d:%s", cycle, what, q,
                             model.dispatched_queue[q], target, model.stuck_report()));
      @(negedge clk);
    end
  endtask

  task automatic wait_head_waiting(input int q, input string what);
    bit [31:0] data;
    for (int poll = 0; poll < 30; poll++) begin
      reg_read(ring_reg(q, QSTATUS), data);
      if (data[8] && data[9])
        return;
    end
    bench_fail($sformatf("cycle %0d: %s: queue %0d head never shown waiting on events (QSTATUS %08x):%s", cycle,
                         what, q, data, model.stuck_report()));
  endtask

  // Every register that the model can predict exactly once all traffic has drained.
  task automatic check_quiet(input int first_queue, input int last_queue);
    bit [31:0] expected;
    expected = {model.qerr, 12'd0, 1'b1, 1'b0, model.uc_err, model.axi_err};
    wait_cycles(int'(SETTLE_CYCLES));
    reg_expect(STATUS, expected, 32'hFFFF_FFFF, "STATUS when idle");
    for (int q = first_queue; q <= last_queue; q++) begin
      reg_expect(ring_reg(q, QSTATUS), {20'd0, model.halted[q], 11'd0}, 32'hFFFF_FFFF,
                 $sformatf("QSTATUS[%0d] when idle", q));
      reg_expect(ring_reg(q, RING_HEAD), {16'd0, model.ring_tail[q]}, 32'hFFFF_FFFF,
                 $sformatf("RING_HEAD[%0d] when idle", q));
    end
    for (int e = 0; e < 8; e++)
      reg_expect(credit_reg(e), 32'(model.credit_expected(e)), 32'hFFFF_FFFF,
                 $sformatf("CREDIT[%0d] when idle", e));
    // Counters 0 to 3 sit at word 0 and lane 0 of banks 0 to 3, where an idle bank pipeline rests.
    for (int c = 0; c < 4; c++) begin
      reg_write(EVT_INDEX, c);
      reg_expect(EVT_VALUE, 32'(16'(model.count[c])), 32'hFFFF_FFFF, $sformatf("EVT_VALUE of counter %0d when idle", c));
    end
  endtask

  task automatic signal(input int port, input int counter);
    sigq[port].push_back(counter);
  endtask

  function automatic int counter_in_bank(int bank, int from);
    int c;
    c = from;
    while (counter_bank(c) != bank)
      c++;
    return c;
  endfunction

  // WORKLOAD
  function automatic int family_counter(int family, int q);
    case (family)
      0: return 4 * q;
      1: return 256 + 16 * q;
      default: return 1024 + 64 * q;
    endcase
  endfunction

  // Command k of queue q signals its family's counter of q and waits for the commands of queue q + 1 in the
  // same family that lie more than lag entries behind it.
  task automatic workload_commands(input int first, input int last, input int lag);
    for (int q = 0; q < 16; q++)
      for (int k = first; k < last; k++) begin
        int family, m, target;
        family = k % 3;
        m = k - lag;
        target = m > family ? (m - 1 - family) / 3 + 1 : 0;
        put_command(q, command_d(UC_WAIT_DESC + (q + k) % 8, family_counter(family, q), 4 * q + k % 4,
                                 family_counter(family, (q + 1) % 16), target, int'(random32()), int'(random32()),
                                 35'(random128())));
      end
  endtask

  // Heads park without credits while staging fills, then every engine gets 12 credits. The window opens
  // once the first returns have come back.
  task automatic workload_window(input int length, input string figure);
    longint start, dispatched_before;
    real rate;
    for (int e = 0; e < 8; e++)
      if (model.credit_expected(e) != 0)
        set_credits(e, 0);
    for (int q = 0; q < 16; q++)
      ring(q);
    wait_cycles(1500);
    for (int e = 0; e < 8; e++)
      set_credits(e, 12);
    wait_cycles(500);

    start = cycle;
    dispatched_before = model.dispatched;
    model.dispatch_cycles.delete();
    model.record_dispatches = 1;
    wait_cycles(length);
    model.record_dispatches = 0;
    for (int i = 1; i < model.dispatch_cycles.size(); i++)
      if (model.dispatch_cycles[i] != model.dispatch_cycles[i - 1] + 1)
        $display("workload: %s: no dispatch in cycles %0d to %0d", figure, model.dispatch_cycles[i - 1] + 1,
                 model.dispatch_cycles[i] - 1);
    rate = real'(model.dispatched - dispatched_before) / real'(cycle - start);
    $display("FIGURE %s %.4f", figure, rate);
    $display("workload: %s: %0d operations in the %0d-cycle window from cycle %0d", figure,
             model.dispatched - dispatched_before, cycle - start, start);
    drain(20000, "workload");
  endtask

  task automatic test_workload();
    int cold, steady, lag;
    cold = 450;
    steady = 330;
    lag = 24;
    axi_latency = 24;
    engine_delay_min = 16;
    engine_delay_max = 48;
    bench_start();
    build_ucode_image();
    load_ucode(UC_WAIT_DESC, UC_WAIT_DESC + 7);
    reg_write(DESC_BASE_LO, 32'h2000_0000);
    reg_write(DESC_BASE_HI, 32'h01);
    for (int n = 0; n < 64; n++)
      model.write_desc(n, random128(), cycle);
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h02_0000_0000 + 40'(q) * 40'h4000, 9);
    ctrl_write(1, 0, 0);

    // COLD START
    // Every descriptor is used for the first time, 48 of them while the credits ramp up.
    workload_commands(0, cold, lag);
    workload_window(5000, "dispatch_per_cycle_cold");

    // STEADY STATE
    // The same 64 descriptors, now cached, and the engines' credits have been used and returned. The
    // numbering goes on, so the counters keep their lag across the drain.
    workload_commands(cold, cold + steady, lag);
    workload_window(4000, "dispatch_per_cycle");
    check_quiet(0, 15);
  endtask

  // LATENCY
  task automatic test_latency();
    int worst;
    bench_start();
    build_ucode_image();
    load_ucode(UC_WAIT_DESC, UC_WAIT_DESC + 7);
    load_ucode(UC_ONE_WAIT, UC_ONE_WAIT + 7);
    reg_write(DESC_BASE_LO, 32'h0040_0000);
    for (int n = 0; n < 16; n++)
      model.write_desc(n, random128(), cycle);
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0010_0000 + 40'(q) * 40'h1000, 4);
    for (int e = 0; e < 8; e++)
      set_credits(e, 4);
    ctrl_write(1, 0, 0);
    axi_latency = 2;
    worst = 0;
    for (int s = 0; s < 16; s++) begin
      int q, e, port, counter, opc, latency;
      longint previous;
      q = s;
      e = s % 8;
      port = (3 * s + 1) % 8;
      counter = 300 + 37 * s;
      opc = s < 8 ? UC_ONE_WAIT + e : UC_WAIT_DESC + e;
      if (s >= 8) begin
        // Bring the descriptor in first, so that the measured head has it present.
        put_command(q, command_d(opc, 1800 + s, s, counter, int'(model.count[counter]), 0, 0, tag(q, 0)));
        ring(q);
        wait_dispatched(q, 1, 2000, "latency warm-up");
      end
      put_command(q, command_d(opc, 1800 + s, s, counter, int'(model.count[counter]) + 1, 0, 0, tag(q, 1)));
      ring(q);
      wait_head_waiting(q, "latency");
      drain_signals_and_engines();
      wait_cycles(40);
      previous = model.dispatched_queue[q];
      signal(port, counter);
      wait_dispatched(q, previous + 1, 200, "latency");
      latency = int'(model.last_dispatch_cycle[q] - sig_accept_cycle[port]);
      $display("latency: queue %0d engine %0d port %0d counter %0d bank %0d: %0d cycles", q, e, port, counter,
               counter_bank(counter), latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE release_latency_cycles %0d", worst);
    if (worst > 8)
      bench_fail($sformatf("release latency %0d cycles, above the limit of 8", worst));
    if (worst != 6)
      $display("note: release latency %0d cycles, where the specification gives 6", worst);
    drain(5000, "latency");
    check_quiet(0, 15);
  endtask

  task automatic drain_signals_and_engines();
    longint deadline;
    deadline = cycle + 2000;
    forever begin
      bit busy;
      busy = 0;
      for (int e = 0; e < 8; e++)
        if (engine_due[e].size() != 0 || sigq[e].size() != 0 || sig_presenting[e])
          busy = 1;
      if (!busy)
        break;
      if (cycle > deadline)
        bench_fail("engines never went idle");
      @(negedge clk);
    end
  endtask

  // RATES
  task automatic measure_interval(input int first, input int last, input real limit, input string what,
                                  input string source = "specification");
    real interval;
    if (model.dispatch_cycles.size() <= last)
      bench_fail($sformatf("%s: only %0d dispatches recorded", what, model.dispatch_cycles.size()));
    interval = real'(model.dispatch_cycles[last] - model.dispatch_cycles[first]) / real'(last - first);
    $display("rates: %s: %.3f cycles per operation (%s %.1f)", what, interval, source, limit);
    if (interval > limit + 0.001)
      bench_fail($sformatf("%s: %.3f cycles per operation, the %s gives %.1f", what, interval, source, limit));
  endtask

  task automatic test_rates();
    int wait_pool [4][$];
    int sig_counters [$], probe_counters [$];
    longint credits_done;
    int first, last;
    real rate;
    bench_start();
    build_ucode_image();
    load_ucode(UC_WAIT_DESC, UC_ONE_WAIT + 7);
    reg_write(DESC_BASE_LO, 32'h0080_0000);
    for (int n = 0; n < 4; n++)
      model.write_desc(n, random128(), cycle);
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0100_0000 + 40'(q) * 40'h10000, 10);
    for (int e = 0; e < 8; e++)
      set_credits(e, 16);
    ctrl_write(1, 0, 0);
    axi_latency = 6;
    engine_delay_min = 8;
    engine_delay_max = 12;

    // ONE QUEUE, NO WAITS
    // Signals and probes are kept in separate banks, so the figures are those of the queue alone.
    for (int c = 900; sig_counters.size() < 5; c++)
      if (counter_bank(c) == 0)
        sig_counters.push_back(c);
    for (int c = 520; probe_counters.size() < 6; c++)
      if (counter_bank(c) != 0)
        probe_counters.push_back(c);
    for (int k = 0; k < 4; k++)
      put_command(0, command_d(UC_DESC + k, 900, k, 0, 0, 0, 0, tag(0, k)));
    ring(0);
    drain(3000, "descriptor warm-up");
    model.dispatch_cycles.delete();
    model.record_dispatches = 1;
    for (int k = 0; k < 80; k++)
      put_command(0, command_d(UC_DESC + k % 8, sig_counters[k % 5], k % 4, 0, 0, 0, 0, tag(0, k)));
    ring(0);
    drain(4000, "single queue without waits");
    measure_interval(16, 79, 4.0, "one queue without waits");

    // ONE QUEUE, ONE MET WAIT
    model.dispatch_cycles.delete();
    for (int k = 0; k < 80; k++)
      put_command(1, command_d(UC_WAIT_DESC + k % 8, sig_counters[k % 5], k % 4, probe_counters[k % 6], 0, 0, 0,
                               tag(1, k)));
    ring(1);
    drain(6000, "single queue with one met wait");
    measure_interval(16, 79, 7.0, "one queue with one met wait");

    // ONE QUEUE, TWO MET WAITS IN ONE BANK
    // The bank takes one probe a cycle, so the second probe wins it one cycle after the first and the queue
    // is granted every 8 cycles. Heads on unmet waits in banks 1 to 3 hold the slots below the queue's two:
    // four heads of four waits take slots 0 to 15 and eleven heads of one wait slots 16 to 26. The one-wait
    // heads are released from the last, so the second wait steps down from slot 28 to slot 17. It never lies
    // above the slot that bank 0's pick took last, so every pick of it wraps round.
    begin
      int bank_zero [$], holders [$], holder_counter [16];
      holders = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11};
      for (int c = 540; bank_zero.size() < 6; c++)
        if (counter_bank(c) == 0)
          bank_zero.push_back(c);
      for (int q = 12; q < 16; q++) begin
        int c [4];
        for (int j = 0; j < 4; j++)
          c[j] = counter_in_bank(1 + (q + j) % 3, 1200 + 16 * (q - 12) + 4 * j);
        put_command(q, command_w(UC_FOUR_WAITS + q % 8, 1190, c[0], int'(model.count[c[0]]) + 1, c[1],
                                 int'(model.count[c[1]]) + 1, c[2], int'(model.count[c[2]]) + 1, c[3],
                                 int'(model.count[c[3]]) + 1, 1'b0));
        ring(q);
        wait_head_waiting(q, "four-wait head below the measured queue");
      end
      foreach (holders[i]) begin
        int q;
        q = holders[i];
        holder_counter[q] = counter_in_bank(1 + i % 3, 1264 + 4 * i);
        put_command(q, command_d(UC_ONE_WAIT + q % 8, 1190, 0, holder_counter[q],
                                 int'(model.count[holder_counter[q]]) + 1, 0, 0, tag(q, 80)));
        ring(q);
        wait_head_waiting(q, "one-wait head below the measured queue");
      end
      for (int held = holders.size(); held >= 0; held--) begin
        longint done;
        done = model.dispatched_queue[2];
        model.dispatch_cycles.delete();
        for (int k = 0; k < 6; k++)
          put_command(2, command_d(UC_TWO_WAITS + k % 8, probe_counters[k % 6], 0, bank_zero[k % 6], 0,
                                   bank_zero[(k + 3) % 6], 0, tag(2, 6 * held + k)));
        ring(2);
        wait_dispatched(2, done + 6, 400, "single queue with two met waits in one bank");
        measure_interval(1, 5, 8.0, $sformatf("one queue with two met waits in one bank, the second in slot %0d",
                                              17 + held), "pipeline");
        if (held > 0) begin
          int q;
          q = holders[held - 1];
          done = model.dispatched_queue[q];
          signal(q % 8, holder_counter[q]);
          wait_dispatched(q, done + 1, 100, "one-wait head below the measured queue");
        end
      end
      for (int q = 12; q < 16; q++)
        for (int j = 0; j < 4; j++)
          signal(j, counter_in_bank(1 + (q + j) % 3, 1200 + 16 * (q - 12) + 4 * j));
      drain(2000, "heads below the measured queue");
    end

    // FORMAT W, FOUR WAITS, SIXTEEN QUEUES
    for (int b = 0; b < 4; b++)
      for (int c = 600; c < 760; c++)
        if (counter_bank(c) == b)
          wait_pool[b].push_back(c);
    for (int e = 0; e < 8; e++)
      set_credits(e, 0);
    for (int q = 0; q < 16; q++) begin
      for (int k = 0; k < 60; k++) begin
        int pick [4];
        for (int b = 0; b < 4; b++)
          pick[b] = wait_pool[b][random_range(0, wait_pool[b].size() - 1)];
        put_command(q, command_w(UC_FOUR_WAITS + (q + k) % 8, 1100 + 5 * q, pick[0], 0, pick[1], 0, pick[2], 0,
                                 pick[3], 0, k[0]));
      end
      ring(q);
    end
    wait_cycles(1500);
    model.dispatch_cycles.delete();
    for (int e = 0; e < 8; e++)
      set_credits(e, 8);
    credits_done = cycle;
    drain(8000, "format W stream");
    first = 0;
    while (model.dispatch_cycles[first] < credits_done + 20)
      first++;
    last = first + 500;
    if (last >= model.dispatch_cycles.size() - 16)
      bench_fail("format W stream: too few operations after the credits were loaded");
    rate = real'(last - first) / real'(model.dispatch_cycles[last] - model.dispatch_cycles[first]);
    $display("rates: format W four-wait stream over 16 queues: %.3f operations per cycle (at least 0.7)", rate);
    if (rate < 0.7)
      bench_fail($sformatf("format W stream: %.3f operations per cycle, the specification gives at least 0.7", rate));
    model.record_dispatches = 0;

    // ONE PORT, ONE BANK
    drain_signals_and_engines();
    begin
      int bank_two [$], bank_five [$];
      longint start;
      for (int c = 1300; c < 1500; c++) begin
        if (counter_bank(c) == 0)
          bank_two.push_back(c);
        if (counter_bank(c) == 1)
          bank_five.push_back(c);
      end
      for (int k = 0; k < 200; k++) begin
        signal(2, bank_two[k % bank_two.size()]);
        signal(5, bank_five[(3 * k) % bank_five.size()]);
      end
      start = cycle;
      drain_signals_and_engines();
      for (int p = 2; p <= 5; p += 3) begin
        $display("rates: 200 signals on port %0d to one idle bank took %0d cycles", p, sig_accept_cycle[p] - start);
        if (sig_accept_cycle[p] - start > 200 + 8)
          bench_fail($sformatf("port %0d sending to an idle bank took %0d cycles for 200 signals", p,
                               sig_accept_cycle[p] - start));
      end
    end
    drain(3000, "rates");

    // FULL POOL
    pool_rate();
    check_quiet(0, 15);
  endtask

  // Eight heads of four waits on counters that nothing signals take 32 slots, and queues 8 to 15 stream
  // commands of one wait each on their own counter, which their engine signals. A stream command waits for
  // the command 16 entries ahead of it in its queue, long dispatched by then, so it is met when parsed. At
  // 32 slots every parse of the streams finds the pool full and is dropped, at 64 none is. The rate is
  // taken over 1,600 operations of the streams.
  task automatic pool_rate();
    int counter [16], lag, count, window;
    longint start, first, earlier [16], rung [16];
    real rate;
    lag = 16;
    count = 320;
    window = 1600;
    fill_pool(0, 1600, "full pool under streams");
    for (int e = 0; e < 8; e++)
      set_credits(e, 0);
    for (int q = 8; q < 16; q++) begin
      int base;
      counter[q] = counter_in_bank(q % 4, 1700 + 8 * (q - 8));
      base = int'(model.count[counter[q]]);
      rung[q] = model.dispatched_queue[q];
      for (int k = 0; k < count; k++)
        put_command(q, command_d(UC_ONE_WAIT + q % 8, counter[q], 0, counter[q], base + (k >= lag ? k - lag + 1 : 0),
                                 0, 0, tag(q, 900 + k)));
      ring(q);
    end
    wait_cycles(1000);
    for (int e = 0; e < 8; e++)
      set_credits(e, 12);
    wait_cycles(300);

    start = cycle;
    first = model.dispatched;
    for (int q = 0; q < 16; q++)
      earlier[q] = model.dispatched_queue[q];
    while (model.dispatched < first + window) begin
      if (cycle > start + 20 * window)
        bench_fail($sformatf("cycle %0d: streams beside a full pool: %0d of %0d operations:%s", cycle,
                             model.dispatched - first, window, model.stuck_report()));
      @(negedge clk);
    end
    for (int q = 0; q < 8; q++)
      if (model.dispatched_queue[q] != earlier[q])
        bench_fail($sformatf("queue %0d of the full pool dispatched with its waits unmet", q));
    rate = real'(window) / real'(cycle - start);
    $display("FIGURE pool_full_dispatch_per_cycle %.4f", rate);
    $display("rates: eight queues of one-wait commands beside a pool held by eight four-wait heads: %0d operations in %0d cycles",
             window, cycle - start);
    for (int q = 8; q < 16; q++)
      wait_dispatched(q, rung[q] + count, 20 * window, "streams beside a full pool");
    for (int q = 0; q < 8; q++)
      release_pool_head(q, 1600 + 4 * q);
    drain(3000, "full pool under streams");
  endtask

  // WAITS
  int edge_partner [2] = '{17, 5};

  // Blockers in bank 1 alternate with commands that wait on counter, ahead of its value by the given
  // count. Each blocker is released by one signal and counter gets one signal at an offset from it, so
  // the allocation and the probe of the next command fall before, on and after the stages of that
  // signal. That one signal must release the command.
  task automatic allocation_sweep(input int q, input int counter, input int ahead);
    int blocker, sig_counter, first, last;
    longint base, value;
    first = -4;
    last = 12;
    blocker = counter_in_bank(1, 1940);
    sig_counter = counter_in_bank(3, 1940);
    base = model.dispatched_queue[q];
    value = model.count[counter];
    for (int offset = first; offset <= last; offset++) begin
      int i;
      i = offset - first;
      put_command(q, command_d(UC_ONE_WAIT + 2, sig_counter, 0, blocker, int'(model.count[blocker]) + 1 + i, 0, 0,
                               tag(q, 2 * i)));
      put_command(q, command_d(UC_ONE_WAIT + 2, sig_counter, 0, counter, int'(value) + i + ahead, 0, 0,
                               tag(q, 2 * i + 1)));
    end
    ring(q);
    wait_head_waiting(q, "allocation sweep");
    for (int offset = first; offset <= last; offset++) begin
      int i;
      i = offset - first;
      wait_cycles(24);
      if (offset < 0) begin
        signal(0, counter);
        wait_cycles(-offset);
        signal(1, blocker);
      end else begin
        signal(1, blocker);
        wait_cycles(offset);
        signal(0, counter);
      end
      wait_dispatched(q, base + 2 * i + 2, 120, $sformatf("counter %0d target %0d ahead, signal at offset %0d", counter,
                                                          ahead, offset));
    end
    drain(1000, "allocation sweep");
  endtask

  // The first queue's wait is met at its probe and the slot clears, but no credit lets it go. The
  // second queue's wait then takes the same slot, with a target one signal ahead.
  task automatic slot_reuse(input int first_queue, input int second_queue, input int counter);
    bit [31:0] data;
    int engine;
    longint earlier [2];
    engine = 3;
    earlier[0] = model.dispatched_queue[first_queue];
    earlier[1] = model.dispatched_queue[second_queue];
    set_credits(engine, 0);
    put_command(first_queue, command_d(UC_ONE_WAIT + engine, 1950, 0, counter, int'(model.count[counter]), 0, 0,
                                       tag(first_queue, 500)));
    ring(first_queue);
    for (int poll = 0; poll < 30; poll++) begin
      reg_read(ring_reg(first_queue, QSTATUS), data);
      if (data[8] && !data[9])
        break;
    end
    if (!data[8] || data[9])
      bench_fail($sformatf("cycle %0d: queue %0d head with a met wait never left the pool (QSTATUS %08x)", cycle,
                           first_queue, data));
    put_command(second_queue, command_d(UC_ONE_WAIT + engine, 1951, 0, counter, int'(model.count[counter]) + 1, 0, 0,
                                        tag(second_queue, 500)));
    ring(second_queue);
    wait_head_waiting(second_queue, "slot reuse");
    set_credits(engine, 2);
    wait_dispatched(first_queue, earlier[0] + 1, 20, "head whose slot was reused, once a credit is loaded");
    wait_cycles(60);
    if (model.dispatched_queue[second_queue] != earlier[1])
      bench_fail("slot reuse: the second queue was released with its wait unmet");
    reg_expect(ring_reg(second_queue, QSTATUS), 32'h0000_0300, 32'h0000_0F00, "QSTATUS of the second queue");
    signal(4, counter);
    wait_dispatched(second_queue, earlier[1] + 1, 100, "second queue after its signal");
    drain(1000, "slot reuse");
    set_credits(engine, 8);
  endtask

  task automatic test_waits();
    int counter_a, counter_b, counter_c, counter_d;
    longint done [16];
    bench_start();
    build_ucode_image();
    load_ucode(UC_TWO_WAITS, UC_ONE_WAIT + 7);
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0200_0000 + 40'(q) * 40'h1000, 6);
    for (int e = 0; e < 8; e++)
      set_credits(e, 8);
    ctrl_write(1, 0, 0);
    axi_latency = 3;
    engine_delay_min = 4;
    engine_delay_max = 12;

    // RANDOM WAITS, SIGNALS IN ANY ORDER
    begin
      int needed [$];
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < 6; k++) begin
          int kind, c [4], t [4];
          for (int i = 0; i < 4; i++) begin
            c[i] = 200 + random_range(0, 47);
            t[i] = int'(planned[c[i]]) + random_range(0, 3);
            for (longint n = planned[c[i]]; n < longint'(t[i]); n++)
              needed.push_back(c[i]);
            if (longint'(t[i]) > planned[c[i]])
              planned[c[i]] = longint'(t[i]);
          end
          kind = random_range(0, 2);
          if (kind == 0)
            put_command(q, command_d(UC_ONE_WAIT + q % 4, 1500 + q, 0, c[0], t[0], 0, 0, tag(q, k)));
          else if (kind == 1)
            put_command(q, command_d(UC_TWO_WAITS + q % 4, 1500 + q, 0, c[0], t[0], c[1], t[1], tag(q, k)));
          else
            put_command(q, command_w(UC_FOUR_WAITS + q % 4, 1500 + q, c[0], t[0], c[1], t[1], c[2], t[2], c[3], t[3],
                                     1'b1));
        end
        ring(q);
      end
      wait_cycles(300);
      while (needed.size() > 0) begin
        int pick;
        pick = random_range(0, needed.size() - 1);
        signal(random_range(4, 7), needed[pick]);
        needed.delete(pick);
        wait_cycles(random_range(0, 12));
      end
      drain(5000, "random waits");
    end

    // PROBES RACING UPDATES
    // The second command is parsed a few cycles after the first is released; its counter is signalled
    // at every offset around that parse.
    for (int offset = -4; offset <= 20; offset++) begin
      int q, blocker, racer;
      q = 8 + (offset + 4) % 8;
      blocker = 1600 + (offset + 4);
      racer = 1700 + 3 * (offset + 4);
      put_command(q, command_d(UC_ONE_WAIT + 0, 1900, 0, blocker, int'(model.count[blocker]) + 1, 0, 0, tag(q, 0)));
      put_command(q, command_d(UC_ONE_WAIT + 1, 1901, 0, racer, int'(model.count[racer]) + 1, 0, 0, tag(q, 1)));
      if (offset % 3 == 0)
        put_command(q, command_d(UC_TWO_WAITS + 2, 1902, 0, racer, int'(model.count[racer]) + 2, racer,
                                 int'(model.count[racer]) + 2, tag(q, 2)));
      ring(q);
      wait_head_waiting(q, "probe race");
      wait_cycles(20);
      if (offset < 0) begin
        signal(1, racer);
        wait_cycles(-offset);
        signal(0, blocker);
      end else begin
        signal(0, blocker);
        wait_cycles(offset);
        signal(1, racer);
      end
      if (offset % 3 == 0) begin
        signal(2, racer);
      end
      drain(1000, $sformatf("probe race at offset %0d", offset));
    end

    // TWO WAITS ON ONE COUNTER
    begin
      int c;
      c = 1750;
      put_command(0, command_d(UC_TWO_WAITS + 3, 1910, 0, c, int'(model.count[c]) + 2, c, int'(model.count[c]) + 4,
                               tag(0, 100)));
      put_command(0, command_d(UC_TWO_WAITS + 3, 1910, 0, c, int'(model.count[c]) + 5, c, int'(model.count[c]) + 5,
                               tag(0, 101)));
      ring(0);
      for (int k = 0; k < 5; k++) begin
        wait_cycles(60);
        signal(4, c);
      end
      drain(1000, "two waits on one counter");
    end

    // WAITS ON ONE BANK
    begin
      int c [4];
      c[0] = counter_in_bank(0, 1760);
      c[1] = counter_in_bank(0, c[0] + 1);
      c[2] = counter_in_bank(0, c[1] + 1);
      c[3] = counter_in_bank(0, c[2] + 1);
      put_command(1, command_w(UC_FOUR_WAITS + 1, 1911, c[0], int'(model.count[c[0]]) + 1, c[1],
                               int'(model.count[c[1]]) + 2, c[2], int'(model.count[c[2]]) + 1, c[3],
                               int'(model.count[c[3]]) + 1, 1'b0));
      ring(1);
      wait_cycles(100);
      signal(5, c[3]);
      signal(6, c[1]);
      signal(7, c[0]);
      wait_cycles(50);
      signal(4, c[2]);
      wait_cycles(50);
      signal(4, c[1]);
      drain(1000, "waits on one bank");
    end

    // READ OF A WORD AT THE EDGE OF ITS WRITE
    // Signals to 0, x and 0 in consecutive cycles on one port of an idle bank 0. The third reads word 0
    // at the edge at which the first is written, so its value must come from the retire stage.
    foreach (edge_partner[i]) begin
      signal(0, 0);
      signal(0, edge_partner[i]);
      signal(0, 0);
      drain_signals_and_engines();
      wait_cycles(10);
      reg_write(EVT_INDEX, 0);
      reg_expect(EVT_VALUE, 32'(16'(model.count[0])), 32'hFFFF_FFFF, "counter 0 after signals 0, x, 0");
      reg_write(EVT_INDEX, edge_partner[i]);
      reg_expect(EVT_VALUE, 32'(16'(model.count[edge_partner[i]])), 32'hFFFF_FFFF,
                 $sformatf("counter %0d after signals 0, %0d, 0", edge_partner[i], edge_partner[i]));
    end

    // PROBE AND ALLOCATION AROUND A SIGNAL
    allocation_sweep(6, 0, 1);
    allocation_sweep(7, 17, 0);
    allocation_sweep(6, 17, 1);

    // SLOT REUSED WHILE ITS OWNER WAITS FOR A CREDIT
    slot_reuse(0, 1, 0);

    // COUNTER WRAP AND THE WINDOW EDGE
    for (int q = 0; q < 16; q++)
      done[q] = model.dispatched_queue[q];
    counter_a = counter_in_bank(0, 1800);
    counter_b = counter_in_bank(1, 1800);
    counter_c = counter_in_bank(2, 1800);
    counter_d = counter_in_bank(3, 1800);

    // Exactly 2^15 - 1 ahead: met when the counter reaches it, not before.
    put_command(12, command_d(UC_ONE_WAIT + 0, 1920, 0, counter_d, int'(model.count[counter_d] + 32767), 0, 0,
                              tag(12, 0)));
    ring(12);
    wait_head_waiting(12, "window edge");

    // Held in staging behind a blocked head while its counter runs 2^15 - 1 past the target.
    if (model.count[counter_c] != 0)
      bench_fail("bench: the counter of the held command must start at 0");
    put_command(11, command_d(UC_ONE_WAIT + 3, 1927, 0, 1952, int'(model.count[1952]) + 1, 0, 0, tag(11, 0)));
    put_command(11, command_d(UC_ONE_WAIT + 3, 1927, 0, counter_c, 0, 0, 0, tag(11, 1)));
    ring(11);
    wait_head_waiting(11, "blocker ahead of a held command");
    ramp(4, counter_a, 65528 - model.count[counter_a]);
    ramp(5, counter_b, 32768 - model.count[counter_b]);
    ramp(6, counter_c, 32767 - model.count[counter_c]);
    ramp(7, counter_d, 32770 - model.count[counter_d]);
    while (model.count[counter_d] < 32767)
      @(negedge clk);
    wait_dispatched(12, done[12] + 1, 60, "target 2^15 - 1 ahead, once reached");
    wait_ramps_done("first ramps");
    signal(0, 1952);
    wait_dispatched(11, done[11] + 1, 60, "blocker ahead of a held command");
    begin
      longint released;
      released = model.last_dispatch_cycle[11];
      wait_dispatched(11, done[11] + 2, 20, "command held while its counter passed the target by 2^15 - 1");
      if (model.last_dispatch_cycle[11] - released > 7)
        bench_fail($sformatf("held command dispatched %0d cycles after the one ahead of it, one met wait takes 7",
                             model.last_dispatch_cycle[11] - released));
    end

    // Passed by 2^15 - 1 before the parse: still met.
    put_command(13, command_d(UC_ONE_WAIT + 1, 1921, 0, counter_c, int'(model.count[counter_c] - 32767), 0, 0,
                              tag(13, 0)));
    ring(13);
    wait_dispatched(13, done[13] + 1, 400, "counter 2^15 - 1 past the target");

    // Passed by 2^15 before the parse: not met until the counter comes round.
    put_command(14, command_d(UC_ONE_WAIT + 2, 1922, 0, counter_b, int'(model.count[counter_b] - 32768), 0, 0,
                              tag(14, 0)));
    ring(14);
    wait_head_waiting(14, "counter 2^15 past the target");
    wait_cycles(300);
    ramp(5, counter_b, 65520 - model.count[counter_b]);
    wait_ramps_done("second ramp");
    put_command(15, command_d(UC_ONE_WAIT + 3, 1923, 0, counter_b, 5, 0, 0, tag(15, 0)));
    ring(15);
    wait_head_waiting(15, "target across the wrap");
    ramp(5, counter_b, 16);
    wait_ramps_done("ramp to the wrap");
    wait_dispatched(14, done[14] + 1, 60, "counter come round to a target it had passed by 2^15");
    if (model.dispatched_queue[15] != done[15])
      bench_fail("target 5 released at counter 0");
    ramp(5, counter_b, 5);
    wait_ramps_done("ramp past the wrap");
    wait_dispatched(15, done[15] + 1, 60, "target 5 across the wrap");

    // Targets on both sides of the wrap, one signal at a time.
    put_command(8, command_d(UC_ONE_WAIT + 0, 1924, 0, counter_a, 16'hFFFA, 0, 0, tag(8, 0)));
    put_command(9, command_d(UC_ONE_WAIT + 1, 1925, 0, counter_a, 16'h0000, 0, 0, tag(9, 0)));
    put_command(10, command_d(UC_ONE_WAIT + 2, 1926, 0, counter_a, 16'h0002, 0, 0, tag(10, 0)));
    ring(8);
    ring(9);
    ring(10);
    wait_head_waiting(10, "targets around the wrap");
    for (int k = 0; k < 12; k++) begin
      signal(4, counter_a);
      wait_cycles(40);
    end
    drain(1000, "targets around the wrap");
    check_quiet(0, 15);
  endtask

  task automatic ramp(input int port, input int counter, input longint count);
    ramp_counter[port] = counter;
    ramp_left[port] = count;
  endtask

  task automatic wait_ramps_done(input string what);
    longint start;
    longint longest;
    start = cycle;
    longest = 0;
    for (int p = 0; p < 8; p++)
      if (ramp_left[p] > longest)
        longest = ramp_left[p];
    while (ramp_left[4] + ramp_left[5] + ramp_left[6] + ramp_left[7] != 0) begin
      if (cycle > start + longest + longest / 50 + 100)
        bench_fail($sformatf("cycle %0d: %s: ports sending to separate banks fell behind one signal a cycle", cycle,
                             what));
      @(negedge clk);
    end
  endtask

  // DESCRIPTORS
  task automatic one_command(input int q, input bit [127:0] bits, input string what);
    longint previous;
    previous = model.dispatched_queue[q];
    put_command(q, bits);
    ring(q);
    wait_dispatched(q, previous + 1, 3000, what);
  endtask

  task automatic expect_reads(input int n, input int reads, input string what);
    int seen;
    seen = model.desc_reads.exists(n) ? model.desc_reads[n] : 0;
    if (seen != reads)
      bench_fail($sformatf("%s: descriptor %0d read %0d times, expected %0d", what, n, seen, reads));
  endtask

  task automatic test_desc();
    bit [31:0] data;
    int n1, n2, n3;
    bench_start();
    build_ucode_image();
    load_ucode(UC_WAIT_DESC, UC_DESC + 7);
    reg_write(DESC_BASE_LO, 32'h5000_0000);
    reg_write(DESC_BASE_HI, 32'h0000_0030);
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0300_0000 + 40'(q) * 40'h1000, 5);
    for (int e = 0; e < 8; e++)
      set_credits(e, 8);
    ctrl_write(1, 0, 0);
    axi_latency = 5;

    // MISSES AND FILLS
    for (int n = 0; n < 10; n++)
      model.write_desc(n * 37, random128(), cycle);
    for (int n = 0; n < 10; n++)
      put_command(0, command_d(UC_DESC + n % 8, 100, n * 37, 0, 0, 0, 0, tag(0, n)));
    ring(0);
    drain(3000, "descriptor misses");
    for (int n = 0; n < 10; n++)
      expect_reads(n * 37, 1, "first use");
    for (int n = 0; n < 10; n++)
      put_command(0, command_d(UC_DESC + n % 8, 101, n * 37, 0, 0, 0, 0, tag(0, 10 + n)));
    ring(0);
    drain(3000, "descriptor hits");
    for (int n = 0; n < 10; n++)
      expect_reads(n * 37, 1, "second use");

    // LEAST RECENTLY USED
    n1 = 8'h21;
    n2 = 12'h121;
    n3 = 12'h221;
    model.write_desc(n1, random128(), cycle);
    model.write_desc(n2, random128(), cycle);
    model.write_desc(n3, random128(), cycle);
    one_command(1, command_d(UC_DESC + 1, 110, n1, 0, 0, 0, 0, tag(1, 0)), "LRU n1");
    one_command(1, command_d(UC_DESC + 2, 110, n2, 0, 0, 0, 0, tag(1, 1)), "LRU n2");
    one_command(1, command_d(UC_DESC + 3, 110, n1, 0, 0, 0, 0, tag(1, 2)), "LRU n1 again");
    one_command(1, command_d(UC_DESC + 4, 110, n3, 0, 0, 0, 0, tag(1, 3)), "LRU n3");
    expect_reads(n1, 1, "n1 kept as most recently used");
    expect_reads(n3, 1, "n3 filled into the way of n2");
    one_command(1, command_d(UC_DESC + 5, 110, n1, 0, 0, 0, 0, tag(1, 4)), "LRU n1 third");
    expect_reads(n1, 1, "n1 still cached");
    one_command(1, command_d(UC_DESC + 6, 110, n2, 0, 0, 0, 0, tag(1, 5)), "LRU n2 again");
    expect_reads(n2, 2, "n2 replaced by n3");
    one_command(1, command_d(UC_DESC + 7, 110, n1, 0, 0, 0, 0, tag(1, 6)), "LRU n1 fourth");
    expect_reads(n1, 1, "n1 most recently used before n2");
    one_command(1, command_d(UC_DESC + 0, 110, n3, 0, 0, 0, 0, tag(1, 7)), "LRU n3 again");
    expect_reads(n3, 2, "n3 replaced by n2");

    // TWO QUEUES MISSING ONE DESCRIPTOR
    axi_latency = 300;
    model.write_desc(12'h055, random128(), cycle);
    put_command(2, command_d(UC_DESC + 2, 120, 12'h055, 0, 0, 0, 0, tag(2, 0)));
    put_command(3, command_d(UC_DESC + 3, 121, 12'h055, 0, 0, 0, 0, tag(3, 0)));
    ring(2);
    ring(3);
    drain(2000, "two queues missing one descriptor");
    expect_reads(12'h055, 2, "two commands missing one descriptor");
    axi_latency = 5;
    one_command(4, command_d(UC_DESC + 4, 122, 12'h055, 0, 0, 0, 0, tag(4, 0)), "descriptor in both ways");
    expect_reads(12'h055, 2, "descriptor held after two fills");

    // FILL MEETING A HIT OF ITS SET
    // Set 0x66 holds descriptor 0x066 as its least recently used line. Queue 9 misses a new descriptor of the
    // set, whose data is held back, and queue 10 parses a command that hits 0x066 two cycles after a blocker
    // on a signal has been granted. The fill is let go at a sweep of offsets from that signal. It arrives in
    // the cycle of the hit when its beat is taken in the cycle in which the blocker's disp_valid is high, and
    // it must then go to the way that the hit did not use, so that 0x066 stays cached.
    begin
      int n_hit, n_other, n_new, blocker, aligned;
      n_hit = 12'h066;
      n_other = 'h1F66;
      blocker = 1760;
      aligned = 0;
      model.write_desc(n_hit, random128(), cycle);
      model.write_desc(n_other, random128(), cycle);
      model.write_desc(12'h067, random128(), cycle);
      one_command(10, command_d(UC_DESC + 2, 125, 12'h067, 0, 0, 0, 0, tag(10, 0)), "descriptor of the blockers");
      one_command(10, command_d(UC_DESC + 2, 125, n_hit, 0, 0, 0, 0, tag(10, 1)), "line to be hit");
      one_command(10, command_d(UC_DESC + 2, 125, n_other, 0, 0, 0, 0, tag(10, 2)), "line in the other way");
      for (int offset = 0; offset < 12; offset++) begin
        int hit_reads;
        longint done, granted;
        bit at_hit;
        n_new = 'h2066 + 'h100 * offset;
        model.write_desc(n_new, random128(), cycle);
        hit_reads = model.desc_reads[n_hit];
        done = model.dispatched_queue[10];
        put_command(10, command_d(UC_WAIT_DESC + 3, 126, 12'h067, blocker, int'(model.count[blocker]) + 1, 0, 0,
                                  tag(10, 10 + 2 * offset)));
        put_command(10, command_d(UC_DESC + 4, 127, n_hit, 0, 0, 0, 0, tag(10, 11 + 2 * offset)));
        ring(10);
        wait_head_waiting(10, "blocker ahead of the hit");
        axi_hold_desc = 1;
        put_command(9, command_d(UC_DESC + 1, 128, n_new, 0, 0, 0, 0, tag(9, offset)));
        ring(9);
        while (!model.desc_reads.exists(n_new))
          @(negedge clk);
        wait_cycles(20);
        signal(3, blocker);
        wait_cycles(offset);
        axi_hold_desc = 0;
        wait_dispatched(10, done + 1, 200, "blocker ahead of the hit");
        granted = model.last_dispatch_cycle[10];
        wait_dispatched(10, done + 2, 200, "command that hits beside the fill");
        drain(1000, "fill beside a hit");
        at_hit = desc_beat_cycle == granted;
        if (at_hit)
          aligned++;
        // The hit line again, then the new one, which leaves the hit line least recently used.
        one_command(10, command_d(UC_DESC + 5, 129, n_hit, 0, 0, 0, 0, tag(10, 40 + offset)), "hit line after the fill");
        one_command(10, command_d(UC_DESC + 6, 129, n_new, 0, 0, 0, 0, tag(10, 60 + offset)), "filled line");
        if (at_hit) begin
          expect_reads(n_hit, hit_reads, "line hit in the arrival cycle of a fill to its set");
          expect_reads(n_new, 1, "fill that met a hit of its set");
        end
      end
      $display("desc: %0d of 12 offsets put the fill in the cycle of a hit to its set", aligned);
      if (aligned == 0)
        bench_fail("bench: no offset put the descriptor fill in the cycle of the hit");
    end

    // COMMAND BURSTS AROUND DESCRIPTOR READS
    // Queues 1 and 14 start filling empty staging from deep rings at the same edge, so both ask for a burst at
    // every pick and the command bursts alternate between them. Twelve other queues parse a command that
    // misses at the same time, and the descriptor reads that go first must not move the command round robin.
    // Queue 7 is kept for the error case below, which expects it unused.
    begin
      int bursts [$], reads;
      longint held [16];
      reads = 0;
      for (int q = 2; q < 16; q++) begin
        if (q == 7 || q == 14)
          continue;
        model.write_desc('h5000 + q, random128(), cycle);
        put_command(q, command_d(UC_WAIT_DESC + q % 8, 172, 12'h067, 1770 + q, int'(model.count[1770 + q]) + 1, 0, 0,
                                 tag(q, 300)));
        put_command(q, command_d(UC_DESC + q % 8, 173, 'h5000 + q, 0, 0, 0, 0, tag(q, 301)));
        ring(q);
      end
      for (int q = 2; q < 16; q++)
        if (q != 7 && q != 14)
          wait_head_waiting(q, "blockers ahead of commands that miss");
      wait_cycles(50);
      ctrl_write(0, 0, 0);
      for (int q = 2; q < 16; q++)
        if (q != 7 && q != 14) begin
          held[q] = model.dispatched_queue[q];
          signal(q % 8, 1770 + q);
        end
      for (int q = 2; q < 16; q++)
        if (q != 7 && q != 14)
          wait_dispatched(q, held[q] + 1, 300, "blockers released with the parser stopped");
      config_queue(1, 40'h0380_0000, 8);
      config_queue(14, 40'h0390_0000, 8);
      sw_tail[1] = model.ring_tail[1];
      sw_head[1] = model.ring_tail[1];
      sw_tail[14] = model.ring_tail[14];
      sw_head[14] = model.ring_tail[14];
      for (int k = 0; k < 100; k++) begin
        put_command(1, command_d(UC_DESC + k % 8, 174, 12'h067, 0, 0, 0, 0, tag(1, 300 + k)));
        put_command(14, command_d(UC_DESC + k % 8, 175, 12'h067, 0, 0, 0, 0, tag(14, 300 + k)));
      end
      ring(1);
      ring(14);
      ar_log.delete();
      record_ars = 1;
      ctrl_write(1, 0, 0);
      while (bursts.size() < 24) begin
        @(negedge clk);
        while (ar_log.size() > 0) begin
          int id;
          id = ar_log.pop_front();
          if (id >= 16)
            reads++;
          else if (bursts.size() < 24) begin
            if (bursts.size() > 0 && bursts[$] == id)
              bench_fail($sformatf("queue %0d took two command bursts in a row while queue %0d asked for one, %0d descriptor reads in",
                                   id, id == 1 ? 14 : 1, reads));
            bursts.push_back(id);
          end
        end
      end
      record_ars = 0;
      $display("desc: 24 command bursts alternated between queues 1 and 14 around %0d descriptor reads", reads);
      if (reads < 4)
        bench_fail($sformatf("bench: only %0d descriptor reads came between the command bursts", reads));
      drain(4000, "command bursts around descriptor reads");
    end

    // DESC_INV WITH A FILL IN FLIGHT
    // The fill is released at a sweep of offsets around the DESC_INV write; the command after it must
    // miss and see the rewritten descriptor.
    for (int step = 0; step < 14; step++) begin
      int n;
      longint previous;
      n = 12'h300 + step;
      model.write_desc(n, random128(), cycle);
      axi_hold_desc = 1;
      previous = model.dispatched_queue[5];
      put_command(5, command_d(UC_DESC + 5, 130, n, 0, 0, 0, 0, tag(5, step)));
      ring(5);
      while (!model.desc_reads.exists(n))
        @(negedge clk);
      model.write_desc(n, random128(), cycle);
      fork
        ctrl_write(1, 0, 1);
        begin
          wait_cycles(6 * step);
          axi_hold_desc = 0;
        end
      join
      axi_hold_desc = 0;
      wait_dispatched(5, previous + 1, 2000, "command with its fill in flight at DESC_INV");
      one_command(6, command_d(UC_DESC + 6, 131, n, 0, 0, 0, 0, tag(6, step)), "command after DESC_INV");
      expect_reads(n, 2, "descriptor after DESC_INV");
    end

    // FILL ERROR AND CLEAR
    reg_write(IRQ_MASK, 32'h1);
    model.write_desc(12'h400, random128(), cycle);
    error_desc_queue = 7;
    put_command(7, command_d(UC_DESC + 7, 140, 12'h400, 0, 0, 0, 0, tag(7, 0)));
    put_command(7, command_d(UC_DESC + 0, 141, 12'h400, 0, 0, 0, 0, tag(7, 1)));
    ring(7);
    while (error_desc_queue >= 0)
      @(negedge clk);
    wait_cycles(200);
    if (model.dispatched_queue[7] != 0)
      bench_fail("command dispatched after its descriptor read failed");
    reg_expect(ring_reg(7, QSTATUS), 32'h0000_0500, 32'h0000_0F00, "QSTATUS[7] after a failed descriptor read");
    reg_expect(STATUS, {16'h0080, 16'h0001}, 32'hFFFF_0007, "STATUS after a failed descriptor read");
    if (irq !== 1'b1)
      bench_fail("irq low after a failed descriptor read with IRQ_MASK[0] set");
    ctrl_write(1, 1, 0);
    drain(2000, "descriptor read after CLEAR");
    expect_reads(12'h400, 2, "descriptor read again after CLEAR");
    reg_write(IRQ_MASK, 32'h0);

    // DESC_INV WITH EVERY LINE VALID
    // Descriptors 0x1000 to 0x11FF fill both ways of every set. They are rewritten and invalidated, and
    // each must then be read again.
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 512; n++)
        model.write_desc('h1000 + n, random128(), cycle);
      if (pass == 1)
        ctrl_write(1, 0, 1);
      for (int n = 0; n < 512; n++)
        put_command(n % 16, command_d(UC_DESC + n % 8, 160, 'h1000 + n, 0, 0, 0, 0, tag(n % 16, 1000 * pass + n)));
      for (int q = 0; q < 16; q++)
        ring(q);
      drain(8000, "descriptors in both ways of every set");
    end
    for (int n = 0; n < 512; n++)
      expect_reads('h1000 + n, 2, "descriptor after DESC_INV with every line valid");

    // TABLE ACROSS A 16 MB BOUNDARY
    // Descriptors 8 and up lie above the boundary, so their addresses carry into bit 24.
    reg_write(DESC_BASE_LO, 32'h00FF_FF80);
    ctrl_write(1, 0, 1);
    for (int n = 4; n < 12; n++) begin
      model.write_desc(n, random128(), cycle);
      one_command(8, command_d(UC_DESC + n % 8, 150, n, 0, 0, 0, 0, tag(8, n)), "descriptor across 16 MB");
    end
    check_quiet(0, 15);
  endtask

  // STAGING
  task automatic test_staging();
    bit [31:0] data;
    bench_start();
    build_ucode_image();
    load_ucode(UC_PLAIN, UC_PLAIN + 7);
    for (int e = 0; e < 8; e++)
      set_credits(e, 16);
    ctrl_write(1, 0, 0);
    axi_latency = 2;
    axi_jitter = 6;
    engine_delay_min = 2;
    engine_delay_max = 10;

    // LONG RINGS
    // Every queue's read index passes 2^11, here or in the busy-parser part below (queues 0 to 3).
    for (int q = 4; q < 16; q++) begin
      config_queue(q, 40'h0480_0000 + 40'(q) * 40'h10000, 12);
      for (int k = 0; k < 2050; k++)
        put_command(q, command_d(UC_PLAIN + (q + k) % 8, 0, 0, 0, 0, 0, 0, tag(q, k)));
      ring(q);
    end
    drain(40000, "long rings");

    // OLD LAPS IN STAGING
    for (int q = 8; q < 16; q++) begin
      config_queue(q, 40'h0400_0000 + 40'(q) * 40'h2000, 8);
      for (int k = 0; k < 64; k++)
        put_command(q, command_d(UC_PLAIN + q % 8, 0, 0, 0, 0, 0, 0, tag(q, k)));
      ring(q);
    end
    drain(5000, "first lap of the idle queues");

    // IDLE QUEUES AGAINST A BUSY PARSER
    // Four queues keep the parser reading every cycle while beats for the idle queues land in the same
    // SRAMs. Each busy queue also runs its read index past 2^11.
    axi_interleave = 1;
    for (int q = 0; q < 4; q++) begin
      config_queue(q, 40'h0500_0000 + 40'(q) * 40'h10000, 12);
      for (int k = 0; k < 2100; k++)
        put_command(q, command_d(UC_PLAIN + (q + k) % 8, 0, 0, 0, 0, 0, 0, tag(q, k)));
    end
    for (int chunk = 0; chunk < 6; chunk++) begin
      for (int q = 0; q < 4; q++)
        reg_write(ring_reg(q, RING_TAIL), chunk == 5 ? {16'd0, sw_tail[q]} : 32'(350 * (chunk + 1) + q));
      for (int round = 0; round < 4; round++)
        for (int q = 8; q < 16; q++) begin
          int burst;
          burst = random_range(1, 4);
          for (int k = 0; k < burst; k++)
            put_command(q, command_d(UC_PLAIN + q % 8, 0, 0, 0, 0, 0, 0, tag(q, 64 + 16 * (4 * chunk + round) + k)));
          ring(q);
          wait_cycles(random_range(0, 12));
        end
    end
    drain(20000, "idle queues against a busy parser");
    axi_interleave = 0;

    // RING WRAP
    config_queue(0, 40'h0600_0000, 2);
    config_queue(1, 40'h0600_1000, 3);
    config_queue(2, 40'hA7_1234_5640, 15);
    config_queue(3, 40'h06_00FF_FFC0, 3);
    for (int q = 0; q < 4; q++) begin
      sw_tail[q] = model.ring_tail[q];
      sw_head[q] = model.ring_tail[q];
    end
    for (int round = 0; round < 12; round++)
      for (int q = 0; q < 4; q++) begin
        int burst;
        burst = q == 2 ? 7 : (q == 1 ? 5 : 3);
        for (int k = 0; k < burst; k++)
          put_command(q, command_d(UC_PLAIN + k % 8, 0, 0, 0, 0, 0, 0, tag(q, 1000 + 8 * round + k)));
        ring(q);
      end
    drain(4000, "ring wrap");

    // DOORBELLS DURING FETCH
    axi_latency = 40;
    axi_jitter = 0;
    config_queue(4, 40'h0600_4000, 6);
    sw_tail[4] = model.ring_tail[4];
    sw_head[4] = model.ring_tail[4];
    for (int k = 0; k < 24; k++) begin
      for (int i = 0; i <= k % 4; i++)
        put_command(4, command_d(UC_PLAIN + i, 0, 0, 0, 0, 0, 0, tag(4, 100 * k + i)));
      ring(4);
    end
    drain(4000, "doorbells during fetch");

    // FULL STAGING
    axi_latency = 2;
    set_credits(7, 0);
    config_queue(5, 40'h0600_8000, 8);
    sw_tail[5] = model.ring_tail[5];
    sw_head[5] = model.ring_tail[5];
    for (int k = 0; k < 100; k++)
      put_command(5, command_d(UC_PLAIN + 7, 0, 0, 0, 0, 0, 0, tag(5, k)));
    ring(5);
    wait_cycles(600);
    reg_read(ring_reg(5, QSTATUS), data);
    if (data[6:0] != 7'd64 || !data[8])
      bench_fail($sformatf("QSTATUS[5] reads %08x with 100 commands behind a head without credit, expected 64 staged",
                           data));
    if (32'(16'(model.delivered_index[5] - model.dispatch_index[5])) != 65)
      bench_fail($sformatf("queue 5 holds %0d entries read from DRAM, expected 64 staged and one head",
                           16'(model.delivered_index[5] - model.dispatch_index[5])));
    set_credits(7, 16);
    drain(3000, "full staging");
    check_quiet(0, 15);
  endtask

  // LIMITS
  // Round 0 follows each blocking command with commands of one unmet wait, on counter b (0 to 3, word 0
  // and lane 0 of bank b) at each wait position in turn, and three met ones. Targets follow the order in
  // which the queues are released.
  localparam int POOL_ROUNDS = 4;
  localparam int POOL_HEADS = 8;        // heads of four waits that fill the 32 slots
  localparam int POOL_SIGNAL = 1990;    // signalled by the engines, waited on by nothing
  int stale_target [16][4];

  // RETRY TURN
  // A parse costs at most k + 2 = 3 cycles and the parser serves each queue without a head once a round. It
  // may skip one pick after 16 cycles of held-back staging writes, so a round of n such queues lasts at most
  // 3 n cycles plus one in 17. It is taken as at least 8 cycles, the release latency limit, which also
  // bounds the answer to an entry's probe in a quiet bank. A turn ends at the holder's dropped parse that
  // loads its last wait not found met. With at most m waits in a bank that takes m parses, and one more if
  // the first finds the entries still busy with the previous turn. A queue already retrying whose waits are
  // met just after its turn has passed waits for r turns, its own among them, then one round for the parse
  // that writes its head. Another 16 cycles cover the signal from the pins to its broadcast and the head to
  // disp_valid.
  function automatic int turn_bound(int retrying, int candidates, int per_bank);
    int round;
    round = 3 * candidates + (3 * candidates + 16) / 17;
    if (round < 8)
      round = 8;
    return (retrying * (per_bank + 1) + 1) * round + 16;
  endfunction

  // The queue's next command is dropped at parse: RETRY set, no head, and the given count staged.
  task automatic wait_retrying(input int q, input int staged, input string what);
    bit [31:0] data;
    for (int poll = 0; poll < 30; poll++) begin
      reg_read(ring_reg(q, QSTATUS), data);
      if (data[12] && !data[8] && 32'(data[6:0]) == 32'(staged))
        return;
    end
    bench_fail($sformatf("cycle %0d: %s: queue %0d never shown retrying with %0d staged (QSTATUS %08x):%s", cycle,
                         what, q, staged, data, model.stuck_report()));
  endtask

  // Waits until the queue's next command either holds slots as a waiting head or is being dropped.
  task automatic wait_parsed(input int q, output bit holding, input string what);
    bit [31:0] data;
    for (int poll = 0; poll < 30; poll++) begin
      reg_read(ring_reg(q, QSTATUS), data);
      holding = data[8] && data[9];
      if (holding || data[12])
        return;
    end
    bench_fail($sformatf("cycle %0d: %s: queue %0d neither waiting on events nor retrying (QSTATUS %08x):%s", cycle,
                         what, q, data, model.stuck_report()));
  endtask

  // With every queue's next command on unmet waits, the pool settles at eight heads waiting and eight
  // queues retrying.
  task automatic wait_pool_split(input string what);
    bit [31:0] data;
    bit [15:0] holding, retrying;
    for (int pass = 0; pass < 6; pass++) begin
      for (int q = 0; q < 16; q++) begin
        reg_read(ring_reg(q, QSTATUS), data);
        holding[q] = data[8] && data[9];
        retrying[q] = data[12];
      end
      if ($countones(holding) == POOL_HEADS && $countones(retrying) == 16 - POOL_HEADS)
        return;
    end
    bench_fail($sformatf("cycle %0d: %s: heads waiting %04x and queues retrying %04x, expected %0d and %0d", cycle,
                         what, holding, retrying, POOL_HEADS, 16 - POOL_HEADS));
  endtask

  function automatic int pool_queue(int i, int round);
    return (5 * i + 3 * round + 1) % 16;
  endfunction

  function automatic void plan_stale_targets();
    int next [4];
    for (int b = 0; b < 4; b++)
      next[b] = int'(model.count[b]);
    for (int i = 0; i < 16; i++) begin
      int q;
      q = pool_queue(i, 0);
      for (int k = 0; k < 4; k++) begin
        next[(q + k) % 4]++;
        stale_target[q][k] = next[(q + k) % 4];
      end
    end
  endfunction

  // Counter of the met wait at position j of follow-up k. In rounds 1 and 2 all four waits of a command
  // share one bank, so all but the first reach the probe register through the pick, and their probe
  // addresses are word 127 (every word bit 1) and word 0, one lane each.
  function automatic int met_counter(int q, int k, int j, int round);
    int bank, lane, c;
    lane = (k + j) % 4;
    case (round)
      1: begin
        bank = (q + k) % 4;
        c = 'h7F0 | (lane << 2) | (bank ^ lane ^ 3);
      end
      2: begin
        bank = (q + k + 1) % 4;
        c = (lane << 2) | (bank ^ lane);
      end
      default: begin
        bank = (lane + round + q) % 4;
        c = counter_in_bank(bank, 800 + 8 * q + 4 * lane);
      end
    endcase
    if (counter_bank(c) != bank)
      bench_fail($sformatf("bench: counter %0d is not in bank %0d", c, bank));
    return c;
  endfunction

  task automatic pool_commands(input int q, input int round);
    put_command(q, command_w(UC_FOUR_WAITS + q % 8, 1000 + q, 700 + 4 * q, round + 1, 701 + 4 * q, round + 1,
                             702 + 4 * q, round + 1, 703 + 4 * q, round + 1, 1'b0));
    for (int k = 0; k < 4; k++) begin
      int c [4], t [4];
      for (int j = 0; j < 4; j++) begin
        c[j] = met_counter(q, k, j, round);
        t[j] = int'(model.count[c[j]]) - 2;
      end
      if (round == 0) begin
        c[k] = (q + k) % 4;
        t[k] = stale_target[q][k];
      end
      put_command(q, command_w(UC_FOUR_WAITS + (q + k) % 8, 1000 + q, c[0], t[0], c[1], t[1], c[2], t[2], c[3], t[3],
                               k[0]));
    end
  endtask

  // Heads whose met waits are all on distinct counters of one bank keep their slots probing that bank,
  // while all eight ports stream signals to other counters of the bank and EVT_VALUE reads of one of them
  // follow each other. A probe then waits at most one round of the ten requesters for each slot ahead of
  // it, which bounds a met wait at 10 n + 1 edges after its allocation for n probing slots (321 with all
  // 32). The parse follows the queue's previous grant by three edges, and select and the station add three
  // more.
  task automatic probe_bound(input int bank, input int queues, input int per_command, input int commands,
                             input bit check_streams);
    int waits [$], streams [$];
    int sig_counter, total, bound;
    longint seen [16], previous [16], worst, start;
    bit finished;
    for (int c = 1200; waits.size() + streams.size() < queues * per_command + 8; c++)
      if (counter_bank(c) == bank) begin
        if (waits.size() < queues * per_command)
          waits.push_back(c);
        else
          streams.push_back(c);
      end
    foreach (streams[p])
      foreach (waits[i])
        if ((streams[p] ^ 'h7FC) == waits[i])
          bench_fail($sformatf("bench: stream counter %0d shares its partner with a wait", streams[p]));
    bound = 10 * queues * per_command + 1;
    sig_counter = counter_in_bank((bank + 2) % 4, 1960);
    for (int p = 0; p < 8; p++) begin
      ramp(p, streams[p], 1000000);
      ramp_flip[p] = 1;
    end
    for (int q = 0; q < queues; q++) begin
      for (int k = 0; k < commands; k++) begin
        int c [4];
        for (int i = 0; i < 4; i++)
          c[i] = waits[per_command * q + i % per_command];
        if (per_command == 4)
          put_command(q, command_w(UC_FOUR_WAITS + q % 8, sig_counter, c[0], int'(model.count[c[0]]), c[1],
                                   int'(model.count[c[1]]), c[2], int'(model.count[c[2]]), c[3],
                                   int'(model.count[c[3]]), k[0]));
        else
          put_command(q, command_d(UC_ONE_WAIT + q % 8, sig_counter, 0, c[0], int'(model.count[c[0]]), 0, 0,
                                   tag(q, 600 + k)));
      end
      seen[q] = model.dispatched_queue[q];
      previous[q] = -1;
    end
    total = int'(model.dispatched) + queues * commands;
    start = cycle;
    for (int q = 0; q < queues; q++)
      ring(q);
    worst = 0;
    finished = 0;
    reg_write(EVT_INDEX, streams[0]);
    fork
      while (!finished)
        reg_read(EVT_VALUE, data_sink);
      begin
        while (model.dispatched < total) begin
          if (cycle > start + 10000)
            bench_fail($sformatf("cycle %0d: probe bound: %0d operations left:%s", cycle, total - model.dispatched,
                                 model.stuck_report()));
          for (int q = 0; q < queues; q++)
            if (model.dispatched_queue[q] != seen[q]) begin
              seen[q] = model.dispatched_queue[q];
              if (previous[q] >= 0 && model.last_dispatch_cycle[q] - previous[q] > worst)
                worst = model.last_dispatch_cycle[q] - previous[q];
              previous[q] = model.last_dispatch_cycle[q];
            end
          @(negedge clk);
        end
        finished = 1;
      end
    join
    for (int p = 0; p < 8; p++) begin
      ramp_left[p] = sig_presenting[p] && sig_from_ramp[p];
      ramp_flip[p] = 0;
    end
    $display("limits: probe bound, bank %0d, %0d slots: at most %0d cycles between grants of a queue, bound %0d + 6",
             bank, queues * per_command, worst, bound);
    if (worst > bound + 6)
      bench_fail($sformatf("probe bound, bank %0d, %0d slots: %0d cycles between grants of a queue, above %0d + 6",
                           bank, queues * per_command, worst, bound));
    drain(3000, "probe bound");

    // Each stream filled its port FIFO and alternated between two counters of complementary word and lane.
    if (check_streams)
      for (int p = 0; p < 8; p++)
        for (int half = 0; half < 2; half++) begin
          int c;
          c = streams[p] ^ (half * 'h7FC);
          reg_write(EVT_INDEX, c);
          reg_expect(EVT_VALUE, 32'(16'(model.count[c])), 32'hFFFF_FFFF, $sformatf("EVT_VALUE of stream counter %0d", c));
        end
  endtask

  bit [31:0] data_sink;

  // FULL-POOL PATH
  // Heads on queues first to first + 7 hold all 32 slots, four unmet waits each on counters base to base + 31.
  // Four counters from a multiple of four lie in the four banks.
  task automatic fill_pool(input int first, input int base, input string what);
    for (int i = 0; i < POOL_HEADS; i++) begin
      int q, c;
      q = first + i;
      c = base + 4 * i;
      put_command(q, command_w(UC_FOUR_WAITS + q % 8, POOL_SIGNAL, c, int'(model.count[c]) + 1, c + 1,
                               int'(model.count[c + 1]) + 1, c + 2, int'(model.count[c + 2]) + 1, c + 3,
                               int'(model.count[c + 3]) + 1, 1'b0));
      ring(q);
    end
    for (int i = 0; i < POOL_HEADS; i++)
      wait_head_waiting(first + i, what);
  endtask

  task automatic release_pool_head(input int q, input int c);
    longint done;
    done = model.dispatched_queue[q];
    for (int w = 0; w < 4; w++)
      signal((q + w) % 8, c + w);
    wait_dispatched(q, done + 1, 200, "head released from a full pool");
  endtask

  task automatic wait_ports_idle(output longint last);
    bit busy;
    forever begin
      busy = 0;
      for (int p = 0; p < 8; p++)
        if (sigq[p].size() != 0 || sig_presenting[p])
          busy = 1;
      if (!busy)
        break;
      @(negedge clk);
    end
    last = 0;
    for (int p = 0; p < 8; p++)
      if (sig_accept_cycle[p] > last)
        last = sig_accept_cycle[p];
  endtask

  // Eight queues retry on four unmet waits each, one in each bank, behind a full pool. Once all of them are
  // retrying, their 32 counters are signalled, eight to each bank, so the last is applied up to 8 cycles
  // after it was accepted. Each queue must then be dispatched within the turn bound.
  task automatic measure_turn(input int first, input int base, input string what);
    longint done [16], start, worst;
    int bound;
    bit every_done;
    bound = turn_bound(16 - POOL_HEADS, 16 - POOL_HEADS, 1);
    for (int i = 0; i < 16 - POOL_HEADS; i++) begin
      int q, c;
      q = first + i;
      c = base + 4 * i;
      done[q] = model.dispatched_queue[q];
      put_command(q, command_w(UC_FOUR_WAITS + q % 8, POOL_SIGNAL, c, int'(model.count[c]) + 1, c + 1,
                               int'(model.count[c + 1]) + 1, c + 2, int'(model.count[c + 2]) + 1, c + 3,
                               int'(model.count[c + 3]) + 1, 1'b1));
      ring(q);
    end
    for (int i = 0; i < 16 - POOL_HEADS; i++)
      wait_retrying(first + i, 1, what);
    for (int i = 0; i < 4 * (16 - POOL_HEADS); i++)
      signal(i % 8, base + i);
    wait_ports_idle(start);
    start += 8;
    do begin
      every_done = 1;
      for (int i = 0; i < 16 - POOL_HEADS; i++)
        if (model.dispatched_queue[first + i] == done[first + i])
          every_done = 0;
      if (!every_done)
        @(negedge clk);
    end while (!every_done && cycle <= start + bound);
    worst = 0;
    for (int i = 0; i < 16 - POOL_HEADS; i++) begin
      int q;
      q = first + i;
      if (model.dispatched_queue[q] == done[q])
        bench_fail($sformatf("cycle %0d: retry turn, %s: queue %0d not dispatched %0d cycles after its waits were met:%s",
                             cycle, what, q, bound, model.stuck_report()));
      if (model.last_dispatch_cycle[q] - start > worst)
        worst = model.last_dispatch_cycle[q] - start;
    end
    $display("limits: retry turn, %s: dispatched at most %0d cycles after their waits were met, bound %0d", what,
             worst, bound);
    if (worst > bound)
      bench_fail($sformatf("retry turn, %s: a queue dispatched %0d cycles after its waits were met, bound %0d", what,
                           worst, bound));
  endtask

  task automatic full_pool_path();
    fill_pool(0, 1600, "full pool");

    // FREED SLOTS
    // Retrying queues take the slots of a released head first in the rounds above, so the commands behind
    // it are found by direct probes. Here no queue retries, and queue 13 takes the four slots of each head
    // in turn as it goes: eight commands of met waits laid out as in rounds 1 and 2, in every bank, then one
    // with a single unmet wait on counter b, whose bank's broadcast lines are first left holding a value
    // that would meet it. The heads are released from the last filled to the first, so that the freed slots
    // lie below those that probed last.
    for (int h = POOL_HEADS - 1; h >= 0; h--) begin
      int b, c [4], t [4];
      longint done;
      b = h % 4;
      release_pool_head(h, 1600 + 4 * h);
      done = model.dispatched_queue[13];
      for (int round = 1; round <= 2; round++)
        for (int k = 0; k < 4; k++) begin
          for (int j = 0; j < 4; j++) begin
            c[j] = met_counter(13, k, j, round);
            t[j] = int'(model.count[c[j]]) - 2;
          end
          put_command(13, command_w(UC_FOUR_WAITS + 5, POOL_SIGNAL, c[0], t[0], c[1], t[1], c[2], t[2], c[3], t[3],
                                    k[0]));
        end
      for (int j = 0; j < 4; j++) begin
        c[j] = 1684 + 4 * h + j;
        t[j] = int'(model.count[c[j]]) - 2;
      end
      c[b] = b;
      t[b] = int'(model.count[b]) + 1;
      put_command(13, command_w(UC_FOUR_WAITS + 5, POOL_SIGNAL, c[0], t[0], c[1], t[1], c[2], t[2], c[3], t[3],
                                1'b1));
      ring(13);
      wait_dispatched(13, done + 8, 320, "met waits in one bank, in the slots of a released head");
      wait_head_waiting(13, "unmet wait in the slots of a released head");
      signal(2, counter_in_bank(b, 1700));
      wait_cycles(30);
      signal(3, b);
      wait_dispatched(13, done + 9, 60, $sformatf("wait on counter %0d after a stale broadcast, in a freed slot", b));
      put_command(h, command_w(UC_FOUR_WAITS + h, POOL_SIGNAL, 1600 + 4 * h, int'(model.count[1600 + 4 * h]) + 1,
                               1601 + 4 * h, int'(model.count[1601 + 4 * h]) + 1, 1602 + 4 * h,
                               int'(model.count[1602 + 4 * h]) + 1, 1603 + 4 * h,
                               int'(model.count[1603 + 4 * h]) + 1, 1'b1));
      ring(h);
      wait_head_waiting(h, "head put back into the pool");
    end

    // DROPPED PARSE WITH STAGING FULL
    // Queue 8 holds more than staging takes, so RING_HEAD must stay 64 entries past the command whose parse
    // is dropped. Its descriptor is not read until its head is written.
    begin
      int c, n;
      bit [15:0] first;
      longint done;
      c = 1640;
      n = 9;
      model.write_desc(n, random128(), cycle);
      first = sw_tail[8];
      done = model.dispatched_queue[8];
      put_command(8, command_d(UC_WAIT_DESC + 3, POOL_SIGNAL, n, c, int'(model.count[c]) + 1, 0, 0, tag(8, 700)));
      for (int k = 0; k < 69; k++)
        put_command(8, command_d(UC_PLAIN + k % 8, 0, 0, 0, 0, 0, 0, tag(8, 701 + k)));
      ring(8);
      wait_retrying(8, 64, "staging full behind a dropped parse");
      reg_expect(ring_reg(8, RING_HEAD), 32'(first + 16'd64), 32'hFFFF_FFFF, "RING_HEAD[8] with staging full");
      wait_cycles(300);
      reg_expect(ring_reg(8, QSTATUS), 32'h0000_1040, 32'h0000_1F7F, "QSTATUS[8] with staging full");
      reg_expect(ring_reg(8, RING_HEAD), 32'(first + 16'd64), 32'hFFFF_FFFF, "RING_HEAD[8] with staging full");
      expect_reads(n, 0, "command whose parse is dropped");
      if (model.dispatched_queue[8] != done)
        bench_fail("queue 8 dispatched with its wait unmet and the pool full");
      signal(0, c);
      wait_dispatched(8, done + 1, turn_bound(1, 1, 1) + 100, "command with a descriptor, released from retry");
      expect_reads(n, 1, "command released from retry");
      wait_dispatched(8, done + 70, 3000, "commands without waits behind a full pool");
      reg_expect(ring_reg(8, QSTATUS), 0, 32'h0000_1F7F, "QSTATUS[8] once its commands have gone");
    end

    // MET WHILE RETRYING
    // One signal meets the wait while its parses are dropped, at a different point of the retry in each
    // pass, and the counter is not signalled again, so a direct probe must find it.
    for (int pass = 0; pass < 8; pass++) begin
      int c;
      longint done, accepted;
      c = 1644 + pass;
      done = model.dispatched_queue[9];
      put_command(9, command_d(UC_ONE_WAIT + pass, POOL_SIGNAL, 0, c, int'(model.count[c]) + 1, 0, 0,
                               tag(9, 800 + pass)));
      ring(9);
      wait_retrying(9, 1, "wait met while retrying");
      wait_cycles(pass);
      signal(pass, c);
      wait_ports_idle(accepted);
      wait_dispatched(9, done + 1, turn_bound(1, 1, 1), $sformatf("wait on counter %0d met while retrying", c));
    end

    // REMEMBERED ACROSS PARSES
    // All four waits lie in bank 2, so each dropped parse loads one of them into the bank's entry, and the
    // results must add up over the parses. The first wait sits exactly 2^15 - 1 past its target. Once the
    // hardware has had time to find it met, one more signal takes its counter out of the window, where a
    // wait that was probed again would never be met.
    begin
      int c [4], bound;
      longint done;
      bound = turn_bound(1, 1, 4);
      c[0] = counter_in_bank(2, 1652);
      for (int j = 1; j < 4; j++)
        c[j] = counter_in_bank(2, c[j - 1] + 1);
      done = model.dispatched_queue[10];
      put_command(10, command_w(UC_FOUR_WAITS + 2, POOL_SIGNAL, c[0], int'(model.count[c[0]]) - 32767, c[1],
                                int'(model.count[c[1]]), c[2], int'(model.count[c[2]]), c[3],
                                int'(model.count[c[3]]) + 1, 1'b0));
      ring(10);
      wait_retrying(10, 1, "four waits in one bank");
      wait_cycles(2 * bound);
      signal(1, c[0]);
      wait_cycles(2 * bound);
      if (model.dispatched_queue[10] != done)
        bench_fail("queue 10 dispatched with its last wait unmet");
      signal(2, c[3]);
      wait_dispatched(10, done + 1, bound, "four waits in one bank, the first out of its window once found met");
    end

    // NO LEAK INTO THE NEXT COMMAND
    // The first command's waits are met before it is parsed, and no signal comes. The second waits on the
    // same counters in the same fields, one count ahead, so anything remembered from the first would
    // release it early.
    begin
      int c;
      longint done, accepted;
      c = 1676;
      done = model.dispatched_queue[11];
      put_command(11, command_w(UC_FOUR_WAITS + 3, POOL_SIGNAL, c, int'(model.count[c]), c + 1,
                                int'(model.count[c + 1]), c + 2, int'(model.count[c + 2]), c + 3,
                                int'(model.count[c + 3]), 1'b0));
      put_command(11, command_w(UC_FOUR_WAITS + 3, POOL_SIGNAL, c, int'(model.count[c]) + 1, c + 1,
                                int'(model.count[c + 1]) + 1, c + 2, int'(model.count[c + 2]) + 1, c + 3,
                                int'(model.count[c + 3]) + 1, 1'b1));
      ring(11);
      wait_dispatched(11, done + 1, turn_bound(1, 1, 1) + 100, "command on met waits, found by direct probes");
      wait_retrying(11, 1, "second command on the same counters");
      wait_cycles(300);
      if (model.dispatched_queue[11] != done + 1)
        bench_fail("queue 11: second command on the same counters dispatched with its waits unmet");
      for (int w = 0; w < 4; w++)
        signal(w, c + w);
      wait_ports_idle(accepted);
      wait_dispatched(11, done + 2, turn_bound(1, 1, 1), "second command on the same counters");
    end

    // HEAD WRITTEN WITH AN ENTRY IN FLIGHT
    // A head of the pool is released at a different point of the first command's retry in each pass, so that
    // its head is written now and then while an entry of the queue is still out. All four waits share one
    // bank, and the second command waits one count ahead in the field that the pass picks, so a result that
    // survived the head write would release it early.
    for (int pass = 0; pass < 8; pass++) begin
      int c [4], t [4], field, bound;
      longint done, held;
      field = pass % 4;
      bound = turn_bound(1, 1, 4) + 100;
      c[0] = counter_in_bank(pass % 4, 1020 + 20 * pass);
      for (int j = 1; j < 4; j++)
        c[j] = counter_in_bank(pass % 4, c[j - 1] + 1);
      for (int j = 0; j < 4; j++)
        t[j] = int'(model.count[c[j]]);
      done = model.dispatched_queue[12];
      held = model.dispatched_queue[pass];
      put_command(12, command_w(UC_FOUR_WAITS + 4, POOL_SIGNAL, c[0], t[0], c[1], t[1], c[2], t[2], c[3], t[3], 1'b0));
      t[field]++;
      put_command(12, command_w(UC_FOUR_WAITS + 4, POOL_SIGNAL, c[0], t[0], c[1], t[1], c[2], t[2], c[3], t[3], 1'b1));
      ring(12);
      wait_cycles(20 + 3 * pass);
      for (int w = 0; w < 4; w++)
        signal((pass + w) % 8, 1600 + 4 * pass + w);
      wait_dispatched(pass, held + 1, 200, "head released while another queue retries");
      wait_dispatched(12, done + 1, bound, "first command, slots freed during its retry");
      wait_cycles(200);
      if (model.dispatched_queue[12] != done + 1)
        bench_fail($sformatf("queue 12: second command dispatched with field %0d unmet", field));
      signal(5, c[field]);
      wait_dispatched(12, done + 2, bound, "second command once its last wait is met");
      put_command(pass, command_w(UC_FOUR_WAITS + pass, POOL_SIGNAL, 1600 + 4 * pass,
                                  int'(model.count[1600 + 4 * pass]) + 1, 1601 + 4 * pass,
                                  int'(model.count[1601 + 4 * pass]) + 1, 1602 + 4 * pass,
                                  int'(model.count[1602 + 4 * pass]) + 1, 1603 + 4 * pass,
                                  int'(model.count[1603 + 4 * pass]) + 1, 1'b1));
      ring(pass);
      wait_head_waiting(pass, "head put back into the pool");
    end

    // RETRY TURN
    // A full pool takes eight heads, so at most eight queues retry at a time. Each half of the queues
    // therefore retries once behind a pool that the other half holds.
    measure_turn(8, 1720, "queues 8 to 15");
    for (int i = 0; i < POOL_HEADS; i++)
      release_pool_head(i, 1600 + 4 * i);
    fill_pool(8, 1752, "pool taken again by queues that retried");
    measure_turn(0, 1400, "queues 0 to 7");
    for (int i = 0; i < POOL_HEADS; i++)
      release_pool_head(8 + i, 1752 + 4 * i);
    drain(2000, "retry turn");

    // SIGNALS FROM DROPPED COMMANDS
    // The heads of the pool wait on counters that only the engines signal, on completing the commands of
    // queues 8 to 15. Those commands wait on met counters, but their parses are dropped, so only direct
    // probes let them go, and the heads after them.
    fill_pool(0, 1800, "pool waiting on the engines");
    for (int i = 0; i < 16 - POOL_HEADS; i++) begin
      int q, c;
      q = POOL_HEADS + i;
      c = 1832 + 4 * i;
      for (int j = 0; j < 4; j++)
        put_command(q, command_w(UC_FOUR_WAITS + q % 8, 1800 + 4 * i + j, c, int'(model.count[c]), c + 1,
                                 int'(model.count[c + 1]), c + 2, int'(model.count[c + 2]), c + 3,
                                 int'(model.count[c + 3]), j[0]));
      ring(q);
    end
    drain(4 * turn_bound(16 - POOL_HEADS, 16 - POOL_HEADS, 1) + 1000,
          "heads released only by the completions of dropped commands");
    for (int q = 0; q < 16; q++)
      reg_expect(ring_reg(q, QSTATUS), 0, 32'h0000_1F7F, $sformatf("QSTATUS[%0d] after the full-pool path", q));
  endtask

  task automatic test_limits();
    bit [31:0] data;
    int failing;
    bench_start();
    build_ucode_image();
    load_ucode(UC_WAIT_DESC, UC_WAIT_DESC + 7);
    load_ucode(UC_FOUR_WAITS, UC_PLAIN + 7);
    // Queue 8 can hold more than staging takes.
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0700_0000 + 40'(q) * 40'h1000, q == 8 ? 7 : 6);
    for (int e = 0; e < 8; e++)
      set_credits(e, 8);
    ctrl_write(1, 0, 0);
    axi_latency = 3;

    // WAIT POOL FULL
    // Eight heads with four unmet waits take all 32 slots, and the parses of the other eight queues are
    // dropped. The queues are then released one at a time, one counter at a time, and each is followed by
    // commands whose waits are met already (two counts behind, so their targets cross the wrap). Those take
    // the slots just freed or, where a retrying queue took them first, are found by direct probes. The wait
    // signalled last moves round by round, so a wait that never took a slot shows as an early release. Every
    // other queue's next command waits on counters not yet signalled, so no other queue may be dispatched.
    plan_stale_targets();
    for (int round = 0; round < POOL_ROUNDS; round++)
      for (int q = 0; q < 16; q++)
        pool_commands(q, round);
    for (int i = 0; i < POOL_HEADS; i++)
      ring(pool_queue(i, 0));
    for (int i = 0; i < POOL_HEADS; i++)
      wait_head_waiting(pool_queue(i, 0), "full wait pool");
    for (int i = POOL_HEADS; i < 16; i++)
      ring(pool_queue(i, 0));
    begin
      bit [31:0] ring_head [16];
      for (int i = POOL_HEADS; i < 16; i++) begin
        int q;
        q = pool_queue(i, 0);
        wait_retrying(q, 5 * POOL_ROUNDS, "full wait pool");
        reg_read(ring_reg(q, RING_HEAD), ring_head[q]);
        if (ring_head[q] != 32'(sw_tail[q]))
          bench_fail($sformatf("RING_HEAD[%0d] reads %0d with the whole ring staged, expected %0d", q, ring_head[q],
                               sw_tail[q]));
      end
      wait_cycles(300);
      for (int i = POOL_HEADS; i < 16; i++) begin
        int q;
        q = pool_queue(i, 0);
        reg_expect(ring_reg(q, QSTATUS), 32'h1000 | 32'(5 * POOL_ROUNDS), 32'h0000_1F7F,
                   $sformatf("QSTATUS[%0d] while its parses are dropped", q));
        reg_expect(ring_reg(q, RING_HEAD), ring_head[q], 32'hFFFF_FFFF,
                   $sformatf("RING_HEAD[%0d] while its parses are dropped", q));
      end
    end
    if (model.dispatched != 0)
      bench_fail("an operation was dispatched with every wait unmet");
    for (int round = 0; round < POOL_ROUNDS; round++) begin
      for (int i = 0; i < 16; i++) begin
        int q, bound;
        bit holding;
        longint released [16];
        q = pool_queue(i, round);
        bound = turn_bound(16 - POOL_HEADS, 16 - POOL_HEADS, round == 0 ? 2 : (round == 3 ? 1 : 4));
        for (int p = 0; p < 16; p++)
          released[p] = model.dispatched_queue[p];
        wait_parsed(q, holding, "blocker in a full pool");
        for (int k = 0; k < 4; k++) begin
          int w;
          w = (q + round + 1 + k) % 4;
          signal((q + w) % 8, 700 + 4 * q + w);
          wait_cycles(16);
        end
        wait_dispatched(q, released[q] + 1, holding ? 100 : bound, holding ? "blocker released from a full pool" :
                        "blocker released from retry");
        if (round > 0) begin
          wait_dispatched(q, released[q] + 5, 4 * bound, "commands behind a blocker released from a full pool");
        end else begin
          // Another counter of the bank is signalled first, so that the bank's idle broadcast lines hold a
          // value that would meet the wait. The wait must stay pending until its own counter moves.
          for (int k = 0; k < 4; k++) begin
            int b;
            b = (q + k) % 4;
            drain_signals_and_engines();
            wait_cycles(10);
            wait_parsed(q, holding, "command after a blocker");
            signal(2, counter_in_bank(b, 1700));
            wait_cycles(30);
            signal(3, b);
            wait_dispatched(q, released[q] + 2 + k, holding ? 60 : bound,
                            $sformatf("wait on counter %0d after a stale broadcast", b));
          end
        end
        for (int p = 0; p < 16; p++)
          if (p != q && model.dispatched_queue[p] != released[p])
            bench_fail($sformatf("queue %0d dispatched while only the waits of queue %0d were met", p, q));
      end
      if (round < POOL_ROUNDS - 1)
        wait_pool_split("full wait pool again");
    end
    drain(3000, "full wait pool");
    for (int q = 0; q < 16; q++)
      reg_expect(ring_reg(q, QSTATUS), 0, 32'h0000_1F7F, $sformatf("QSTATUS[%0d] after the full pool", q));

    full_pool_path();

    // PROBE BOUND
    probe_bound(0, POOL_HEADS, 4, 3, 1);
    for (int b = 0; b < 4; b++)
      probe_bound(b, 8, 1, 16, 0);

    // ROUND ROBIN
    // With every head ready in the same cycle and more work behind each, round robin grants each queue
    // once before any queue a second time.
    set_credits(6, 0);
    for (int q = 0; q < 16; q++) begin
      for (int k = 0; k < 3; k++)
        put_command(q, command_d(UC_PLAIN + 6, 0, 0, 0, 0, 0, 0, tag(q, 50 + k)));
      ring(q);
    end
    wait_cycles(300);
    model.dispatch_queues.delete();
    model.record_dispatches = 1;
    set_credits(6, 31);
    drain(3000, "round robin");
    model.record_dispatches = 0;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < i; j++)
        if (model.dispatch_queues[i] == model.dispatch_queues[j])
          bench_fail($sformatf("queue %0d granted twice among the first 16 grants with 16 heads ready",
                               model.dispatch_queues[i]));

    // CREDITS EXHAUSTED AND RETURNED
    set_credits(3, 3);
    engine_hold[3] = 1;
    for (int k = 0; k < 10; k++)
      put_command(0, command_d(UC_PLAIN + 3, 0, 0, 0, 0, 0, 0, tag(0, 100 + k)));
    ring(0);
    wait_cycles(400);
    if (model.credit_used[3] != 3)
      bench_fail($sformatf("engine 3 with 3 credits received %0d operations", model.credit_used[3]));
    reg_expect(credit_reg(3), 0, 32'hFFFF_FFFF, "CREDIT[3] exhausted");
    engine_allow[3] = 1;
    wait_cycles(200);
    if (model.credit_used[3] != 4)
      bench_fail($sformatf("engine 3 received %0d operations after returning one credit, expected 4",
                           model.credit_used[3]));
    reg_expect(credit_reg(3), 0, 32'hFFFF_FFFF, "CREDIT[3] after one return");
    engine_hold[3] = 0;
    drain(2000, "credits returned");
    reg_expect(credit_reg(3), 3, 32'hFFFF_FFFF, "CREDIT[3] after all returns");

    // AXI ERROR ON A COMMAND BURST
    reg_write(IRQ_MASK, 32'h1);
    error_cmd_queue = 5;
    error_cmd_beat = 2;
    for (int k = 0; k < 20; k++)
      put_command(5, command_d(UC_PLAIN + k % 8, 0, 0, 0, 0, 0, 0, tag(5, 200 + k)));
    ring(5);
    while (error_cmd_queue >= 0)
      @(negedge clk);
    wait_cycles(300);
    failing = int'(model.fetch_index[5]);
    if (!model.halted[5])
      bench_fail("bench: the injected error did not halt queue 5 in the model");
    if (32'(model.dispatch_index[5]) != 32'(failing))
      bench_fail($sformatf("queue 5 dispatched up to entry %0d, expected %0d before the failing entry",
                           model.dispatch_index[5], failing));
    reg_expect(ring_reg(5, QSTATUS), 32'h0000_0800, 32'hFFFF_FFFF, "QSTATUS[5] halted");
    reg_expect(ring_reg(5, RING_HEAD), 32'(failing), 32'hFFFF_FFFF, "RING_HEAD[5] at the failing entry");
    reg_expect(STATUS, {16'h0020, 16'h0001}, 32'hFFFF_0007, "STATUS after a command burst error");
    if (irq !== 1'b1)
      bench_fail("irq low after an AXI error with IRQ_MASK[0] set");
    ctrl_write(1, 1, 0);
    drain(2000, "fetch after CLEAR");
    reg_write(IRQ_MASK, 32'h0);
    check_quiet(0, 15);
  endtask

  // MICROCODE
  task automatic test_ucode();
    bit [31:0] data;
    longint base_count [16];
    bench_start();
    build_ucode_image();

    // REGISTERS
    begin
      bit [11:0] unmapped [$];
      bit [11:0] read_only [$];
      bit [31:0] value;
      unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h03C, 12'h060, 12'h0FC, 12'h118, 12'h11C, 12'h2F8, 12'h300,
                   12'h7FC, 12'hFFC};
      read_only = '{ID, BRIDGE_STATUS, STATUS, EVT_VALUE, ring_reg(3, RING_HEAD), ring_reg(3, QSTATUS)};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], random32());
        reg_expect(unmapped[i], 0, 32'hFFFF_FFFF, $sformatf("unmapped 0x%03x", unmapped[i]));
      end
      foreach (read_only[i]) begin
        reg_read(read_only[i], value);
        reg_write(read_only[i], ~value);
        reg_read(read_only[i], data);
        if (data != value)
          bench_fail($sformatf("write to read-only 0x%03x changed it from %08x to %08x", read_only[i], value, data));
      end
      for (int k = 0; k < 3; k++) begin
        reg_write(DESC_BASE_LO, random32());
        reg_write(DESC_BASE_HI, random32());
        reg_write(IRQ_MASK, random32() & 32'hC);
        reg_write(UC_ADDR, random32());
        reg_write(UC_DATA_LO, random32());
        reg_write(EVT_INDEX, random32());
        reg_write(credit_reg(k), random32());
        reg_write(ring_reg(k + 9, RING_BASE_LO), random32());
        reg_write(ring_reg(k + 9, RING_BASE_HI), random32());
        reg_write(ring_reg(k + 9, RING_SIZE), 32'(random_range(2, 15)));
        reg_read(DESC_BASE_LO, data);
        reg_read(DESC_BASE_HI, data);
        reg_read(IRQ_MASK, data);
        reg_read(UC_ADDR, data);
        reg_read(UC_DATA_LO, data);
        reg_read(EVT_INDEX, data);
        reg_read(ring_reg(k + 9, RING_BASE_LO), data);
        reg_read(ring_reg(k + 9, RING_BASE_HI), data);
        reg_read(ring_reg(k + 9, RING_SIZE), data);
        reg_read(ring_reg(k + 9, RING_TAIL), data);
        reg_read(CTRL, data);
      end
      reg_expect(credit_reg(2), 32'(model.credit_load[2]), 32'hFFFF_FFFF, "CREDIT[2] as written");
    end

    // LOAD
    reg_write(DESC_BASE_LO, 32'h0090_0000);
    reg_write(DESC_BASE_HI, 32'h0);
    for (int n = 0; n < 8; n++)
      model.write_desc(n, random128(), cycle);
    load_standard_ucode();
    load_chains();
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0800_0000 + 40'(q) * 40'h2000, 8);
    for (int e = 0; e < 8; e++)
      set_credits(e, 8);
    ctrl_write(1, 0, 0);
    axi_latency = 4;

    // MULTI-MICROWORD COMMANDS
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 20; k++) begin
        int choice, c0, c1;
        choice = random_range(0, 3);
        c0 = 400 + random_range(0, 31);
        c1 = 400 + random_range(0, 31);
        case (choice)
          0: put_command(q, command_d(UC_CHAIN3, 1200 + q, k % 8, c0, int'(planned[c0]), c1, int'(planned[c1]),
                                      tag(q, k)));
          1: put_command(q, command_w(UC_CHAIN2W, 1200 + q, c0, int'(planned[c0]), c1, int'(planned[c1]), c0,
                                      int'(planned[c0]), c1, int'(planned[c1]), 1'b1));
          2: put_command(q, command_d(UC_CHAIN4, 1200 + q, 0, 0, 0, 0, 0, tag(q, k)));
          default: put_command(q, command_d(UC_CHAIN_JUMP, 1200 + q, k % 8, c0, int'(planned[c0]), 0, 0, tag(q, k)));
        endcase
        if (random_range(0, 1) == 1) begin
          signal(random_range(0, 7), c0);
          planned[c0]++;
        end
      end
      ring(q);
    end
    drain(5000, "multi-microword commands");

    // PARSER TIME OF A FOUR-WORD COMMAND
    model.dispatch_cycles.delete();
    model.record_dispatches = 1;
    for (int q = 0; q < 16; q++) begin
      for (int k = 0; k < 12; k++)
        put_command(q, command_d(k % 2 ? UC_CHAIN4 : UC_CHAIN4B, 1300 + q, 0, 0, 0, 0, 0, tag(q, 100 + k)));
      ring(q);
    end
    drain(5000, "four-word commands");
    begin
      real rate;
      int last;
      last = model.dispatch_cycles.size() - 17;
      rate = real'(last - 16) / real'(model.dispatch_cycles[last] - model.dispatch_cycles[16]);
      $display("ucode: four-word commands over 16 queues: %.3f operations per cycle (at least 1/6)", rate);
      if (rate < 1.0 / 6.0 - 0.001)
        bench_fail($sformatf("four-word commands dispatched at %.3f a cycle, below one per k + 2 cycles", rate));
    end
    model.record_dispatches = 0;

    // UC_DATA_HI WHILE RUNNING
    reg_write(IRQ_MASK, 32'h2);
    for (int q = 4; q < 8; q++) begin
      for (int k = 0; k < 80; k++)
        put_command(q, command_d(UC_SIGNAL + k % 8, 1400 + (k % 16), 0, 0, 0, 0, 0, tag(q, 200 + k)));
      ring(q);
    end
    wait_cycles(100);
    reg_write(UC_ADDR, UC_SIGNAL + 2);
    reg_write(UC_DATA_LO, 32'hFFFF_FFFF);
    reg_write(UC_DATA_HI, 32'h0000_FFFF);
    reg_expect(STATUS, 32'h2, 32'h0000_0003, "STATUS.UC_ERR after UC_DATA_HI while running");

    // EVT_VALUE DURING TRAFFIC
    for (int k = 0; k < 12; k++) begin
      reg_write(EVT_INDEX, 1400 + k);
      reg_read(EVT_VALUE, data);
      reg_read(EVT_VALUE, data);
    end
    wait_cycles(200);
    if (irq !== 1'b1)
      bench_fail("irq low with UC_ERR and IRQ_MASK[1] set");
    ctrl_write(1, 1, 0);
    drain(5000, "traffic after the rejected microword");

    // The rejected word must not have reached UC.
    for (int k = 0; k < 8; k++)
      put_command(8, command_d(UC_SIGNAL + 2, 1450, 0, 0, 0, 0, 0, tag(8, k)));
    ring(8);
    drain(2000, "commands on the microword that was refused");
    for (int k = 0; k < 12; k++) begin
      reg_write(EVT_INDEX, 1400 + k);
      reg_expect(EVT_VALUE, 32'(model.count[1400 + k]), 32'hFFFF_FFFF, "EVT_VALUE when idle");
    end

    // ENABLE 0 DURING TRAFFIC
    for (int q = 0; q < 16; q++) begin
      for (int k = 0; k < 40; k++)
        put_command(q, command_d(UC_PLAIN + k % 8, 0, 0, 0, 0, 0, 0, tag(q, 300 + k)));
      ring(q);
    end
    wait_cycles(200);
    ctrl_write(0, 0, 0);
    for (int q = 0; q < 16; q++)
      base_count[q] = model.dispatched_queue[q];
    wait_cycles(400);
    for (int q = 0; q < 16; q++)
      if (model.dispatched_queue[q] > base_count[q] + 2)
        bench_fail($sformatf("queue %0d dispatched %0d operations after ENABLE went to 0", q,
                             model.dispatched_queue[q] - base_count[q]));
    // Parser stopped: a new word may go in where no staged command uses it.
    set_word(8'h60, microword(0, 1, 0, 4'b0000, 1, 0, 5, 16'h0BEE));
    load_ucode(8'h60, 8'h60);
    ctrl_write(1, 0, 0);
    put_command(9, command_d(8'h60, 1460, 0, 0, 0, 0, 0, tag(9, 0)));
    ring(9);
    drain(6000, "traffic after ENABLE returned to 1");
    reg_write(IRQ_MASK, 32'h0);

    // RELOAD WHILE A QUEUE RETRIES
    // Queue 10 retries behind a full pool on a format D command whose WAIT0 is met and whose WAIT1 is not, so
    // a direct probe finds WAIT0 met. With the parser stopped, the command's microword is written again as
    // format W with WAIT0 alone. WAIT0 then lies over bits 45:19, which name counter 1700 one count ahead,
    // and the result found for the old field must not stand for it.
    begin
      int met, unmet, moved;
      bit [127:0] bits;
      longint done;
      met = 1664;                                 // bits 6:0 clear, so the new target stays below 512
      unmet = 1710;
      moved = 1700;
      ctrl_write(0, 0, 0);
      wait_cycles(50);
      set_word(8'h68, microword(0, 1, 0, 4'b0011, 1, 0, 5, 16'h0C0D));
      load_ucode(8'h68, 8'h68);
      ctrl_write(1, 0, 0);
      fill_pool(0, 1600, "pool held while a queue retries");
      bits = command_d(8'h68, 1470, {9'(model.count[moved] + 1), 11'(moved)}, met, int'(model.count[met]), unmet,
                       int'(model.count[unmet]) + 1, 35'(random128()));
      if (bits[45:19] != {16'(model.count[moved] + 1), 11'(moved)})
        bench_fail("bench: the format W wait of the reloaded command is not where it should be");
      done = model.dispatched_queue[10];
      put_command(10, bits);
      ring(10);
      wait_retrying(10, 1, "command with a met and an open wait");
      wait_cycles(2 * turn_bound(1, 1, 2));

      ctrl_write(0, 0, 0);
      wait_cycles(50);
      set_word(8'h68, microword(0, 1, 1, 4'b0001, 1, 0, 5, 16'h0C0E));
      load_ucode(8'h68, 8'h68);
      model.reparse(10, cycle);
      ctrl_write(1, 0, 0);
      wait_retrying(10, 1, "command after its microword was reloaded");
      wait_cycles(2 * turn_bound(1, 1, 1));
      if (model.dispatched_queue[10] != done)
        bench_fail("queue 10 dispatched on a wait found met under the microcode before the reload");
      signal(2, moved);
      wait_dispatched(10, done + 1, turn_bound(1, 1, 1) + 100, "reloaded command once its new wait is met");
      for (int q = 0; q < 8; q++)
        release_pool_head(q, 1600 + 4 * q);
      drain(3000, "reload while a queue retries");
    end
    check_quiet(0, 15);
  endtask

  // CORE RESET
  task automatic background_traffic(input int first, input int last, input int per_queue, input int engines = 8);
    for (int q = first; q <= last; q++) begin
      for (int k = 0; k < per_queue; k++) begin
        int c;
        c = 900 + random_range(0, 63);
        case (k % 3)
          0: put_command(q, command_d(UC_ONE_WAIT + (q + k) % engines, 900 + random_range(0, 63), 0, c,
                                      int'(planned[c]), 0, 0, tag(q, k)));
          1: put_command(q, command_d(UC_SIGNAL + (q + k) % engines, 900 + random_range(0, 63), 0, 0, 0, 0, 0,
                                      tag(q, k)));
          default: put_command(q, command_d(UC_PLAIN + (q + k) % engines, 0, 0, 0, 0, 0, 0, tag(q, k)));
        endcase
        planned[c]++;
        signal(random_range(0, 7), c);
      end
      ring(q);
    end
  endtask

  task automatic standard_setup(input int size);
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0900_0000 + 40'(q) * 40'h4000, size);
    for (int e = 0; e < 8; e++)
      set_credits(e, 6);
    ctrl_write(1, 0, 0);
  endtask

  bit [11:0] reset_regs [$] = '{CTRL, IRQ_MASK, DESC_BASE_LO, DESC_BASE_HI, UC_ADDR, UC_DATA_LO, EVT_INDEX};

  task automatic test_reset_core();
    bit [31:0] data, rdata;
    bit err, abandoned, checked;
    longint start, finish;
    bench_start();
    build_ucode_image();
    load_ucode(UC_FOUR_WAITS, UC_SIGNAL + 7);
    standard_setup(8);
    axi_latency = 6;
    engine_delay_min = 4;
    engine_delay_max = 30;

    // Counters swept last get values that would release the waits below.
    for (int c = 2032; c < 2048; c++)
      for (int k = 0; k < 3; k++)
        signal(c % 8, c);

    // MID-TRAFFIC RESET
    background_traffic(0, 15, 30);
    wait_cycles(700);
    assert_core_reset();
    repeat (4) begin
      reg_read(BRIDGE_STATUS, data);
      reg_read(CTRL, data);
    end
    release_core_reset();

    // First access in the first pclk cycle after rst_n rises, then core writes until the sweep ends.
    reg_access(1, credit_reg(0), 32'd31, 0, rdata, err, abandoned, checked);
    if (!err)
      bench_fail("core write in the first cycle after the core reset completed without PSLVERR");
    for (int attempt = 1; attempt < 80; attempt++) begin
      reg_access(1, ring_reg(0, RING_BASE_LO), 32'h0A00_0000, 1, rdata, err, abandoned, checked);
      if (!err)
        break;
      reg_read(BRIDGE_STATUS, data);
    end
    // Doorbell and setup as soon as the core takes writes.
    reg_write(ring_reg(0, RING_SIZE), 32'd4);
    set_credits(0, 4);
    set_credits(4, 4);
    ctrl_write(1, 0, 0);
    axi_latency = 0;
    for (int k = 0; k < 4; k++) begin
      int c;
      c = 2044 - 4 * k;
      put_command(0, command_w(UC_FOUR_WAITS + 4 * (k % 2), 100, c, 2, c + 1, 2, c + 2, 2, c + 3, 2, 1'b0));
    end
    ring(0);
    wait_cycles(400);
    if (model.dispatched_queue[0] != 0)
      bench_fail("operation released on counters 2032 to 2047 before they were signalled after the reset");
    reg_write(EVT_INDEX, 2047);
    reg_expect(EVT_VALUE, 0, 32'hFFFF_FFFF, "counter 2047 after the sweep");
    reg_write(EVT_INDEX, 2032);
    reg_expect(EVT_VALUE, 0, 32'hFFFF_FFFF, "counter 2032 after the sweep");
    for (int c = 2032; c < 2048; c++) begin
      signal(c % 8, c);
      signal((c + 1) % 8, c);
    end
    drain(3000, "commands on the swept counters");

    // RESET WITH EVERY UNIT IDLE
    // Heads parked on waits and on credits, and registers written, are left with every clock gate
    // closed before the reset. Eight heads of four waits fill the pool, so no parse is dropped and retried.
    // The other queues' heads wait for credits of engine 4.
    for (int q = 1; q < 16; q++)
      config_queue(q, 40'h0900_0000 + 40'(q) * 40'h4000, 8);
    set_credits(4, 0);
    for (int q = 0; q < 16; q++) begin
      if (q >= 8)
        put_command(q, command_d(UC_PLAIN + 4 + (q < 12 ? q % 4 : 0), 0, 0, 0, 0, 0, 0, tag(q, 0)));
      else
        put_command(q, command_w(UC_FOUR_WAITS + q % 4, 200 + q, 1000 + 4 * q, 1, 1001 + 4 * q, 1, 1002 + 4 * q, 1,
                                 1003 + 4 * q, 1, 1'b1));
      ring(q);
    end
    for (int q = 0; q < 8; q++)
      wait_head_waiting(q, "heads before an idle reset");
    reg_write(IRQ_MASK, 32'h3);
    reg_write(DESC_BASE_LO, 32'h7654_3210);
    reg_write(DESC_BASE_HI, 32'h0000_00A5);
    reg_write(UC_ADDR, 32'h0000_00C3);
    reg_write(UC_DATA_LO, 32'h8765_4321);
    reg_write(EVT_INDEX, 32'h0000_05A5);
    wait_cycles(300);
    core_reset_pulse(5);
    wait_core_ready();

    // Every core register reads its reset value.
    reg_expect(STATUS, 32'h8, 32'hFFFF_FFFF, "STATUS after a reset with heads parked");
    foreach (reset_regs[i])
      reg_expect(reset_regs[i], 0, 32'hFFFF_FFFF, $sformatf("register 0x%03x after the core reset", reset_regs[i]));
    for (int e = 0; e < 8; e++)
      reg_expect(credit_reg(e), 0, 32'hFFFF_FFFF, $sformatf("CREDIT[%0d] after the core reset", e));
    for (int q = 0; q < 16; q++)
      for (int offset = 0; offset < 'h18; offset += 4)
        reg_expect(ring_reg(q, offset), 0, 32'hFFFF_FFFF, $sformatf("queue %0d register 0x%02x after the core reset", q,
                                                                   offset));

    // No stale head dispatches once credits return, and no stale slot blocks a queue.
    for (int e = 0; e < 8; e++)
      set_credits(e, 8);
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0900_0000 + 40'(q) * 40'h4000, 8);
    ctrl_write(1, 0, 0);
    for (int q = 0; q < 16; q++) begin
      put_command(q, command_d(UC_PLAIN + q % 8, 0, 0, 0, 0, 0, 0, tag(q, 1)));
      put_command(q, command_w(UC_W_ONE_WAIT + q % 8, 250 + q, 1000 + 4 * q, 0, 0, 0, 0, 0, 0, 0, 1'b0));
      ring(q);
    end
    drain(3000, "commands after a reset with heads parked");

    // A FULL POOL AGAIN
    // Sixteen commands of four unmet waits: eight take the slots and the other eight retry.
    for (int q = 0; q < 16; q++) begin
      put_command(q, command_w(UC_FOUR_WAITS + q % 8, 300 + q, 1100 + 4 * q, 2, 1101 + 4 * q, 2, 1102 + 4 * q, 2,
                               1103 + 4 * q, 2, 1'b0));
      ring(q);
    end
    wait_pool_split("full pool after the reset");
    for (int i = 0; i < 64; i++) begin
      signal(i % 8, 1100 + i);
      signal((i + 3) % 8, 1100 + i);
    end
    drain(3000, "full pool after the reset");

    // The counters of the waits lost in the reset release nothing.
    for (int i = 0; i < 64; i++)
      signal(i % 8, 1000 + i);
    wait_cycles(300);
    drain(3000, "signals to the counters of lost waits");

    // RESET WHILE QUEUES RETRY
    // Queues 8 to 15 retry with three of their four waits met, which the direct probes remember. After the
    // reset the same fields wait on the same counters, now swept to zero, one count ahead.
    for (int q = 0; q < 8; q++) begin
      int c;
      c = 1200 + 4 * q;
      put_command(q, command_w(UC_FOUR_WAITS + q % 8, 320 + q, c, int'(model.count[c]) + 1, c + 1,
                               int'(model.count[c + 1]) + 1, c + 2, int'(model.count[c + 2]) + 1, c + 3,
                               int'(model.count[c + 3]) + 1, 1'b0));
      ring(q);
    end
    for (int q = 0; q < 8; q++)
      wait_head_waiting(q, "pool held before a reset");
    for (int q = 8; q < 16; q++) begin
      int c;
      c = 1200 + 4 * q;
      put_command(q, command_w(UC_FOUR_WAITS + q % 8, 320 + q, c, int'(model.count[c]), c + 1,
                               int'(model.count[c + 1]), c + 2, int'(model.count[c + 2]), c + 3,
                               int'(model.count[c + 3]) + 1, 1'b0));
      ring(q);
    end
    for (int q = 8; q < 16; q++)
      wait_retrying(q, 1, "queues retrying before a reset");
    wait_cycles(2 * turn_bound(8, 8, 1));

    // Commands rung behind the retrying ones arrive while retried parses read staging, and the reset
    // falls at a beat that is refused, if one is, so that staging writes are held back at the edge.
    for (int q = 8; q < 16; q++) begin
      for (int k = 0; k < 24; k++)
        put_command(q, command_d(UC_PLAIN + q % 8, 0, 0, 0, 0, 0, 0, tag(q, 400 + k)));
      ring(q);
    end
    for (int wait_left = 2000; wait_left > 0 && !(axi_rvalid && !axi_rready); wait_left--)
      @(negedge clk);
    core_reset_pulse(5);
    wait_core_ready();
    for (int q = 0; q < 16; q++)
      reg_expect(ring_reg(q, QSTATUS), 0, 32'hFFFF_FFFF, $sformatf("QSTATUS[%0d] after a reset in retry", q));
    standard_setup(8);
    for (int q = 8; q < 16; q++) begin
      int c;
      c = 1200 + 4 * q;
      put_command(q, command_w(UC_FOUR_WAITS + q % 8, 340 + q, c, 1, c + 1, 1, c + 2, 1, c + 3, 0, 1'b1));
      ring(q);
    end
    for (int q = 8; q < 16; q++)
      wait_head_waiting(q, "commands on the counters of remembered waits");
    wait_cycles(300);
    for (int q = 8; q < 16; q++)
      if (model.dispatched_queue[q] != 0)
        bench_fail($sformatf("queue %0d released after the reset on waits remembered before it", q));
    for (int i = 32; i < 64; i++)
      if (i % 4 != 3)
        signal(i % 8, 1200 + i);
    drain(3000, "commands on the counters of remembered waits");

    // The counters of the pool's lost waits release nothing.
    for (int i = 0; i < 32; i++)
      signal(i % 8, 1200 + i);
    wait_cycles(300);
    drain(3000, "signals to the counters of lost waits");
    check_quiet(0, 15);
  endtask

  // APB AND CORE RESETS DURING TRANSFERS
  task automatic transfer_length(input bit write, input bit [11:0] addr, output int length);
    bit [31:0] rdata;
    bit err, abandoned, checked;
    longint start;
    @(negedge pclk);
    start = cycle;
    reg_access(write, addr, 32'h0000_0155, 1, rdata, err, abandoned, checked);
    length = int'(cycle - start);
  endtask

  task automatic reset_during_transfer(input bit write, input int offset, input int length, input bit apb_side,
                                       input bit both);
    bit [31:0] rdata, value;
    bit err, abandoned, checked;
    value = write ? 32'h00AB_C000 ^ (32'(offset) << 4) : 32'(offset * 13 + 7) & 32'h7FF;
    if (!write)
      reg_write(EVT_INDEX, value);
    fork
      reg_access(write, write ? DESC_BASE_LO : EVT_INDEX, value, 0, rdata, err, abandoned, checked);
      begin
        @(posedge apb_psel);
        if (apb_side) begin
          repeat (offset) @(negedge pclk);
          if (both)
            fork
              apb_reset_pulse(length);
              core_reset_pulse(3);
            join
          else
            apb_reset_pulse(length);
        end else begin
          repeat (offset) @(negedge clk);
          core_reset_pulse(length);
        end
      end
    join
    if (!abandoned && !write && !err && rdata != value)
      bench_fail($sformatf("read of EVT_INDEX with a reset at offset %0d returned %08x, expected %08x", offset, rdata,
                           value));
    if (apb_side && !both && !abandoned && !write && err)
      bench_fail($sformatf("read under APB reset at offset %0d completed with PSLVERR", offset));
    if (!apb_side || both)
      wait_core_ready();
    // The next access must work.
    reg_read(write ? DESC_BASE_LO : EVT_INDEX, rdata);
  endtask

  // A credit returned in cycle c is registered at the port at the end of c and counted at the next edge. Select
  // can grant from cycle c + 2, and the station's output register drives disp_valid in c + 4.
  localparam longint CREDIT_TO_DISPATCH = 4;

  // The head of queue q is parsed and lacks only a credit of its engine, which holds one operation that is due.
  task automatic wait_head_on_credit(input int q, input int engine, input string what);
    bit [31:0] data;
    longint deadline;
    deadline = cycle + 1000;
    while (engine_due[engine].size() == 0 || engine_due[engine][0] > cycle) begin
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: %s: engine %0d holds no operation that is due:%s", cycle, what, engine,
                             model.stuck_report()));
      @(negedge clk);
    end
    if (model.credit_expected(engine) != 0)
      bench_fail($sformatf("cycle %0d: %s: engine %0d has %0d credits, expected none", cycle, what, engine,
                           model.credit_expected(engine)));
    for (int poll = 0; poll < 30; poll++) begin
      reg_read(ring_reg(q, QSTATUS), data);
      if (data[10:8] == 3'b001)
        return;
    end
    bench_fail($sformatf("cycle %0d: %s: queue %0d head never shown valid with its waits met and its descriptor present (QSTATUS %08x):%s",
                         cycle, what, q, data, model.stuck_report()));
  endtask

  task automatic test_reset_apb();
    int length_read, length_write;
    bit [31:0] data;
    bench_start();
    build_ucode_image();
    load_ucode(UC_FOUR_WAITS, UC_SIGNAL + 7);
    transfer_length(0, EVT_INDEX, length_read);
    transfer_length(1, DESC_BASE_LO, length_write);
    $display("reset_apb: core read %0d cycles, core write %0d cycles", length_read, length_write);

    // RST_N IN EACH CYCLE OF A CORE READ AND WRITE
    for (int offset = 0; offset <= length_read + 2; offset++)
      reset_during_transfer(0, offset, 6, 0, 0);
    for (int offset = 0; offset <= length_write + 2; offset++)
      reset_during_transfer(1, offset, 6, 0, 0);

    // RST_N IN EACH CYCLE OF A MICROCODE STORE
    // A store cut by the core reset may reach its own word (0x70) but no other, so word 0 must still run.
    set_word(0, microword(0, 1, 0, 4'b0000, 1, 0, 5, 16'h0A0A));
    load_ucode(0, 0);
    for (int offset = 0; offset <= length_write + 2; offset++) begin
      bit [31:0] rdata;
      bit err, abandoned, checked;
      reg_write(UC_ADDR, 32'h70);
      reg_write(UC_DATA_LO, 32'h0001_0000 | 32'(offset));
      fork
        reg_access(1, UC_DATA_HI, 32'h0000_0001, 0, rdata, err, abandoned, checked);
        begin
          @(posedge apb_psel);
          repeat (offset) @(negedge clk);
          core_reset_pulse(6);
        end
      join
      wait_core_ready();
    end
    standard_setup(8);
    one_command(0, command_d(0, 1990, 0, 0, 0, 0, 0, tag(0, 0)), "word 0 after stores cut by core resets");

    // PRESETN IN MID-TRAFFIC
    // Slow engines keep work queued through every APB reset below, and any of them may have no credit for a
    // whole pulse. Engine 7 therefore serves queue 0 alone and gets back its one credit only when presetn
    // falls, so that the head of queue 0 becomes ready in every pulse.
    engine_delay_min = 60;
    engine_delay_max = 200;
    standard_setup(8);
    set_credits(7, 1);
    engine_hold[7] = 1;
    reg_write(IRQ_MASK, 32'h1);
    reg_write(DESC_BASE_LO, 32'h1234_5670);
    error_cmd_queue = 15;
    error_cmd_beat = 0;
    for (int k = 0; k < 9; k++)
      put_command(0, command_d(UC_PLAIN + 7, 0, 0, 0, 0, 0, 0, tag(0, 100 + k)));
    ring(0);
    background_traffic(1, 15, 60, 7);
    for (int k = 0; k < 8; k++) begin
      longint probe_count, probe_limit;
      wait_head_on_credit(0, 7, "APB reset in traffic");
      probe_count = model.dispatched_queue[0];
      fork
        reset_during_transfer(k % 2, 1 + k / 2, 4, 1, 0);
        begin
          @(negedge presetn);
          engine_allow[7] = 1;
        end
      join
      reg_read(DESC_BASE_LO, data);
      if (verbose)
        $display("reset_apb: APB reset in cycles %0d to %0d, credit back in cycle %0d, queue 0 in cycle %0d, %0d dispatched",
                 apb_reset_fall_cycle, presetn_rise_cycle, credit_return_cycle[7], model.last_dispatch_cycle[0],
                 apb_reset_dispatches);

      // Round robin grants at most the 15 other queues before queue 0, one a cycle.
      probe_limit = credit_return_cycle[7] + CREDIT_TO_DISPATCH + 15;
      if (credit_return_cycle[7] < apb_reset_fall_cycle || probe_limit >= presetn_rise_cycle)
        bench_fail($sformatf("bench: engine 7 last returned a credit in cycle %0d, not early in the APB reset of cycles %0d to %0d",
                             credit_return_cycle[7], apb_reset_fall_cycle, presetn_rise_cycle));
      if (model.dispatched_queue[0] == probe_count || model.last_dispatch_cycle[0] > probe_limit)
        bench_fail($sformatf("head of queue 0 not dispatched by cycle %0d while the APB side was in reset (cycles %0d to %0d), although its credit returned in cycle %0d",
                             probe_limit, apb_reset_fall_cycle, presetn_rise_cycle, credit_return_cycle[7]));
    end
    engine_hold[7] = 0;
    engine_delay_min = 8;
    engine_delay_max = 24;

    // An APB reset with no transfer, and an access in the first pclk cycle after it.
    for (int k = 0; k < 4; k++) begin
      bit [31:0] rdata;
      bit err, abandoned, checked;
      wait_cycles(random_range(10, 60));
      apb_reset_pulse(3 + k);
      reg_access(0, k % 2 ? DESC_BASE_LO : BRIDGE_STATUS, 0, 1, rdata, err, abandoned, checked);
    end
    wait_cycles(200);
    if (model.axi_err && irq !== 1'b1)
      bench_fail("irq did not return after the APB reset");
    ctrl_write(1, 1, 0);
    drain(10000, "traffic across APB resets");
    reg_write(IRQ_MASK, 32'h0);
    check_quiet(0, 15);
  endtask

  task automatic test_reset_min();
    int length_write;
    bench_start();
    build_ucode_image();
    load_ucode(UC_FOUR_WAITS, UC_SIGNAL + 7);
    transfer_length(1, DESC_BASE_LO, length_write);
    engine_delay_min = 2;
    engine_delay_max = 20;

    // RESETS OF MINIMUM LENGTH IN TRAFFIC
    for (int k = 0; k < 9; k++) begin
      standard_setup(8);
      background_traffic(0, 15, 8);
      wait_cycles(random_range(50, 400));
      case (k % 3)
        0: core_reset_pulse(3);
        1: apb_reset_pulse(3);
        default: fork
          apb_reset_pulse(3);
          core_reset_pulse(3);
        join
      endcase
      if (k % 3 != 1) begin
        wait_core_ready();
      end else begin
        drain(6000, "traffic across a short APB reset");
      end
      reg_expect(CTRL, k % 3 == 1 ? 1 : 0, 32'hFFFF_FFFF, "CTRL after a short reset");
    end
    drain(6000, "short resets");

    // IN EACH CYCLE OF A TRANSFER
    for (int offset = 0; offset <= length_write + 2; offset++)
      reset_during_transfer(1, offset, 3, 0, 0);
    for (int offset = 0; offset < 8; offset++)
      reset_during_transfer(offset % 2, offset, 3, 1, 0);
    for (int offset = 0; offset < 8; offset++)
      reset_during_transfer(offset % 2, offset, 3, 1, 1);

    standard_setup(8);
    background_traffic(0, 15, 12);
    drain(6000, "traffic after the short resets");
    check_quiet(0, 15);
  endtask

  // MIXED
  // An error armed or on its way must not meet a CLEAR, whose outcome would then depend on the cycle.
  function automatic bit error_in_flight();
    if (error_cmd_queue >= 0 || error_desc_queue >= 0)
      return 1;
    foreach (axi_queue[i])
      for (int b = axi_queue[i].next_beat; b <= axi_queue[i].len; b++)
        if (axi_queue[i].resp[b][1])
          return 1;
    return 0;
  endfunction

  function automatic bit opcode_format(int opc);
    int address;
    address = opc;
    for (int step = 0; step < 256; step++) begin
      if (uc_image[address][8])
        return uc_image[address][9];
      address = int'(uc_image[address][7:0]);
    end
    return 0;
  endfunction

  task automatic test_mixed();
    bit [31:0] data;
    int opcodes [$];
    bench_start();
    build_ucode_image();
    load_standard_ucode();
    load_chains();
    reg_write(DESC_BASE_LO, 32'h00A0_0000);
    reg_write(DESC_BASE_HI, 32'h0000_0002);
    for (int n = 0; n < 48; n++)
      model.write_desc(n * 5, random128(), cycle);
    for (int q = 0; q < 16; q++)
      config_queue(q, 40'h0B00_0000 + 40'(q) * 40'h1000 + 40'(q % 4) * 40'h40, random_range(3, 8));
    for (int e = 0; e < 8; e++)
      set_credits(e, random_range(1, 20));
    ctrl_write(1, 0, 0);
    reg_write(IRQ_MASK, 32'h3);
    for (int e = 0; e < 8; e++) begin
      opcodes.push_back(UC_WAIT_DESC + e);
      opcodes.push_back(UC_DESC + e);
      opcodes.push_back(UC_TWO_WAITS + e);
      opcodes.push_back(UC_FOUR_WAITS + e);
      opcodes.push_back(UC_ONE_WAIT + e);
      opcodes.push_back(UC_PLAIN + e);
      opcodes.push_back(UC_W_ONE_WAIT + e);
      opcodes.push_back(UC_SIGNAL + e);
    end
    opcodes.push_back(UC_CHAIN3);
    opcodes.push_back(UC_CHAIN2W);
    opcodes.push_back(UC_CHAIN4);
    opcodes.push_back(UC_CHAIN4B);

    for (int step = 0; step < 200; step++) begin
      int action;
      action = random_range(0, 19);
      if (verbose)
        $display("mixed: cycle %0d step %0d action %0d outstanding %0d", cycle, step, action, model.outstanding());
      if (action < 10) begin
        int q, count, opc;
        q = random_range(0, 15);
        reg_read(ring_reg(q, RING_HEAD), data);
        sw_head[q] = data[15:0];
        count = random_range(1, 10);
        if (count > (1 << model.ring_size[q]) - 32'(16'(sw_tail[q] - sw_head[q])))
          count = (1 << model.ring_size[q]) - 32'(16'(sw_tail[q] - sw_head[q]));
        for (int k = 0; k < count; k++) begin
          int c [4], t [4];
          for (int i = 0; i < 4; i++) begin
            c[i] = 1500 + random_range(0, 95);
            t[i] = int'(planned[c[i]]) - random_range(0, 2);
          end
          opc = opcodes[random_range(0, opcodes.size() - 1)];
          if (!opcode_format(opc))
            put_command(q, command_d(opc, 1500 + random_range(0, 95), 5 * random_range(0, 47), c[0], t[0], c[1], t[1],
                                     tag(q, step * 16 + k)));
          else
            put_command(q, command_w(opc, 1500 + random_range(0, 95), c[0], t[0], c[1], t[1], c[2], t[2], c[3], t[3],
                                     random32() % 2));
        end
        if (count > 0)
          ring(q);
      end else if (action < 13) begin
        int c;
        for (int k = 0; k < 12; k++) begin
          c = 1500 + random_range(0, 95);
          planned[c]++;
          signal(random_range(0, 7), c);
        end
      end else if (action == 13) begin
        reg_write(EVT_INDEX, 1500 + random_range(0, 95));
        reg_read(EVT_VALUE, data);
      end else if (action == 14) begin
        reg_read(STATUS, data);
        reg_read(ring_reg(random_range(0, 15), QSTATUS), data);
        reg_read(ring_reg(random_range(0, 15), RING_HEAD), data);
      end else if (action == 15) begin
        if (random_range(0, 1))
          error_cmd_queue = random_range(0, 15);
        else
          error_desc_queue = random_range(0, 15);
        error_cmd_beat = random_range(0, 3);
      end else if (action == 16) begin
        if (model.axi_err && !error_in_flight())
          ctrl_write(1, 1, 0);
      end else if (action == 17) begin
        for (int k = 0; k < 3; k++)
          model.write_desc(5 * random_range(0, 47), random128(), cycle);
        ctrl_write(1, 0, 1);
      end else if (action == 18) begin
        axi_latency = random_range(0, 30);
        axi_jitter = random_range(0, 10);
        axi_ar_ready_pct = random_range(30, 100);
        axi_r_gap_pct = random_range(0, 40);
        axi_interleave = random_range(0, 1);
        sig_gap_pct = random_range(0, 50);
      end else begin
        engine_delay_min = random_range(1, 10);
        engine_delay_max = engine_delay_min + random_range(0, 40);
        wait_cycles(random_range(50, 300));
      end
    end

    error_cmd_queue = -1;
    error_desc_queue = -1;
    for (int round = 0; round < 20 && !core_side_idle(); round++) begin
      wait_cycles(500);
      if (model.axi_err && !error_in_flight())
        ctrl_write(1, 1, 0);
    end
    drain(20000, "mixed traffic");
    while (error_in_flight())
      @(negedge clk);
    ctrl_write(1, 1, 0);
    check_quiet(0, 15);
  endtask

  // RUN
  longint watchdog_cycles = 400000;

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        rng_state = 32'(seed) ^ 32'h2545_F491;
      if (rng_state == 0)
        rng_state = 1;
    end
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "rates":      test_rates();
      "waits":      test_waits();
      "desc":       test_desc();
      "staging":    test_staging();
      "limits":     test_limits();
      "ucode":      test_ucode();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_min":  test_reset_min();
      "mixed":      test_mixed();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(negedge clk);
    bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
  end

endmodule
