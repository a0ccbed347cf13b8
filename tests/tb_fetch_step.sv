`timescale 1ns/1ps

module tb_fetch_step;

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
  logic          axi_arready = 1;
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

  // POOL SIZE
`ifdef WAIT_SLOTS
  defparam dut.NUM_WAIT_SLOTS = `WAIT_SLOTS;
  localparam int SLOTS = `WAIT_SLOTS;
`else
  localparam int SLOTS = 32;
`endif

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
  localparam int RING_BASE_HI = 'h04;
  localparam int RING_SIZE    = 'h08;
  localparam int RING_TAIL    = 'h0C;
  localparam int RING_HEAD    = 'h10;
  localparam int QSTATUS      = 'h14;

  function automatic bit [11:0] credit_reg(int engine);
    return 12'h040 + 12'(4 * engine);
  endfunction

  function automatic bit [11:0] ring_reg(int q, int offset);
    return 12'h100 + 12'(32 * q) + 12'(offset);
  endfunction

  // WORKLOAD
  localparam int UC_STREAM     = 220;    // format D, WAIT0, engine 0 to 7
  localparam int UC_BLOCKED    = 228;    // format W, four waits, engine 0 to 7
  localparam int UC_RETRIED    = 236;    // format D, DESC_EN and no wait, engine 0 to 7
  localparam int STREAMS       = 8;
  localparam int CREDITS       = 16;
  localparam int STAGE_CYCLES  = 1500;
  localparam int WINDOW_DELAY  = 600;
  localparam int BLOCK_CYCLES  = 1000;
  localparam int ENGINE_MIN    = 4;
  localparam int ENGINE_MAX    = 12;

  localparam int CLASS_QUEUES [STREAMS] = '{0, 1, 2, 3, 4, 8, 12, 13};    // four equal modulo 4, and 1 with 13
  localparam int GROUP_QUEUES [STREAMS] = '{0, 4, 8, 12, 3, 7, 11, 15};   // two fours, each equal modulo 4
  localparam int CLASS_RING_LOG         = 14;
  localparam int CLASS_WINDOW           = 12000;

  localparam int FULL_QUEUES [8]        = '{2, 4, 7, 8, 11, 12, 14, 15};  // blocked heads that fill 32 slots
  localparam int DROPPED_QUEUES [3]     = '{1, 5, 9};                       // blocked, entry 0 in bank 3
  localparam int RUNG_QUEUES [3]        = '{6, 10, 13};                     // rung in full
  localparam int STARVED_QUEUES [2]     = '{0, 3};                          // rung a few entries at a time
  localparam int STARVED_BATCH          = 6;
  localparam int RETRIED_COMMANDS       = 160;
  localparam bit [39:0] DESC_TABLE      = 40'h3A_0800_0000;

  // Set by the case
  bit     stream_queue [16];
  bit     blocked_queue [16];
  bit     dropped_queue [16];
  int     streams = STREAMS;
  int     commands = 700;
  int     ring_log = 12;
  int     window_cycles = 4000;
  int     blocks = 4;
  longint watchdog_cycle = 80000;

  // Rings end to end
  function automatic bit [39:0] ring_base(int q);
    return 40'h3A_0400_0000 + (40'(q) << (ring_log + 4));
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
  // The bench's own generator keeps a seed's run repeatable whatever the simulator's own seed.
  bit [31:0] rng_state = 32'h6B1D_40C3;

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // VERDICT
  oarlock_model model;
  string        case_name = "streams";
  int           read_latency = 12;
  int           seed = 1;
  bit           reported = 0;
  bit           passed = 0;

  function automatic void fail(string reason);
    if (!reported)
      $display("FAIL fetch_step: %s", reason);
    reported = 1;
    $fatal(1, "fetch_step: %s", reason);
  endfunction

  // The model's checks end the run through bench_fail, whose $finish leaves the exit status at 0, so the final
  // block gives such a run its FAIL line.
  final
    if (!passed && !reported)
      $display("FAIL fetch_step: the run ended before its verdict%s", failed ? " (BENCH FAIL above)" : "");

  // EXPECTED OPERATIONS
  bit [127:0] expected_op [16][$];
  int         next_entry [16];
  bit [127:0] blocked_bits [16];

  // AXI SLAVE
  axi_burst reads [$];
  axi_burst active;
  int       beat = 0;

  // ENGINES
  int       completions [8][longint];
  int       backlog [8];

  // WINDOW COUNTS
  longint   window_start = -1;
  int       block_count [];
  longint   total_dispatched = 0;
  int       beats_taken = 0;
  int       beats_held = 0;
  int       beats_none = 0;

  // The oldest read of each ID is a candidate once its latency has passed, and one of them is taken at random.
  // A burst is presented whole before the next is chosen, so reads of one ID return in AR order.
  function automatic int pick_read();
    bit seen [int];
    int options [$];
    foreach (reads[i]) begin
      if (seen.exists(reads[i].id))
        continue;
      seen[reads[i].id] = 1;
      if (reads[i].ready_cycle <= cycle)
        options.push_back(i);
    end
    if (options.size() == 0)
      return -1;
    return options[random_range(0, options.size() - 1)];
  endfunction

  function automatic void drive_inputs();
    cred_return = 0;
    if (!rst_n)
      return;

    // READ DATA
    if (active == null) begin
      int pick;
      pick = pick_read();
      if (pick >= 0) begin
        active = reads[pick];
        reads.delete(pick);
        beat = 0;
      end
    end
    if (active != null) begin
      axi_rvalid = 1;
      axi_rdata = active.data[beat];
      axi_rid = 5'(active.id);
      axi_rresp = 2'b00;
      axi_rlast = beat == active.len;
    end else begin
      axi_rvalid = 0;
      axi_rlast = 0;
    end

    // CREDIT RETURNS
    // Operations that finish in the same cycle return their credits in the cycles that follow, one pulse each.
    for (int e = 0; e < 8; e++) begin
      if (completions[e].exists(cycle)) begin
        backlog[e] += completions[e][cycle];
        completions[e].delete(cycle);
      end
      if (backlog[e] > 0) begin
        cred_return[e] = 1;
        backlog[e]--;
      end
    end
  endfunction

  function automatic string unexpected(int engine, bit [127:0] op);
    int q, entry;
    for (int b = 0; b < 16; b++)
      if (blocked_queue[b] && op[127:32] == blocked_bits[b][127:32])
        return $sformatf("engine %0d received the head of queue %0d, whose four waits are never met", engine, b);
    q = int'(op[127:124]);
    entry = int'(op[123:108]);
    if (!stream_queue[q] || entry >= commands)
      return $sformatf("engine %0d received %032x, which is no command of the streams", engine, op);
    if (next_entry[q] >= commands)
      return $sformatf("engine %0d received %032x, tagged queue %0d entry %0d, after the queue's last operation",
                       engine, op, q, entry);
    return $sformatf("engine %0d received %032x, tagged queue %0d entry %0d; the queue's next is entry %0d, %032x for engine %0d",
                     engine, op, q, entry, next_entry[q], expected_op[q][next_entry[q]], next_entry[q] % 8);
  endfunction

  function automatic void check_operation(int engine, bit [127:0] op);
    for (int q = 0; q < 16; q++)
      if (stream_queue[q] && next_entry[q] < commands && next_entry[q] % 8 == engine &&
          expected_op[q][next_entry[q]] == op) begin
        next_entry[q]++;
        return;
      end
    fail($sformatf("cycle %0d: %s", cycle, unexpected(engine, op)));
  endfunction

  function automatic void sample_outputs();
    longint due;
    bit in_window;
    if (cycle < 4 || !rst_n)
      return;
    in_window = window_start >= 0 && cycle >= window_start && cycle < window_start + window_cycles;

    // DISPATCH
    if ($countones(disp_valid) > 1)
      fail($sformatf("cycle %0d: %0d engines receive an operation in one cycle (%02x)", cycle, $countones(disp_valid),
                     disp_valid));
    for (int e = 0; e < 8; e++)
      if (disp_valid[e]) begin
        check_operation(e, disp_cmd[128 * e +: 128]);
        void'(model.on_dispatch(e, disp_cmd[128 * e +: 128], cycle));
        due = cycle + longint'(random_range(ENGINE_MIN, ENGINE_MAX));
        if (completions[e].exists(due))
          completions[e][due]++;
        else
          completions[e][due] = 1;
        total_dispatched++;
        if (in_window)
          block_count[(cycle - window_start) / BLOCK_CYCLES]++;
      end
    for (int e = 0; e < 8; e++)
      if (cred_return[e])
        model.on_credit_return(e);

    // READ ADDRESS
    if (axi_arvalid && axi_arready) begin
      axi_burst burst;
      burst = model.on_ar(axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, cycle, cycle);
      burst.ready_cycle = cycle + longint'(read_latency);
      reads.push_back(burst);
    end

    // READ DATA
    if (in_window) begin
      beats_taken += int'(axi_rvalid && axi_rready);
      beats_held += int'(axi_rvalid && !axi_rready);
      beats_none += int'(!axi_rvalid);
    end
    if (axi_rvalid && axi_rready) begin
      model.on_beat(active, beat, cycle);
      if (beat == active.len)
        active = null;
      else
        beat++;
    end
  endfunction

  always @(negedge clk) begin
    drive_inputs();
    #(period_ns / 4.0);
    sample_outputs();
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
        fail($sformatf("APB access to 0x%03x started in cycle %0d never completed", addr, start));
      @(negedge pclk);
    end
    if (err)
      fail($sformatf("cycle %0d: APB %s of 0x%03x answered with PSLVERR", cycle,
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

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    reg_access(0, addr, 0, data);
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data != value)
      fail($sformatf("cycle %0d: %s reads %08x, expected %08x", cycle, what, data, value));
  endtask

  // SEQUENCING
  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk);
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
    model.reset_released(cycle);
    wait_until(cycle + 135);
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(BRIDGE_STATUS, data);
      if (data[0])
        break;
    end
    if (!data[0])
      fail($sformatf("cycle %0d: CORE_READY still 0 long after the core reset ended", cycle));
    reg_expect(ID, 32'h4F43_0100, "ID");
  endtask

  // MICROCODE
  task automatic write_microword(input bit [63:0] word);
    reg_write(UC_DATA_LO, word[31:0]);
    reg_write(UC_DATA_HI, word[63:32]);
  endtask

  task automatic load_microcode();
    reg_write(UC_ADDR, UC_STREAM);
    for (int e = 0; e < 8; e++)
      write_microword(microword(0, 1, 0, 4'b0001, 0, 0, e, 16'h3300 + 16'(e)));
    if (case_name == "blocked" || case_name == "retries")
      for (int e = 0; e < 8; e++)
        write_microword(microword(0, 1, 1, 4'b1111, 0, 0, e, 16'h3400 + 16'(e)));
    if (case_name == "retries")
      for (int e = 0; e < 8; e++)
        write_microword(microword(0, 1, 0, 4'b0000, 0, 1, e, 16'h3300 + 16'(e)));
  endtask

  // COMMANDS
  // ARG carries the queue and entry number, so that a wrong operation names the command it came from. Each
  // target equals its counter's value, and nothing signals, so every wait is met when it is probed.
  function automatic bit [127:0] stream_command(int q, int i);
    int counter;
    counter = random_range(0, 2047);
    return command_d(UC_STREAM + i % 8, random_range(0, 2047), random_range(0, 'hFFFFF), counter,
                     int'(model.count[counter]), random_range(0, 2047), random_range(0, 'hFFFF),
                     {4'(q), 16'(i), 15'(random32())});
  endfunction

  // DESC of the retries case, one descriptor a command. Bit 9 of each number is set, and no number without it is
  // written, so a lookup that loses the bit reads a descriptor that no head asks for.
  function automatic int retried_descriptor(int q, int i);
    return (q << 11) | 'h200 | (i & 'h1FF);
  endfunction

  function automatic bit [127:0] retried_command(int q, int i);
    int counter;
    counter = random_range(0, 2047);
    return command_d(UC_RETRIED + i % 8, random_range(0, 2047), retried_descriptor(q, i), counter,
                     int'(model.count[counter]), random_range(0, 2047), random_range(0, 'hFFFF),
                     {4'(q), 16'(i), 15'(random32())});
  endfunction

  // Bits 95:76 carry the queue and entry number, as ARG does in a command without a descriptor
  function automatic bit [127:0] retried_data(int q, int i);
    return {random32(), 4'(q), 16'(i), random32(), random32(), 12'(random32())};
  endfunction

  function automatic int counter_in_bank(int bank);
    int counter;
    do
      counter = random_range(0, 2047);
    while (counter_bank(counter) != bank);
    return counter;
  endfunction

  // Four waits, one per bank, on counters that nothing signals and with targets ahead of them
  function automatic bit [127:0] blocked_command(int q, int engine);
    int counter [4], target [4];
    for (int k = 0; k < 4; k++) begin
      counter[k] = counter_in_bank(k);
      target[k] = int'(model.count[counter[k]]) + random_range(1, 'h7FFF);
    end
    return command_w(UC_BLOCKED + engine, random_range(0, 2047), counter[0], target[0], counter[1], target[1],
                     counter[2], target[2], counter[3], target[3], 1'(random32()));
  endfunction

  function automatic bit [127:0] operation(int engine, bit [127:0] bits);
    return {bits[127:32], 16'd0, 16'h3300 + 16'(engine)};
  endfunction

  task automatic setup_rings();
    for (int q = 0; q < 16; q++)
      if (stream_queue[q] || blocked_queue[q]) begin
        reg_write(ring_reg(q, RING_BASE_LO), 32'(ring_base(q)));
        reg_write(ring_reg(q, RING_BASE_HI), 32'(ring_base(q) >> 32));
        reg_write(ring_reg(q, RING_SIZE), ring_log);
      end
    if (case_name == "retries") begin
      reg_write(DESC_BASE_LO, 32'(DESC_TABLE));
      reg_write(DESC_BASE_HI, 32'(DESC_TABLE >> 32));
    end
    for (int q = 0; q < 16; q++) begin
      next_entry[q] = 0;
      if (!stream_queue[q])
        continue;
      for (int i = 0; i < commands; i++) begin
        bit [127:0] bits, data;
        if (case_name == "retries") begin
          bits = retried_command(q, i);
          data = retried_data(q, i);
          model.write_desc(retried_descriptor(q, i), data, cycle);
          expected_op[q].push_back(operation(i % 8, {data[95:0], 32'd0}));
        end else begin
          bits = stream_command(q, i);
          expected_op[q].push_back(operation(i % 8, bits));
        end
        model.dram_write(model.ring_addr(q, i), bits);
      end
    end
    begin
      int engine;
      engine = 0;
      for (int q = 0; q < 16; q++)
        if (blocked_queue[q]) begin
          blocked_bits[q] = blocked_command(q, engine++ % 8);
          model.dram_write(model.ring_addr(q, 0), blocked_bits[q]);
        end
    end
    if (case_name != "retries")
      for (int q = 0; q < 16; q++)
        if (stream_queue[q] || blocked_queue[q])
          reg_write(ring_reg(q, RING_TAIL), stream_queue[q] ? commands : 1);
  endtask

  // A starved queue is rung again once every entry rung before has been dispatched
  task automatic ring_starved();
    int tail [16];
    bit busy;
    do begin
      busy = 0;
      foreach (STARVED_QUEUES[k]) begin
        int q;
        q = STARVED_QUEUES[k];
        if (tail[q] == commands)
          continue;
        busy = 1;
        if (next_entry[q] == tail[q]) begin
          tail[q] = tail[q] + STARVED_BATCH < commands ? tail[q] + STARVED_BATCH : commands;
          reg_write(ring_reg(q, RING_TAIL), tail[q]);
        end
      end
      @(negedge clk);
    end while (busy);
  endtask

  // Each blocked head in the pool with its four waits
  task automatic wait_blocked();
    bit [31:0] data;
    for (int q = 0; q < 16; q++)
      if (blocked_queue[q] && !dropped_queue[q])
        for (int poll = 0; ; poll++) begin
          reg_read(ring_reg(q, QSTATUS), data);
          if (data[9])
            break;
          if (poll == 20)
            fail($sformatf("cycle %0d: head of queue %0d is not waiting on events (QSTATUS %08x)", cycle, q, data));
        end
  endtask

  // STAGED HEADS
  task automatic check_staged();
    bit [31:0] data;
    string text;
    text = "";
    for (int q = 0; q < 16; q++) begin
      if (!stream_queue[q] && !blocked_queue[q])
        continue;
      reg_read(ring_reg(q, QSTATUS), data);
      text = {text, $sformatf(" %0d", data[6:0])};
      if (!data[8])
        fail($sformatf("cycle %0d: queue %0d has no head %0d cycles after ENABLE (QSTATUS %08x)", cycle, q,
                       STAGE_CYCLES, data));
      if (blocked_queue[q] && !data[9])
        fail($sformatf("cycle %0d: head of queue %0d is not waiting on events (QSTATUS %08x)", cycle, q, data));
    end
    $display("fetch_step: entries staged before the credits, by queue:%s", text);
  endtask

  // WINDOW
  function automatic real report_window(output string rate_text);
    int total;
    real rate;
    total = 0;
    for (int b = 0; b < blocks; b++) begin
      $display("fetch_step: cycles %0d to %0d of the window: %0d operations, %.4f per cycle", b * BLOCK_CYCLES,
               (b + 1) * BLOCK_CYCLES - 1, block_count[b], real'(block_count[b]) / real'(BLOCK_CYCLES));
      total += block_count[b];
    end
    rate = real'(total) / real'(window_cycles);
    $display("fetch_step: %0d operations in the %0d cycles from cycle %0d", total, window_cycles, window_start);
    $display("fetch_step: read data in the window: %0d beats taken, %0d cycles with rready low, %0d with no beat due",
             beats_taken, beats_held, beats_none);

    // Past 10,000 cycles a single empty cycle would round to 1.0000, so such windows get a fifth place.
    if (window_cycles > 10000)
      rate_text = $sformatf("%.5f", rate);
    else
      rate_text = $sformatf("%.4f", rate);
    $display("FIGURE fetch_step_dispatch_per_cycle %s", rate_text);
    return rate;
  endfunction

  // DRAIN AND END STATE
  task automatic drain();
    longint deadline;
    bit busy;
    deadline = cycle + 20000;
    forever begin
      busy = 0;
      for (int q = 0; q < 16; q++)
        if (stream_queue[q] && next_entry[q] < commands)
          busy = 1;
      if (!busy)
        break;
      if (cycle > deadline) begin
        for (int q = 0; q < 16; q++)
          if (stream_queue[q] && next_entry[q] < commands)
            fail($sformatf("cycle %0d: queue %0d dispatched %0d of its %0d operations:%s", cycle, q, next_entry[q],
                           commands, model.stuck_report()));
      end
      @(negedge clk);
    end
    $display("fetch_step: all %0d operations of the streams dispatched by cycle %0d", streams * commands, cycle);
    forever begin
      busy = reads.size() != 0 || active != null;
      for (int e = 0; e < 8; e++)
        if (backlog[e] != 0 || completions[e].size() != 0)
          busy = 1;
      if (!busy)
        break;
      if (cycle > deadline)
        fail("the read responder or the engines never went idle");
      @(negedge clk);
    end
    wait_until(cycle + SETTLE_CYCLES);
  endtask

  task automatic check_end_state();
    bit blocked;
    blocked = case_name == "blocked" || case_name == "retries";
    if (total_dispatched != streams * commands)
      fail($sformatf("%0d operations counted on disp_valid, expected %0d", total_dispatched, streams * commands));
    for (int e = 0; e < 8; e++)
      reg_expect(credit_reg(e), CREDITS, $sformatf("CREDIT[%0d] after the streams", e));
    for (int q = 0; q < 16; q++) begin
      bit [31:0] head, status;
      head = stream_queue[q] ? commands : blocked_queue[q] ? 1 : 0;
      status = dropped_queue[q] ? 32'h0000_1001 : blocked_queue[q] ? 32'h0000_0300 : 32'h0;
      reg_expect(ring_reg(q, RING_HEAD), head, $sformatf("RING_HEAD[%0d] after the streams", q));
      reg_expect(ring_reg(q, QSTATUS), status, $sformatf("QSTATUS[%0d] after the streams", q));
    end
    reg_expect(STATUS, blocked ? 32'h0 : 32'h8, "STATUS after the streams");
  endtask

  // RUN
  initial begin
    longint enabled, credits_done;
    real rate;
    string rate_text;
    bit classes;
    bit retries;
    int queues [STREAMS];
    string queue_list;
    model = new();
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("read_latency=%d", read_latency));
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 32'(seed) * 32'h9E37_79B9;
    if (rng_state == 0)
      rng_state = 32'h6B1D_40C3;
    for (int e = 0; e < 8; e++)
      backlog[e] = 0;
    classes = case_name == "classes" || case_name == "groups";
    retries = case_name == "retries";
    if (case_name != "streams" && case_name != "blocked" && !classes && !retries)
      fail($sformatf("unknown case %s", case_name));
    if (case_name == "blocked" && SLOTS != 64)
      fail($sformatf("the blocked heads hold 32 slots, which needs 64 wait slots, not %0d", SLOTS));
    if (retries && SLOTS != 32)
      fail($sformatf("the blocked heads of the retries case fill 32 slots, which leaves %0d free", SLOTS - 32));
    if (read_latency < 1)
      fail($sformatf("read latency %0d", read_latency));

    // QUEUE SET
    for (int q = 0; q < 16; q++) begin
      stream_queue[q] = !classes && !retries && q < STREAMS;
      blocked_queue[q] = case_name == "blocked" && q >= STREAMS;
    end
    if (retries) begin
      foreach (FULL_QUEUES[k])
        blocked_queue[FULL_QUEUES[k]] = 1;
      foreach (DROPPED_QUEUES[k]) begin
        blocked_queue[DROPPED_QUEUES[k]] = 1;
        dropped_queue[DROPPED_QUEUES[k]] = 1;
      end
      foreach (RUNG_QUEUES[k])
        stream_queue[RUNG_QUEUES[k]] = 1;
      foreach (STARVED_QUEUES[k])
        stream_queue[STARVED_QUEUES[k]] = 1;
      streams = $size(RUNG_QUEUES) + $size(STARVED_QUEUES);
      commands = RETRIED_COMMANDS;
    end
    if (classes) begin
      queues = case_name == "groups" ? GROUP_QUEUES : CLASS_QUEUES;
      queue_list = "";
      foreach (queues[k]) begin
        stream_queue[queues[k]] = 1;
        queue_list = {queue_list, $sformatf(" %0d", queues[k])};
      end
      ring_log = CLASS_RING_LOG;
      window_cycles = CLASS_WINDOW;
      void'($value$plusargs("window=%d", window_cycles));

      // Enough commands that no queue runs dry before the window ends, with 1,400 to spare over all queues
      commands = (WINDOW_DELAY + window_cycles + 1400) / STREAMS;
      watchdog_cycle = longint'(window_cycles) + 40000;
      if (window_cycles < BLOCK_CYCLES || window_cycles % BLOCK_CYCLES != 0 || commands > (1 << ring_log))
        fail($sformatf("window of %0d cycles", window_cycles));
    end
    blocks = window_cycles / BLOCK_CYCLES;
    block_count = new[blocks];
    $display("fetch_step: case %s, %0d wait slots, read latency %0d, seed %0d, clk period %.6f ns", case_name, SLOTS,
             read_latency, seed, period_ns);
    if (classes)
      $display("fetch_step: queues%s of 2^%0d entries, %0d commands each, window of %0d cycles", queue_list,
               ring_log, commands, window_cycles);

    bench_start();
    load_microcode();
    setup_rings();

    // RETRIED PARSES
    // Eight blocked heads fill the pool, so the parses of the three dropped queues, whose entry 0 lies in bank 3,
    // are dropped and picked again for the rest of the run and read bank 3 in most cycles. Entries in bank 3 then
    // wait in the write buffer, which fills, and the entries behind them in other banks are written ahead of them.
    // The streams need no wait slot. Three are rung in full, so that beats keep arriving, and two a few entries at
    // a time, so that they wait for an entry still in the buffer with later ones already written. No rate is
    // judged.
    if (retries) begin
      reg_write(CTRL, 32'h1);
      enabled = cycle;
      foreach (FULL_QUEUES[k])
        reg_write(ring_reg(FULL_QUEUES[k], RING_TAIL), 1);
      wait_blocked();
      for (int e = 0; e < 8; e++)
        reg_write(credit_reg(e), CREDITS);
      foreach (DROPPED_QUEUES[k])
        reg_write(ring_reg(DROPPED_QUEUES[k], RING_TAIL), 1);
      foreach (RUNG_QUEUES[k])
        reg_write(ring_reg(RUNG_QUEUES[k], RING_TAIL), commands);
      fork
        ring_starved();
      join_none
      $display("fetch_step: ENABLE at cycle %0d, blocked heads waiting and streams rung from cycle %0d", enabled,
               cycle);
      drain();
      check_end_state();
      if (!failed) begin
        passed = 1;
        $display("PASS fetch_step: case %s, %0d slots, read latency %0d: %0d operations in ring order", case_name,
                 SLOTS, read_latency, total_dispatched);
        $display("BENCH PASS");
      end
      $finish;
    end

    // STAGING WITHOUT CREDITS
    reg_write(CTRL, 32'h1);
    enabled = cycle;
    wait_until(enabled + STAGE_CYCLES);
    if (total_dispatched != 0)
      fail($sformatf("%0d operations dispatched before any credit was loaded", total_dispatched));
    check_staged();

    // CREDITS AND WINDOW
    for (int e = 0; e < 8; e++)
      reg_write(credit_reg(e), CREDITS);
    credits_done = cycle;
    window_start = credits_done + WINDOW_DELAY;
    $display("fetch_step: ENABLE at cycle %0d, credits loaded by cycle %0d", enabled, credits_done);
    wait_until(window_start + window_cycles);
    rate = report_window(rate_text);

    drain();
    check_end_state();
    if (rate < 1.0)
      fail($sformatf("%s operations per cycle over %0d cycles, below 1.0 (%0d cycles with rready low and a beat waiting)",
                     rate_text, window_cycles, beats_held));
    if (!failed) begin
      passed = 1;
      $display("PASS fetch_step: case %s, %0d slots, read latency %0d: %s operations per cycle", case_name, SLOTS,
               read_latency, rate_text);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #1;
    wait_until(watchdog_cycle);
    fail($sformatf("watchdog: still running at cycle %0d", cycle));
  end

endmodule
