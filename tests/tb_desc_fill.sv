`timescale 1ns/1ps

module tb_desc_fill;

  import oarlock_model_pkg::*;

  // PORTS
  logic          clk = 0;
  logic          rst_n = 0;
  logic          pclk = 0;
  logic          presetn = 0;
  logic [11:0]   apb_paddr = 0;
  logic          apb_psel = 0;
  logic          apb_penable = 0;
  logic          apb_pwrite = 0;
  logic [31:0]   apb_pwdata = 0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           irq;
  wire  [7:0]    disp_valid;
  wire  [1023:0] disp_cmd;
  logic [7:0]    cred_return = 0;
  logic [7:0]    sig_valid = 0;
  logic [87:0]   sig_event = 0;
  wire  [7:0]    sig_ready;
  wire           axi_arvalid;
  logic          axi_arready = 0;
  wire  [39:0]   axi_araddr;
  wire  [4:0]    axi_arid;
  wire  [7:0]    axi_arlen;
  wire  [2:0]    axi_arsize;
  wire  [1:0]    axi_arburst;
  logic          axi_rvalid = 0;
  wire           axi_rready;
  logic [127:0]  axi_rdata = 0;
  logic [4:0]    axi_rid = 0;
  logic [1:0]    axi_rresp = 0;
  logic          axi_rlast = 0;
  logic          test_mode = 0;
  logic          scan_en = 0;
  logic [15:0]   scan_in = 0;
  wire  [15:0]   scan_out;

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

  // REGISTER MAP
  localparam bit [11:0] ID            = 12'h000;
  localparam bit [11:0] BRIDGE_STATUS = 12'h004;
  localparam bit [11:0] CTRL          = 12'h010;
  localparam bit [11:0] STATUS        = 12'h014;
  localparam bit [11:0] DESC_BASE_LO  = 12'h020;
  localparam bit [11:0] DESC_BASE_HI  = 12'h024;
  localparam bit [11:0] UC_ADDR       = 12'h028;
  localparam bit [11:0] UC_DATA_LO    = 12'h02C;
  localparam bit [11:0] UC_DATA_HI    = 12'h030;

  localparam int RING_BASE_LO = 'h00;
  localparam int RING_SIZE    = 'h08;
  localparam int RING_TAIL    = 'h0C;
  localparam int RING_HEAD    = 'h10;
  localparam int QSTATUS      = 'h14;

  localparam int UC_DESC      = 'h08;    // signal and descriptor, engine 0 to 7
  localparam int RING_LOG     = 6;

  function automatic bit [11:0] credit_reg(int engine);
    return 12'h040 + 12'(4 * engine);
  endfunction

  function automatic bit [11:0] ring_reg(int q, int offset);
    return 12'h100 + 12'(32 * q) + 12'(offset);
  endfunction

  // CLOCKS
  real    period_ns = 1.066667;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.066667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset so that its edges wander against clk
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // RANDOM NUMBERS
  bit [31:0] rng_state = 32'h1F6E_03A9;

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  oarlock_model model;
  string        case_name = "cold";
  longint       rst_rise_cycle = 0;

  // AXI RESPONDER
  // Command bursts return in AR order after a fixed latency. Descriptor reads are either returned the same
  // way or held, and a held read returns only in the cycle that the test gives it.
  axi_burst  returns [$];
  axi_burst  held [$];
  axi_burst  released [$];
  axi_burst  active;
  bit        presenting = 0;
  int        beat = 0;
  int        axi_latency = 4;
  bit        hold_desc = 0;
  longint    desc_beat_cycles [$];

  // ENGINES
  longint    credit_due [8][$];
  int        engine_delay = 10;

  task automatic drive_core_inputs();
    cred_return = 0;
    if (!rst_n) begin
      returns.delete();
      held.delete();
      released.delete();
      presenting = 0;
      axi_arready = 0;
      axi_rvalid = 0;
      axi_rlast = 0;
      return;
    end

    // AXI
    axi_arready = 1;
    if (!presenting) begin
      if (released.size() > 0 && released[0].ready_cycle <= cycle) begin
        active = released.pop_front();
        presenting = 1;
      end else if (returns.size() > 0 && returns[0].ready_cycle <= cycle) begin
        active = returns.pop_front();
        presenting = 1;
      end
      beat = 0;
    end
    if (presenting) begin
      axi_rvalid = 1;
      axi_rdata = active.data[beat];
      axi_rid = 5'(active.id);
      axi_rresp = 2'b00;
      axi_rlast = beat == active.len;
    end else begin
      axi_rvalid = 0;
      axi_rlast = 0;
      axi_rdata = random128();
    end

    // CREDIT RETURNS
    for (int e = 0; e < 8; e++)
      if (credit_due[e].size() > 0 && credit_due[e][0] <= cycle) begin
        cred_return[e] = 1;
        void'(credit_due[e].pop_front());
      end
  endtask

  function automatic bit in_reset_window();
    if (!rst_n)
      return 1;
    return cycle <= rst_rise_cycle + 127;
  endfunction

  task automatic sample_core_outputs();
    if (cycle < 4)
      return;
    if (in_reset_window() && (disp_valid !== 8'd0 || sig_ready !== 8'd0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
      bench_fail($sformatf("cycle %0d: core in reset but disp_valid %02x sig_ready %02x arvalid %0d rready %0d", cycle,
                           disp_valid, sig_ready, axi_arvalid, axi_rready));
    if (!rst_n)
      return;

    // DISPATCH
    if ($countones(disp_valid) > 1)
      bench_fail($sformatf("cycle %0d: several engines receive an operation in one cycle (%02x)", cycle, disp_valid));
    for (int e = 0; e < 8; e++) begin
      if (disp_valid[e]) begin
        void'(model.on_dispatch(e, disp_cmd[128 * e +: 128], cycle));
        credit_due[e].push_back(cycle + longint'(engine_delay));
      end
      if (cred_return[e])
        model.on_credit_return(e);
    end

    // AXI READ ADDRESS
    if (axi_arvalid && axi_arready) begin
      axi_burst burst;
      burst = model.on_ar(axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, cycle, cycle);
      burst.ready_cycle = cycle + 1 + longint'(axi_latency);
      if (burst.is_desc && hold_desc)
        held.push_back(burst);
      else
        returns.push_back(burst);
    end

    // AXI READ DATA
    if (axi_rvalid && axi_rready) begin
      model.on_beat(active, beat, cycle);
      if (active.is_desc)
        desc_beat_cycles.push_back(cycle);
      if (beat == active.len)
        presenting = 0;
      else
        beat++;
    end
  endtask

  always @(negedge clk) begin
    drive_core_inputs();
    #(period_ns / 4.0);
    sample_core_outputs();
  end

  // APB MASTER
  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    longint start;
    int access;
    bit err;
    @(negedge pclk);
    start = cycle;
    model.apb_begin(write, addr, wdata, cycle);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    access = 0;
    forever begin
      access++;
      #2.5;
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      if (access > 400)
        bench_fail($sformatf("APB access to 0x%03x started in cycle %0d never completed", addr, start));
      @(negedge pclk);
    end
    if (err)
      bench_fail($sformatf("cycle %0d: APB %s of 0x%03x answered with PSLVERR", cycle,
                           write ? string'("write") : string'("read"), addr));
    void'(model.apb_check(write, addr, wdata, rdata, err, start, cycle, access, 0, 0));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    reg_access(1, addr, data, rdata);
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask, input string what);
    bit [31:0] data;
    reg_access(0, addr, 0, data);
    if ((data & mask) != (value & mask))
      bench_fail($sformatf("cycle %0d: %s reads %08x, expected %08x under mask %08x", cycle, what, data, value, mask));
  endtask

  // SEQUENCING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic bench_start();
    bit [31:0] data;
    rst_n = 0;
    presetn = 0;
    model.reset_asserted(0);
    repeat (48) @(negedge clk);
    @(negedge pclk);
    presetn = 1;
    model.apb_release = cycle;
    repeat (3) @(negedge clk);
    rst_n = 1;
    rst_rise_cycle = cycle;
    model.reset_released(cycle);
    while (cycle < rst_rise_cycle + 135)
      @(negedge clk);
    for (int poll = 0; poll < 40; poll++) begin
      reg_access(0, BRIDGE_STATUS, 0, data);
      if (data[0])
        break;
    end
    if (!data[0])
      bench_fail($sformatf("cycle %0d: CORE_READY still 0 long after the core reset ended", cycle));
    reg_expect(ID, 32'h4F43_0100, 32'hFFFF_FFFF, "ID");
  endtask

  task automatic setup_block();
    bit [63:0] word;
    reg_write(UC_ADDR, UC_DESC);
    for (int e = 0; e < 8; e++) begin
      word = microword(0, 1, 0, 4'b0000, 1, 1, e, 16'h0D00 + 16'(e));
      reg_write(UC_DATA_LO, word[31:0]);
      reg_write(UC_DATA_HI, word[63:32]);
    end
    reg_write(DESC_BASE_LO, 32'h6A00_0000);
    reg_write(DESC_BASE_HI, 32'h0000_0012);
    for (int q = 0; q < 16; q++) begin
      reg_write(ring_reg(q, RING_BASE_LO), 32'h0400_0000 + 32'(q) * 32'h1000);
      reg_write(ring_reg(q, RING_SIZE), RING_LOG);
    end
    for (int e = 0; e < 8; e++)
      reg_write(credit_reg(e), 6);
    reg_write(CTRL, 32'h1);
  endtask

  // COMMANDS
  // Queue q runs the microword of engine q mod 8
  task automatic put_command(input int q, input int number);
    if (16'(model.ring_tail[q] - model.dispatch_index[q]) >= 16'(1 << RING_LOG))
      bench_fail($sformatf("bench: ring of queue %0d is full", q));
    model.dram_write(model.ring_addr(q, int'(model.ring_tail[q])),
                     command_d(UC_DESC + q % 8, 1000 + q, number, 0, 0, 0, 0, {random32(), 3'(random32())}));
  endtask

  task automatic ring(input int q);
    reg_write(ring_reg(q, RING_TAIL), {16'd0, model.ring_tail[q] + 16'd1});
  endtask

  task automatic wait_dispatched(input int q, input longint target, input string what);
    longint deadline;
    deadline = cycle + 3000;
    while (model.dispatched_queue[q] < target) begin
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: %s: queue %0d dispatched %0d of %0d:%s", cycle, what, q,
                             model.dispatched_queue[q], target, model.stuck_report()));
      @(negedge clk);
    end
  endtask

  // EXPECTED CACHE CONTENTS
  // Two ways per set with least-recently-used replacement, where a fill and a hit both make a line the most
  // recently used. It gives the number of descriptor reads that each descriptor must have caused.
  int line_number [256][2];
  bit line_valid [256][2];
  bit replace_next [256];
  int expected_reads [int];

  function automatic bit cache_lookup(int number);
    int set;
    set = number & 'hFF;
    for (int way = 0; way < 2; way++)
      if (line_valid[set][way] && line_number[set][way] == number) begin
        replace_next[set] = way == 0;
        return 1;
      end
    expected_reads[number] = expected_reads.exists(number) ? expected_reads[number] + 1 : 1;
    return 0;
  endfunction

  function automatic void cache_fill(int number);
    int set, way;
    set = number & 'hFF;
    way = int'(replace_next[set]);
    line_number[set][way] = number;
    line_valid[set][way] = 1;
    replace_next[set] = way == 0;
  endfunction

  task automatic expect_reads(input int number, input string what);
    int seen, expected;
    seen = model.desc_reads.exists(number) ? model.desc_reads[number] : 0;
    expected = expected_reads.exists(number) ? expected_reads[number] : 0;
    if (seen != expected)
      bench_fail($sformatf("cycle %0d: %s: descriptor %05x read %0d times, expected %0d", cycle, what, number, seen,
                           expected));
  endtask

  function automatic void new_descriptor(int number);
    model.write_desc(number, random128(), cycle);
  endfunction

  // One command alone, with its descriptor read returned at once on a miss
  task automatic one_command(input int q, input int number, input string what);
    longint done;
    done = model.dispatched_queue[q];
    if (!cache_lookup(number))
      cache_fill(number);
    put_command(q, number);
    ring(q);
    wait_dispatched(q, done + 1, what);
    expect_reads(number, what);
  endtask

  // FILL PAIR
  // Queues a and b miss descriptors of their own, a rung first. Both reads are held until both have been
  // issued, then their beats are taken gap + 1 cycles apart, b's first when b_first is set.
  task automatic fill_pair(input int queue_a, input int number_a, input int queue_b, input int number_b,
                           input int gap, input bit b_first);
    longint deadline, start, done_a, done_b;
    int taken;
    axi_burst read_a, read_b;
    if (cache_lookup(number_a) || cache_lookup(number_b))
      bench_fail("bench: a descriptor of the pair is cached already");
    done_a = model.dispatched_queue[queue_a];
    done_b = model.dispatched_queue[queue_b];
    hold_desc = 1;
    put_command(queue_a, number_a);
    put_command(queue_b, number_b);
    ring(queue_a);
    ring(queue_b);

    // BOTH READS ISSUED
    deadline = cycle + 2000;
    while (held.size() < 2) begin
      if (cycle > deadline)
        bench_fail($sformatf("cycle %0d: %0d of the two descriptor reads issued", cycle, held.size()));
      @(negedge clk);
    end
    hold_desc = 0;
    foreach (held[i])
      if (held[i].queue == queue_a)
        read_a = held[i];
      else if (held[i].queue == queue_b)
        read_b = held[i];
    if (read_a == null || read_b == null)
      bench_fail("bench: the held descriptor reads are not those of the pair");
    held.delete();
    reg_expect(ring_reg(queue_a, QSTATUS), 32'h0000_0500, 32'h0000_0500, "QSTATUS while the descriptor read is held");
    reg_expect(ring_reg(queue_b, QSTATUS), 32'h0000_0500, 32'h0000_0500, "QSTATUS while the descriptor read is held");

    // BEATS
    // The beats are taken in exactly the planned cycles only while no command beat is due and rready is high.
    wait_cycles(4);
    if (returns.size() != 0 || presenting || axi_rready !== 1'b1)
      bench_fail($sformatf("bench: cycle %0d: R channel not free for the descriptor beats", cycle));
    taken = desc_beat_cycles.size();
    start = cycle + 2;
    read_a.ready_cycle = b_first ? start + 1 + longint'(gap) : start;
    read_b.ready_cycle = b_first ? start : start + 1 + longint'(gap);
    if (b_first) begin
      released.push_back(read_b);
      released.push_back(read_a);
      cache_fill(number_b);
      cache_fill(number_a);
    end else begin
      released.push_back(read_a);
      released.push_back(read_b);
      cache_fill(number_a);
      cache_fill(number_b);
    end
    wait_dispatched(queue_a, done_a + 1, "command a of the pair");
    wait_dispatched(queue_b, done_b + 1, "command b of the pair");
    if (desc_beat_cycles.size() != taken + 2 || desc_beat_cycles[taken] != start ||
        desc_beat_cycles[taken + 1] != start + 1 + longint'(gap))
      bench_fail($sformatf("bench: descriptor beats taken in other cycles than %0d and %0d", start,
                           start + 1 + longint'(gap)));
    expect_reads(number_a, "descriptor a of the pair");
    expect_reads(number_b, "descriptor b of the pair");
  endtask

  // TRIALS
  // Trial t sets the gap (0, 1 or 2 cycles), one set or two, and whose data returns first, each trial in sets
  // of its own. In the warm case set a holds two older lines before the pair, the one hit last being the most
  // recently used.
  task automatic trial(input int t, input bit warm);
    int gap, queue_a, queue_b, queue_c, set_a, set_b, tag_a, number_a, number_b, older_hit, older_other;
    bit same_set, b_first;
    string relation;
    gap = t % 3;
    same_set = (t / 3) % 2 == 0;
    b_first = t >= 6;
    queue_a = (3 * t) % 16;
    queue_b = (3 * t + 1) % 16;
    queue_c = (3 * t + 2) % 16;
    set_a = 'h40 + 8 * t + (warm ? 4 : 0);
    set_b = same_set ? set_a : set_a + 1;
    tag_a = 'h135 + 'h2C9 * t;
    number_a = ((tag_a & 'hFFF) << 8) | set_a;
    number_b = (((tag_a ^ 'hA5A) & 'hFFF) << 8) | set_b;
    older_hit = (((tag_a ^ 'h001) & 'hFFF) << 8) | set_a;
    older_other = (((tag_a ^ 'h800) & 'hFFF) << 8) | set_a;
    new_descriptor(number_a);
    new_descriptor(number_b);
    new_descriptor(older_hit);
    new_descriptor(older_other);

    if (warm) begin
      one_command(queue_c, older_hit, "older line");
      one_command(queue_c, older_other, "other older line");
      one_command(queue_c, older_hit, "older line hit");
    end

    fill_pair(queue_a, number_a, queue_b, number_b, gap, b_first);

    // REUSE
    one_command(queue_a, number_a, "queue a after the pair");
    one_command(queue_b, number_b, "queue b after the pair");
    if (warm) begin
      one_command(queue_c, older_hit, "older line after the pair");
      one_command(queue_c, older_other, "other older line after the pair");
    end
    relation = same_set ? "one set" : "two sets";
    $display("desc_fill: trial %0d: gap %0d, %s, queues %0d and %0d, data of queue %0d first, descriptors %05x and %05x%s",
             t, gap, relation, queue_a, queue_b, b_first ? queue_b : queue_a, number_a, number_b,
             warm ? ", older lines in the set" : "");
  endtask

  // QUIET STATE
  task automatic check_quiet();
    longint deadline;
    deadline = cycle + 2000;
    forever begin
      bit busy;
      busy = returns.size() != 0 || released.size() != 0 || presenting;
      for (int e = 0; e < 8; e++)
        if (credit_due[e].size() != 0)
          busy = 1;
      if (!busy)
        break;
      if (cycle > deadline)
        bench_fail("responder or engines never went idle");
      @(negedge clk);
    end
    wait_cycles(int'(SETTLE_CYCLES));
    reg_expect(STATUS, 32'h0000_0008, 32'hFFFF_FFFF, "STATUS when idle");
    for (int q = 0; q < 16; q++) begin
      reg_expect(ring_reg(q, QSTATUS), 0, 32'hFFFF_FFFF, $sformatf("QSTATUS[%0d] when idle", q));
      reg_expect(ring_reg(q, RING_HEAD), {16'd0, model.ring_tail[q]}, 32'hFFFF_FFFF,
                 $sformatf("RING_HEAD[%0d] when idle", q));
    end
    for (int e = 0; e < 8; e++)
      reg_expect(credit_reg(e), 32'(model.credit_expected(e)), 32'hFFFF_FFFF, $sformatf("CREDIT[%0d] when idle", e));
  endtask

  // RUN
  initial begin
    model = new();
    for (int s = 0; s < 256; s++) begin
      line_valid[s][0] = 0;
      line_valid[s][1] = 0;
      replace_next[s] = 0;
    end
    void'($value$plusargs("case=%s", case_name));
    if (case_name != "cold" && case_name != "warm")
      bench_fail($sformatf("bench: unknown case %s", case_name));
    bench_start();
    setup_block();
    for (int t = 0; t < 12; t++)
      trial(t, case_name == "warm");
    check_quiet();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1;
    while (cycle < 100000)
      @(negedge clk);
    bench_fail($sformatf("watchdog: case %s still running after %0d cycles", case_name, cycle));
  end

endmodule
