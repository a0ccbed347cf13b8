`timescale 1ns/1ps

package oarlock_model_pkg;

  // BENCH VERDICT
  bit failed = 0;

  function automatic void bench_fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s", reason);
    end
    $finish;
  endfunction

  // FIELD BUILDERS
  function automatic bit [63:0] microword(int next, bit last, bit fmt, bit [3:0] wait_enable,
                                          bit sig_enable, bit desc_enable, int engine, bit [15:0] opt);
    bit [63:0] word;
    word = 64'd0;
    word[7:0] = next[7:0];
    word[8] = last;
    word[9] = fmt;
    word[13:10] = wait_enable;
    word[14] = sig_enable;
    word[15] = desc_enable;
    word[18:16] = engine[2:0];
    word[47:32] = opt;
    return word;
  endfunction

  function automatic bit [26:0] wait_field(int counter, int target);
    return {target[15:0], counter[10:0]};
  endfunction

  function automatic bit [127:0] command_d(int opc, int sig, int desc, int counter0, int target0,
                                           int counter1, int target1, bit [34:0] arg);
    bit [127:0] bits;
    bits = 128'd0;
    bits[7:0] = opc[7:0];
    bits[18:8] = sig[10:0];
    bits[38:19] = desc[19:0];
    bits[65:39] = wait_field(counter0, target0);
    bits[92:66] = wait_field(counter1, target1);
    bits[127:93] = arg;
    return bits;
  endfunction

  function automatic bit [127:0] command_w(int opc, int sig, int counter0, int target0, int counter1,
                                           int target1, int counter2, int target2, int counter3,
                                           int target3, bit spare);
    bit [127:0] bits;
    bits = 128'd0;
    bits[7:0] = opc[7:0];
    bits[18:8] = sig[10:0];
    bits[45:19] = wait_field(counter0, target0);
    bits[72:46] = wait_field(counter1, target1);
    bits[99:73] = wait_field(counter2, target2);
    bits[126:100] = wait_field(counter3, target3);
    bits[127] = spare;
    return bits;
  endfunction

  function automatic int counter_bank(int counter);
    bit [10:0] c;
    c = counter[10:0];
    return int'(c[1:0] ^ c[3:2] ^ c[5:4] ^ c[7:6] ^ c[9:8]);
  endfunction

  // RECORDS
  class command;
    int          queue;
    int          index;
    int          serial;
    bit [127:0]  bits;
    int          engine;
    bit [31:0]   op_low;
    bit [95:0]   op_high;
    bit          uses_desc;
    int          desc;
    int          waits;
    int          wait_counter[4];
    int          wait_target[4];
    longint      wait_base[4];
    longint      doorbell_cycle;
    int          microwords;
  endclass

  class desc_record;
    bit [127:0]  data[$];
    longint      written[$];
  endclass

  class axi_burst;
    int          id;
    bit [39:0]   addr;
    int          len;
    bit          is_desc;
    int          queue;
    int          start;
    bit          discard;
    bit [127:0]  data[4];
    bit [1:0]    resp[4];
    longint      ready_cycle;
    int          next_beat;
  endclass

  // STATE OF A CORE TRANSFER
  localparam int CORE_RESET = 0;
  localparam int CORE_READY = 1;
  localparam int CORE_EITHER = 2;
  localparam int CORE_HIT = 3;

  // Worst case from rst_n rising to a pclk-side transfer that must see the core ready: two
  // synchronizer edges, the 128-cycle sweep, and the ready flag's crossing into pclk.
  localparam longint READY_MARGIN = 200;
  localparam longint SWEEP_CYCLES = 128;
  localparam longint SETTLE_CYCLES = 80;

  // A signal accepted at the pins can wait in its port FIFO behind four others, each taking one round of
  // the bank's ten requesters, so it may still be in flight this many cycles later and an EVT_VALUE
  // read need not include it.
  localparam longint SIGNAL_FLIGHT_CYCLES = 50;

  // Command ARs of a queue may still be presented this many cycles after its failing beat; their data is
  // discarded like that of bursts already requested.
  localparam longint HALT_CYCLES = 4;

  class oarlock_model;

    // DRAM AND DESCRIPTORS
    bit [127:0]  dram [longint];
    desc_record  descs [int];
    int          desc_reads [int];

    // REGISTERS
    bit          enable;
    longint      disable_cycle;
    bit [1:0]    irq_mask;
    bit [39:0]   desc_base;
    bit [7:0]    uc_addr;
    bit          uc_addr_known;
    bit [7:0]    uc_store_addr;
    bit [31:0]   uc_data_lo;
    bit [10:0]   evt_index;
    bit [63:0]   ucode [256];
    bit          ucode_known [256];
    bit [39:0]   ring_base [16];
    bit [3:0]    ring_size [16];
    bit [15:0]   ring_tail [16];
    bit          unknown [int];

    // FLAGS AND INTERRUPT
    bit          axi_err;
    bit          uc_err;
    bit [15:0]   qerr;
    longint      flags_settle;
    longint      irq_settle;
    int          irq_busy;
    int          clear_busy;

    // CREDITS
    int          credit_load [8];
    bit          credit_early [8];
    longint      credit_returned [8];
    longint      credit_used [8];

    // EVENT COUNTERS
    longint      count [2048];
    longint      recent_cycle [$];
    int          recent_counter [$];

    // QUEUES
    command      pending [16][$];
    bit [15:0]   fetch_index [16];
    bit [15:0]   delivered_index [16];
    bit [15:0]   dispatch_index [16];
    bit          halted [16];
    longint      halt_cycle [16];
    axi_burst    bursts [$];
    int          serial;

    // STATISTICS
    longint      dispatched;
    longint      dispatched_queue [16];
    longint      last_dispatch_cycle [16];
    longint      dispatch_cycles [$];
    int          dispatch_queues [$];
    bit          record_dispatches;
    longint      ar_count;
    longint      beat_count;

    // RESET TIMES
    bit          rst_low;
    longint      reset_assert;
    longint      reset_release;
    longint      apb_release;

    function new();
      for (int a = 0; a < 256; a++) begin
        ucode[a] = 64'd0;
        ucode_known[a] = 0;
      end
      serial = 0;
      dispatched = 0;
      record_dispatches = 0;
      ar_count = 0;
      beat_count = 0;
      irq_busy = 0;
      clear_busy = 0;
      rst_low = 1;
      reset_assert = 0;
      reset_release = 0;
      apb_release = 0;
      core_reset(0);
    endfunction

    // CORE RESET
    // Everything that rst_n clears, microcode aside.
    function void core_reset(longint now);
      enable = 0;
      disable_cycle = now;
      irq_mask = 0;
      desc_base = 0;
      uc_addr = 0;
      uc_addr_known = 1;
      uc_data_lo = 0;
      evt_index = 0;
      unknown.delete();
      axi_err = 0;
      uc_err = 0;
      qerr = 0;
      flags_settle = now + SETTLE_CYCLES;
      irq_settle = now + SETTLE_CYCLES;
      for (int e = 0; e < 8; e++) begin
        credit_load[e] = 0;
        credit_early[e] = 0;
        credit_returned[e] = 0;
        credit_used[e] = 0;
      end
      for (int c = 0; c < 2048; c++)
        count[c] = 0;
      recent_cycle.delete();
      recent_counter.delete();
      for (int q = 0; q < 16; q++) begin
        pending[q].delete();
        ring_base[q] = 0;
        ring_size[q] = 0;
        ring_tail[q] = 0;
        fetch_index[q] = 0;
        delivered_index[q] = 0;
        dispatch_index[q] = 0;
        halted[q] = 0;
        halt_cycle[q] = 0;
        last_dispatch_cycle[q] = 0;
        dispatched_queue[q] = 0;
      end
      dispatched = 0;
      bursts.delete();
    endfunction

    function void reset_asserted(longint now);
      rst_low = 1;
      reset_assert = now;
      core_reset(now);
    endfunction

    function void reset_released(longint now);
      rst_low = 0;
      reset_release = now;
    endfunction

    function int core_state(longint start, longint finish);
      if (reset_assert >= start - 1 && reset_assert <= finish && reset_assert > 0)
        return CORE_HIT;
      if (rst_low)
        return CORE_RESET;
      if (finish < reset_release + SWEEP_CYCLES - 1)
        return CORE_RESET;
      if (start >= reset_release + READY_MARGIN)
        return CORE_READY;
      return CORE_EITHER;
    endfunction

    // DRAM
    function bit [127:0] dram_read(bit [39:0] addr);
      longint word;
      word = longint'(addr >> 4);
      if (dram.exists(word))
        return dram[word];
      return {32'hDEAD_0000 | 32'(addr[19:4]), 96'h0BAD_0BAD_0BAD_0BAD_0BAD_0BAD};
    endfunction

    function void dram_write(bit [39:0] addr, bit [127:0] data);
      dram[longint'(addr >> 4)] = data;
    endfunction

    function void write_desc(int n, bit [127:0] data, longint now);
      desc_record record;
      if (!descs.exists(n)) begin
        record = new();
        descs[n] = record;
      end
      descs[n].data.push_back(data);
      descs[n].written.push_back(now);
      dram_write(desc_base + 40'(n) * 40'd16, data);
    endfunction

    function bit [39:0] ring_addr(int q, int index);
      bit [15:0] mask;
      mask = 16'((32'd1 << ring_size[q]) - 1);
      return ring_base[q] + 40'(16'(index) & mask) * 40'd16;
    endfunction

    // PARSER
    function command parse(int q, int index, bit [127:0] bits, longint now);
      command cmd;
      int address;
      bit [3:0] wait_enable;
      bit sig_enable, desc_enable, fmt;
      bit [15:0] opt;
      int engine;
      bit [63:0] word;
      cmd = new();
      cmd.queue = q;
      cmd.index = index;
      cmd.serial = serial++;
      cmd.bits = bits;
      cmd.doorbell_cycle = now;
      address = int'(bits[7:0]);
      wait_enable = 0;
      sig_enable = 0;
      desc_enable = 0;
      opt = 0;
      cmd.microwords = 0;
      fmt = 0;
      engine = 0;
      forever begin
        if (!ucode_known[address])
          bench_fail($sformatf("bench: queue %0d entry %0d runs microword 0x%02x, which is not loaded", q, index, address));
        word = ucode[address];
        cmd.microwords++;
        wait_enable |= word[13:10];
        sig_enable |= word[14];
        desc_enable |= word[15];
        opt |= word[47:32];
        if (word[8]) begin
          fmt = word[9];
          engine = int'(word[18:16]);
          break;
        end
        if (cmd.microwords > 256)
          bench_fail("bench: microcode loop without LAST");
        address = int'(word[7:0]);
      end
      cmd.engine = engine;
      cmd.op_low = {4'd0, sig_enable, sig_enable ? bits[18:8] : 11'd0, opt};
      cmd.uses_desc = desc_enable && !fmt;
      cmd.desc = int'(bits[38:19]);
      cmd.op_high = bits[127:32];
      cmd.waits = 0;
      for (int k = 0; k < 4; k++) begin
        bit [26:0] field;
        if (!wait_enable[k])
          continue;
        if (!fmt && k >= 2)
          bench_fail("bench: format D microcode enables WAIT2 or WAIT3");
        if (fmt)
          field = bits[19 + 27 * k +: 27];
        else
          field = bits[39 + 27 * k +: 27];
        cmd.wait_counter[cmd.waits] = int'(field[10:0]);
        cmd.wait_target[cmd.waits] = int'(field[26:11]);
        cmd.wait_base[cmd.waits] = count[field[10:0]];
        cmd.waits++;
      end
      if (cmd.uses_desc && !descs.exists(cmd.desc))
        bench_fail($sformatf("bench: queue %0d entry %0d uses descriptor %0d, never written", q, index, cmd.desc));
      return cmd;
    endfunction

    // A microcode load changes how the commands still staged will parse. Only a queue without a head may be
    // parsed again, and its waits count from now.
    function void reparse(int q, longint now);
      foreach (pending[q][i])
        pending[q][i] = parse(q, pending[q][i].index, pending[q][i].bits, now);
    endfunction

    // DOORBELL
    function void doorbell(int q, bit [15:0] tail, longint now);
      bit [15:0] index;
      if (16'(tail - ring_tail[q]) > 16'(32'd1 << ring_size[q]))
        bench_fail($sformatf("bench: doorbell of queue %0d overruns its ring", q));
      index = ring_tail[q];
      while (index != tail) begin
        pending[q].push_back(parse(q, int'(index), dram_read(ring_addr(q, int'(index))), now));
        index++;
      end
      ring_tail[q] = tail;
    endfunction

    // WAIT RULE
    // A wait is met if its counter held a value inside the window at any time between the doorbell and
    // now. Counters only count up, so that is a range test on the number of signals since the doorbell.
    function bit wait_met(command cmd, int k);
      bit [15:0] distance;
      longint advance;
      distance = 16'(cmd.wait_base[k]) - 16'(cmd.wait_target[k]);
      advance = count[cmd.wait_counter[k]] - cmd.wait_base[k];
      return distance < 16'h8000 || longint'(distance) + advance >= 65536;
    endfunction

    function bit waits_met(command cmd);
      for (int k = 0; k < cmd.waits; k++)
        if (!wait_met(cmd, k))
          return 0;
      return 1;
    endfunction

    function bit desc_allowed(command cmd, bit [95:0] data);
      desc_record record;
      int first;
      record = descs[cmd.desc];
      first = 0;
      for (int v = 0; v < record.data.size(); v++)
        if (record.written[v] <= cmd.doorbell_cycle)
          first = v;
      for (int v = first; v < record.data.size(); v++)
        if (record.data[v][95:0] == data)
          return 1;
      return 0;
    endfunction

    function bit op_matches(command cmd, bit [127:0] op);
      if (op[31:0] != cmd.op_low)
        return 0;
      if (cmd.uses_desc)
        return desc_allowed(cmd, op[127:32]);
      return op[127:32] == cmd.op_high;
    endfunction

    function string describe(command cmd);
      string text;
      text = $sformatf("queue %0d entry %0d (engine %0d, op_low %08x", cmd.queue, cmd.index, cmd.engine, cmd.op_low);
      for (int k = 0; k < cmd.waits; k++)
        text = {text, $sformatf(", wait c%0d>=%04x from %0d now %0d", cmd.wait_counter[k], cmd.wait_target[k],
                                cmd.wait_base[k], count[cmd.wait_counter[k]])};
      if (cmd.uses_desc)
        text = {text, $sformatf(", desc %0d", cmd.desc)};
      return {text, ")"};
    endfunction

    // DISPATCH
    function int on_dispatch(int engine, bit [127:0] op, longint now);
      int chosen;
      string early;
      chosen = -1;
      early = "";
      if (credit_used[engine] >= longint'(credit_load[engine]) + credit_returned[engine])
        bench_fail($sformatf("dispatch to engine %0d in cycle %0d without a credit (loaded %0d, returned %0d, used %0d)",
                             engine, now, credit_load[engine], credit_returned[engine], credit_used[engine]));
      for (int q = 0; q < 16; q++) begin
        command cmd;
        if (pending[q].size() == 0)
          continue;
        cmd = pending[q][0];
        if (cmd.engine != engine || !op_matches(cmd, op))
          continue;
        if (!waits_met(cmd)) begin
          early = describe(cmd);
          continue;
        end
        chosen = q;
        break;
      end
      if (chosen < 0) begin
        if (early != "")
          bench_fail($sformatf("cycle %0d: %s released before its waits were met", now, early));
        bench_fail($sformatf("cycle %0d: engine %0d received %032x, which is no queue's next operation%s",
                             now, engine, op, expected_heads(engine)));
      end
      void'(pending[chosen].pop_front());
      credit_used[engine]++;
      dispatch_index[chosen]++;
      dispatched++;
      dispatched_queue[chosen]++;
      last_dispatch_cycle[chosen] = now;
      if (record_dispatches) begin
        dispatch_cycles.push_back(now);
        dispatch_queues.push_back(chosen);
      end
      return chosen;
    endfunction

    function string expected_heads(int engine);
      string text;
      text = "";
      for (int q = 0; q < 16; q++)
        if (pending[q].size() > 0 && pending[q][0].engine == engine)
          text = {text, $sformatf("; expected %0x%08x from %s", pending[q][0].op_high, pending[q][0].op_low,
                                  describe(pending[q][0]))};
      return text;
    endfunction

    function void on_credit_return(int engine);
      credit_returned[engine]++;
      if (credit_used[engine] < longint'(credit_load[engine]) + credit_returned[engine] - 31)
        bench_fail($sformatf("bench: engine %0d returned more credits than it holds operations", engine));
    endfunction

    function int credit_expected(int engine);
      return int'(longint'(credit_load[engine]) + credit_returned[engine] - credit_used[engine]);
    endfunction

    // SIGNALS
    function void on_signal(int counter, longint now);
      count[counter]++;
      recent_cycle.push_back(now);
      recent_counter.push_back(counter);
      while (recent_cycle.size() > 0 && recent_cycle[0] < now - 2 * SIGNAL_FLIGHT_CYCLES) begin
        void'(recent_cycle.pop_front());
        void'(recent_counter.pop_front());
      end
    endfunction

    // The counter's count as it was some cycles ago, from the log of recent signals.
    function longint count_before(int counter, longint cycle);
      longint value;
      value = count[counter];
      for (int i = 0; i < recent_cycle.size(); i++)
        if (recent_counter[i] == counter && recent_cycle[i] >= cycle)
          value--;
      return value;
    endfunction

    // AXI READ ADDRESS
    function axi_burst on_ar(bit [4:0] id, bit [39:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst,
                             longint presented, longint now);
      axi_burst record;
      int q;
      record = new();
      record.id = int'(id);
      record.addr = addr;
      record.len = int'(len);
      record.discard = 0;
      record.next_beat = 0;
      record.start = -1;
      ar_count++;
      if (size != 3'd4)
        bench_fail($sformatf("cycle %0d: AR with arsize %0d", now, size));
      if (burst != 2'd1)
        bench_fail($sformatf("cycle %0d: AR with arburst %0d", now, burst));
      if (len > 8'd3)
        bench_fail($sformatf("cycle %0d: AR with arlen %0d", now, len));
      if (id < 5'd16) begin
        bit [15:0] avail, slot, mask, staged;
        q = int'(id);
        if (!enable && presented > disable_cycle)
          bench_fail($sformatf("cycle %0d: command AR for queue %0d issued while ENABLE is 0", now, id));
        record.is_desc = 0;
        record.queue = q;
        if (halted[q]) begin
          if (presented > halt_cycle[q] + HALT_CYCLES)
            bench_fail($sformatf("cycle %0d: AR for queue %0d at %010x, presented in cycle %0d, while it is halted since cycle %0d",
                               now, q, addr, presented, halt_cycle[q]));
          record.discard = 1;
        end else begin
          mask = 16'((32'd1 << ring_size[q]) - 1);
          if (addr != ring_addr(q, int'(fetch_index[q])))
            bench_fail($sformatf("cycle %0d: command AR for queue %0d at %010x, expected entry %0d at %010x",
                                 now, q, addr, fetch_index[q], ring_addr(q, int'(fetch_index[q]))));
          avail = ring_tail[q] - fetch_index[q];
          if (32'(len) + 1 > 32'(avail))
            bench_fail($sformatf("cycle %0d: command AR for queue %0d reads %0d entries past the tail %0d from %0d",
                                 now, q, len + 1, ring_tail[q], fetch_index[q]));
          slot = fetch_index[q] & mask;
          if (32'(slot[1:0]) + 32'(len) > 3)
            bench_fail($sformatf("cycle %0d: command AR for queue %0d crosses a 64-byte boundary (entry %0d, arlen %0d)",
                                 now, q, fetch_index[q], len));
          staged = fetch_index[q] + 16'(len) + 16'd1 - dispatch_index[q];
          if (staged > 16'd66)
            bench_fail($sformatf("cycle %0d: queue %0d has %0d entries requested ahead of dispatch", now, q, staged));
          record.start = int'(fetch_index[q]);
          fetch_index[q] = fetch_index[q] + 16'(len) + 16'd1;
        end
      end else begin
        bit [39:0] offset;
        int n;
        bit found;
        q = int'(id) - 16;
        record.is_desc = 1;
        record.queue = q;
        if (len != 0)
          bench_fail($sformatf("cycle %0d: descriptor AR with arlen %0d", now, len));
        offset = addr - desc_base;
        if (offset[3:0] != 0 || offset >= 40'h100_0000)
          bench_fail($sformatf("cycle %0d: descriptor AR at %010x outside the table at %010x", now, addr, desc_base));
        n = int'(offset >> 4);
        found = 0;
        for (int k = 0; k < 2 && k < pending[q].size(); k++)
          if (pending[q][k].uses_desc && pending[q][k].desc == n)
            found = 1;
        if (!found)
          bench_fail($sformatf("cycle %0d: descriptor AR for queue %0d, descriptor %0d, which its head does not need",
                               now, q, n));
        record.start = n;
        if (desc_reads.exists(n))
          desc_reads[n]++;
        else
          desc_reads[n] = 1;
      end
      for (int b = 0; b <= record.len; b++) begin
        record.data[b] = dram_read(addr + 40'(b) * 40'd16);
        record.resp[b] = 2'b00;
      end
      bursts.push_back(record);
      return record;
    endfunction

    // AXI READ DATA
    function void on_beat(axi_burst record, int beat, longint now);
      int q;
      beat_count++;
      q = record.queue;
      if (record.is_desc) begin
        if (record.resp[beat][1]) begin
          qerr[q] = 1;
          axi_err = 1;
          flag_change(now);
        end
      end else if (!record.discard) begin
        if (record.resp[beat][1]) begin
          qerr[q] = 1;
          axi_err = 1;
          flag_change(now);
          halted[q] = 1;
          halt_cycle[q] = now;
          fetch_index[q] = 16'(record.start + beat);
          foreach (bursts[i])
            if (!bursts[i].is_desc && bursts[i].queue == q)
              bursts[i].discard = 1;
        end else begin
          delivered_index[q] = 16'(record.start + beat + 1);
        end
      end
      if (beat == record.len)
        foreach (bursts[i])
          if (bursts[i] == record) begin
            bursts.delete(i);
            break;
          end
    endfunction

    function void flag_change(longint now);
      flags_settle = now + SETTLE_CYCLES;
      irq_settle = now + SETTLE_CYCLES;
    endfunction

    function bit irq_expected();
      return (axi_err && irq_mask[0]) || (uc_err && irq_mask[1]);
    endfunction

    function bit irq_settled(longint now);
      return irq_busy == 0 && now >= irq_settle;
    endfunction

    function bit flags_settled(longint now);
      return clear_busy == 0 && now >= flags_settle;
    endfunction

    // APB
    function bit is_side_effect(bit [11:0] addr);
      if (addr == 12'h010 || addr == 12'h030)
        return 1;
      if (addr >= 12'h040 && addr < 12'h060)
        return 1;
      if (addr >= 12'h100 && addr < 12'h300 && addr[4:0] == 5'h0C)
        return 1;
      return 0;
    endfunction

    // Effects taken at the start of a write, where that is the permissive choice for the checks: a doorbell
    // lets fetches run, ENABLE and CLEAR let AR through, and a loaded credit may be used at once.
    function void apb_begin(bit write, bit [11:0] addr, bit [31:0] wdata, longint now);
      if (!write)
        return;
      if (addr == 12'h010 || addr == 12'h018 || addr == 12'h030)
        irq_busy++;
      if (addr == 12'h010 && wdata[1])
        clear_busy++;
      if (addr == 12'h030)
        uc_store_addr = uc_addr;
      if (core_state(now, now) != CORE_READY)
        return;
      if (addr == 12'h010) begin
        if (wdata[0])
          enable = 1;
        if (wdata[1])
          for (int q = 0; q < 16; q++)
            halted[q] = 0;
      end
      if (addr >= 12'h100 && addr < 12'h300 && addr[4:0] == 5'h0C)
        doorbell(int'((addr - 12'h100) >> 5), wdata[15:0], now);
      if (addr >= 12'h040 && addr < 12'h060) begin
        credit_load[addr[4:2]] = int'(wdata[4:0]);
        credit_returned[addr[4:2]] = 0;
        credit_used[addr[4:2]] = 0;
        credit_early[addr[4:2]] = 1;
      end
    endfunction

    function void apb_unbusy(bit write, bit [11:0] addr, bit [31:0] wdata, longint now);
      if (!write)
        return;
      if (addr == 12'h010 || addr == 12'h018 || addr == 12'h030) begin
        irq_busy--;
        irq_settle = now + SETTLE_CYCLES;
      end
      if (addr == 12'h010 && wdata[1]) begin
        clear_busy--;
        flags_settle = now + SETTLE_CYCLES;
      end
    endfunction

    function void apb_abandon(bit write, bit [11:0] addr, bit [31:0] wdata, longint now);
      apb_unbusy(write, addr, wdata, now);
      if (!write)
        return;
      if (is_side_effect(addr))
        bench_fail($sformatf("bench: abandoned a write to 0x%03x, whose effect the model cannot follow", addr));
      unknown[int'(addr)] = 1;
    endfunction

    // Read value of a static register, and its check mask; mask 0 means the value is not known here.
    function void expected_read(bit [11:0] addr, output bit [31:0] value, output bit [31:0] mask);
      int q;
      value = 0;
      mask = 32'hFFFF_FFFF;
      if (unknown.exists(int'(addr))) begin
        mask = 0;
        return;
      end
      if (addr >= 12'h100 && addr < 12'h300) begin
        q = int'((addr - 12'h100) >> 5);
        case (addr[4:0])
          5'h00: value = {ring_base[q][31:4], 4'd0};
          5'h04: value = {24'd0, ring_base[q][39:32]};
          5'h08: value = {28'd0, ring_size[q]};
          5'h0C: value = {16'd0, ring_tail[q]};
          5'h10, 5'h14: mask = 0;
          default: value = 0;
        endcase
        return;
      end
      case (addr)
        12'h000: value = 32'h4F43_0100;
        12'h010: value = {31'd0, enable};
        12'h018: value = {30'd0, irq_mask};
        12'h020: value = {desc_base[31:4], 4'd0};
        12'h024: value = {24'd0, desc_base[39:32]};
        12'h028: begin
          value = {24'd0, uc_addr};
          if (!uc_addr_known)
            mask = 0;
        end
        12'h02C: value = uc_data_lo;
        12'h034: value = {21'd0, evt_index};
        12'h004, 12'h014, 12'h030, 12'h038: mask = 0;
        default: begin
          if (addr >= 12'h040 && addr < 12'h060)
            mask = 0;
          else
            value = 0;
        end
      endcase
    endfunction

    function void apply_write(bit [11:0] addr, bit [31:0] wdata, longint now);
      int q;
      unknown.delete(int'(addr));
      if (addr >= 12'h100 && addr < 12'h300) begin
        q = int'((addr - 12'h100) >> 5);
        case (addr[4:0])
          5'h00: ring_base[q][31:4] = wdata[31:4];
          5'h04: ring_base[q][39:32] = wdata[7:0];
          5'h08: ring_size[q] = wdata[3:0];
          5'h0C: if (ring_tail[q] != wdata[15:0]) doorbell(q, wdata[15:0], now);
          default: ;
        endcase
        return;
      end
      if (addr >= 12'h040 && addr < 12'h060) begin
        if (!credit_early[addr[4:2]]) begin
          credit_load[addr[4:2]] = int'(wdata[4:0]);
          credit_returned[addr[4:2]] = 0;
          credit_used[addr[4:2]] = 0;
        end
        credit_early[addr[4:2]] = 0;
        return;
      end
      case (addr)
        12'h010: begin
          if (!wdata[0] && enable) begin
            enable = 0;
            disable_cycle = now;
          end
          if (wdata[0])
            enable = 1;
          if (wdata[1]) begin
            axi_err = 0;
            uc_err = 0;
            qerr = 0;
            for (int k = 0; k < 16; k++)
              halted[k] = 0;
          end
        end
        12'h018: irq_mask = wdata[1:0];
        12'h020: desc_base[31:4] = wdata[31:4];
        12'h024: desc_base[39:32] = wdata[7:0];
        12'h028: begin
          uc_addr = wdata[7:0];
          uc_addr_known = 1;
        end
        12'h02C: uc_data_lo = wdata;
        12'h030: begin
          if (!uc_addr_known)
            bench_fail("bench: UC_DATA_HI written before UC_ADDR was set again");
          ucode[uc_addr] = {wdata, uc_data_lo};
          ucode_known[uc_addr] = 1;
          uc_addr++;
        end
        12'h034: evt_index = wdata[10:0];
        default: ;
      endcase
    endfunction

    // Checks one completed APB transfer and applies a write. Returns 1 when the read data was checked
    // here in full.
    function bit apb_check(bit write, bit [11:0] addr, bit [31:0] wdata, bit [31:0] rdata, bit err,
                           longint start, longint finish, int access_cycles, longint evt_low, longint evt_high);
      bit [31:0] value, mask;
      int state;
      bit checked;
      string what;
      what = $sformatf("APB %s 0x%03x (cycles %0d to %0d)", write ? string'("write") : string'("read"), addr, start, finish);
      apb_unbusy(write, addr, wdata, finish);
      if (access_cycles < 2)
        bench_fail($sformatf("%s completed without a wait state", what));
      // BRIDGE REGISTERS
      // The bridge leaves its own reset two pclk edges after presetn rises, so the exact count applies from
      // three pclk cycles (about 28 clk cycles) on.
      if (addr < 12'h010) begin
        if (start > apb_release + 32 && access_cycles != 2)
          bench_fail($sformatf("%s: bridge register took %0d access cycles, expected 2", what, access_cycles));
        // Started as presetn rises, the transfer meets the two synchronizer edges of the APB reset.
        if (start == apb_release && access_cycles != 3)
          bench_fail($sformatf("%s: bridge register took %0d access cycles from the release of presetn, expected 3",
                               what, access_cycles));
        if (err)
          bench_fail($sformatf("%s: bridge register answered with PSLVERR", what));
        if (write)
          return 1;
        if (addr == 12'h004) begin
          if (rdata[31:1] != 0)
            bench_fail($sformatf("%s: BRIDGE_STATUS reads %08x", what, rdata));
          state = core_state(start, finish);
          if (state == CORE_RESET && rdata[0])
            bench_fail($sformatf("%s: CORE_READY reads 1 while the core is in reset or sweeping", what));
          if (state == CORE_READY && !rdata[0])
            bench_fail($sformatf("%s: CORE_READY reads 0 %0d cycles after the core reset ended", what,
                                 start - reset_release));
          return 1;
        end
        expected_read(addr, value, mask);
        if ((rdata & mask) != (value & mask))
          bench_fail($sformatf("%s read %08x, expected %08x", what, rdata, value));
        return 1;
      end
      // CORE REGISTERS
      state = core_state(start, finish);
      if (err && rdata != 0)
        bench_fail($sformatf("%s: PSLVERR with read data %08x, expected zero", what, rdata));
      if (state == CORE_RESET) begin
        if (!err)
          bench_fail($sformatf("%s completed without PSLVERR while the core is in reset", what));
        if (start > reset_assert + 40 && start > apb_release + 32 && access_cycles != 2)
          bench_fail($sformatf("%s took %0d access cycles in core reset, expected 2", what, access_cycles));
        return 1;
      end
      if (state == CORE_HIT) begin
        // A store cut by the core reset may have reached its own word.
        if (write && addr == 12'h030)
          ucode_known[uc_store_addr] = 0;
        return err;
      end
      if (access_cycles > 60)
        bench_fail($sformatf("%s took %0d access cycles", what, access_cycles));
      if (err) begin
        if (state == CORE_EITHER)
          return 1;
        if (write && addr == 12'h030 && enable) begin
          uc_err = 1;
          flag_change(finish);
          uc_addr_known = 0;
          return 1;
        end
        bench_fail($sformatf("%s answered with PSLVERR", what));
      end
      if (write && addr == 12'h030 && enable)
        bench_fail($sformatf("%s while ENABLE is 1 completed without PSLVERR", what));
      if (write) begin
        apply_write(addr, wdata, finish);
        return 1;
      end
      // READ DATA
      checked = 1;
      expected_read(addr, value, mask);
      if (unknown.exists(int'(addr))) begin
        apply_write(addr, rdata, finish);
        return 1;
      end
      if (mask != 0) begin
        if ((rdata & mask) != (value & mask))
          bench_fail($sformatf("%s read %08x, expected %08x", what, rdata, value));
        return 1;
      end
      if (addr == 12'h014) begin
        if (rdata[15:4] != 0 || rdata[2])
          bench_fail($sformatf("%s: STATUS reads %08x with reserved bits set", what, rdata));
        if (flags_settled(start) && (rdata[0] != axi_err || rdata[1] != uc_err || rdata[31:16] != qerr))
          bench_fail($sformatf("%s: STATUS reads %08x, expected flags AXI_ERR %0d UC_ERR %0d QERR %04x", what,
                               rdata, axi_err, uc_err, qerr));
        checked = 0;
      end else if (addr == 12'h038) begin
        bit [15:0] low;
        longint span;
        low = 16'(evt_low);
        span = evt_high - evt_low;
        if (rdata[31:16] != 0 || (span < 65536 && longint'(16'(rdata[15:0] - low)) > span))
          bench_fail($sformatf("%s: EVT_VALUE of counter %0d reads %08x, expected %0d to %0d", what, evt_index,
                               rdata, evt_low & 65535, evt_high & 65535));
      end else if (addr >= 12'h040 && addr < 12'h060) begin
        if (rdata[31:5] != 0)
          bench_fail($sformatf("%s: CREDIT reads %08x", what, rdata));
        checked = 0;
      end else if (addr >= 12'h100 && addr[4:0] == 5'h10) begin
        int q;
        bit [15:0] span, offset;
        q = int'((addr - 12'h100) >> 5);
        span = fetch_index[q] - dispatch_index[q];
        offset = rdata[15:0] - dispatch_index[q];
        if (rdata[31:16] != 0 || offset > span)
          bench_fail($sformatf("%s: RING_HEAD of queue %0d reads %0d outside %0d to %0d", what, q, rdata,
                               dispatch_index[q], fetch_index[q]));
        checked = 0;
      end else if (addr >= 12'h100 && addr[4:0] == 5'h14) begin
        int q;
        q = int'((addr - 12'h100) >> 5);
        if (rdata[31:13] != 0 || rdata[7] != 0 || rdata[6:0] > 7'd64)
          bench_fail($sformatf("%s: QSTATUS of queue %0d reads %08x", what, q, rdata));
        // RETRY clears at the parse that writes the head.
        if (rdata[12] && rdata[8])
          bench_fail($sformatf("%s: QSTATUS of queue %0d reads %08x, RETRY with a valid head", what, q, rdata));
        checked = 0;
      end
      return checked;
    endfunction

    // SUMMARY
    function int outstanding();
      int total;
      total = 0;
      for (int q = 0; q < 16; q++)
        total += pending[q].size();
      return total;
    endfunction

    function string stuck_report();
      string text;
      text = "";
      for (int q = 0; q < 16; q++)
        if (pending[q].size() > 0)
          text = {text, $sformatf(" [%0d left, next %s, tail %0d fetched %0d delivered %0d%s]", pending[q].size(),
                                  describe(pending[q][0]), ring_tail[q], fetch_index[q], delivered_index[q],
                                  halted[q] ? " halted" : "")};
      return text;
    endfunction

  endclass

endpackage
