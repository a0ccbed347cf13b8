diff -ruN a/tb/oarlock_model.sv b/tb/oarlock_model.sv
--- a/tb/oarlock_model.sv
+++ b/tb/oarlock_model.sv
@@ -122,6 +122,11 @@
   // read need not include it.
   localparam longint SIGNAL_FLIGHT_CYCLES = 50;
 
+  // EVT_WRAP is set one edge after the broadcast of the wrapped value. A signal accepted in pin cycle 0 by a free
+  // bank sets it at the end of pin cycle 3, and later when the signal waits behind others.
+  localparam longint WRAP_SET_CYCLES = 3;
+  localparam longint WRAP_SETTLE_CYCLES = SIGNAL_FLIGHT_CYCLES + WRAP_SET_CYCLES;
+
   // Command ARs of a queue may still be presented this many cycles after its failing beat; their data is
   // discarded like that of bursts already requested.
   localparam longint HALT_CYCLES = 4;
@@ -154,6 +159,10 @@
     bit          axi_err;
     bit          uc_err;
     bit [15:0]   qerr;
+    bit          evt_wrap;
+    bit          evt_wrap_known;     // 0 while a CLEAR may have met a wrap in flight
+    longint      wrap_settle;
+    longint      clear_start;
     longint      flags_settle;
     longint      irq_settle;
     int          irq_busy;
@@ -230,6 +239,10 @@
       axi_err = 0;
       uc_err = 0;
       qerr = 0;
+      evt_wrap = 0;
+      evt_wrap_known = 1;
+      wrap_settle = now;
+      clear_start = now;
       flags_settle = now + SETTLE_CYCLES;
       irq_settle = now + SETTLE_CYCLES;
       for (int e = 0; e < 8; e++) begin
@@ -456,9 +469,10 @@
       string early;
       chosen = -1;
       early = "";
-      if (credit_used[engine] >= longint'(credit_load[engine]) + credit_returned[engine])
-        bench_fail($sformatf("dispatch to engine %0d in cycle %0d without a credit (loaded %0d, returned %0d, used %0d)",
-                             engine, now, credit_load[engine], credit_returned[engine], credit_used[engine]));
+      if (credit_expected(engine) < 2)
+        bench_fail($sformatf("dispatch to engine %0d in cycle %0d with %0d credits, fewer than two (loaded %0d, returned %0d, used %0d)",
+                             engine, now, credit_expected(engine), credit_load[engine], credit_returned[engine],
+                             credit_used[engine]));
       for (int q = 0; q < 16; q++) begin
         command cmd;
         if (pending[q].size() == 0)
@@ -515,6 +529,11 @@
     // SIGNALS
     function void on_signal(int counter, longint now);
       count[counter]++;
+      if (count[counter] % 65536 == 0) begin
+        evt_wrap = 1;
+        evt_wrap_known = 1;
+        wrap_settle = now + WRAP_SETTLE_CYCLES;
+      end
       recent_cycle.push_back(now);
       recent_counter.push_back(counter);
       while (recent_cycle.size() > 0 && recent_cycle[0] < now - 2 * SIGNAL_FLIGHT_CYCLES) begin
@@ -686,8 +705,10 @@
         return;
       if (addr == 12'h010 || addr == 12'h018 || addr == 12'h030)
         irq_busy++;
-      if (addr == 12'h010 && wdata[1])
+      if (addr == 12'h010 && wdata[1]) begin
         clear_busy++;
+        clear_start = now;
+      end
       if (addr == 12'h030)
         uc_store_addr = uc_addr;
       if (core_state(now, now) != CORE_READY)
@@ -810,6 +831,12 @@
             axi_err = 0;
             uc_err = 0;
             qerr = 0;
+            if (wrap_settle < clear_start) begin
+              evt_wrap = 0;
+              evt_wrap_known = 1;
+            end else begin
+              evt_wrap_known = 0;
+            end
             for (int k = 0; k < 16; k++)
               halted[k] = 0;
           end
@@ -925,11 +952,20 @@
         return 1;
       end
       if (addr == 12'h014) begin
-        if (rdata[15:4] != 0 || rdata[2])
+        if (rdata[15:4] != 0)
           bench_fail($sformatf("%s: STATUS reads %08x with reserved bits set", what, rdata));
         if (flags_settled(start) && (rdata[0] != axi_err || rdata[1] != uc_err || rdata[31:16] != qerr))
           bench_fail($sformatf("%s: STATUS reads %08x, expected flags AXI_ERR %0d UC_ERR %0d QERR %04x", what,
                                rdata, axi_err, uc_err, qerr));
+        // Once nothing is in flight, a flag that a CLEAR may or may not have met is taken as read.
+        if (flags_settled(start) && start >= wrap_settle) begin
+          if (!evt_wrap_known) begin
+            evt_wrap = rdata[2];
+            evt_wrap_known = 1;
+          end else if (rdata[2] != evt_wrap) begin
+            bench_fail($sformatf("%s: STATUS reads %08x, expected EVT_WRAP %0d", what, rdata, evt_wrap));
+          end
+        end
         checked = 0;
       end else if (addr == 12'h038) begin
         bit [15:0] low;
diff -ruN a/tb/tb_oarlock.sv b/tb/tb_oarlock.sv
--- a/tb/tb_oarlock.sv
+++ b/tb/tb_oarlock.sv
@@ -116,9 +116,11 @@
   end
 
   // pclk is started at an odd offset so that its edges wander against clk.
+  localparam real PCLK_HALF_NS = 5.0;
+
   initial begin
     #3.7;
-    forever #5.0 pclk = ~pclk;
+    forever #PCLK_HALF_NS pclk = ~pclk;
   end
 
   always @(posedge clk)
@@ -145,6 +147,7 @@
 
   oarlock_model model;
   string test_name = "";
+  string a1_case = "";       // one A1 case of the run alone
   bit verbose = 0;
 
   // CORE RESET STATE
@@ -187,6 +190,7 @@
   bit       engine_hold [8];
   int       engine_allow [8];
   longint   credit_return_cycle [8];   // last cycle with cred_return high
+  longint   return_at [8];             // a held engine returns one credit in this cycle
 
   // SIGNAL SOURCES
   int       sigq [8][$];
@@ -199,6 +203,8 @@
   bit       sig_from_ramp [8];
   longint   sig_accept_cycle [8];
   longint   sig_accepted [8];
+  longint   signal_at [8];             // the port presents signal_counter in this cycle
+  int       signal_counter [8];
 
   // SOFTWARE VIEW OF THE RINGS
   bit [15:0] sw_tail [16];
@@ -221,6 +227,8 @@
       sig_from_ramp[e] = 0;
       sig_accept_cycle[e] = 0;
       sig_accepted[e] = 0;
+      return_at[e] = -1;
+      signal_at[e] = -1;
     end
     for (int q = 0; q < 16; q++) begin
       sw_tail[q] = 0;
@@ -248,6 +256,8 @@
       sigq[e].delete();
       ramp_left[e] = 0;
       sig_presenting[e] = 0;
+      return_at[e] = -1;
+      signal_at[e] = -1;
     end
     error_cmd_queue = -1;
     error_desc_queue = -1;
@@ -315,6 +325,14 @@
       axi_rdata = random128();
     end
 
+    // SCHEDULED SIGNALS AND RETURNS
+    for (int p = 0; p < 8; p++) begin
+      if (cycle == signal_at[p])
+        sigq[p].push_back(signal_counter[p]);
+      if (cycle == return_at[p])
+        engine_allow[p]++;
+    end
+
     // ENGINES
     for (int e = 0; e < 8; e++) begin
       if (engine_due[e].size() == 0 || engine_due[e][0] > cycle)
@@ -817,9 +835,9 @@
   // Every register that the model can predict exactly once all traffic has drained.
   task automatic check_quiet(input int first_queue, input int last_queue);
     bit [31:0] expected;
-    expected = {model.qerr, 12'd0, 1'b1, 1'b0, model.uc_err, model.axi_err};
     wait_cycles(int'(SETTLE_CYCLES));
-    reg_expect(STATUS, expected, 32'hFFFF_FFFF, "STATUS when idle");
+    expected = {model.qerr, 12'd0, 1'b1, model.evt_wrap, model.uc_err, model.axi_err};
+    reg_expect(STATUS, expected, model.evt_wrap_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFB, "STATUS when idle");
     for (int q = first_queue; q <= last_queue; q++) begin
       reg_expect(ring_reg(q, QSTATUS), {20'd0, model.halted[q], 11'd0}, 32'hFFFF_FFFF,
                  $sformatf("QSTATUS[%0d] when idle", q));
@@ -1332,7 +1350,7 @@
     longint done [16];
     bench_start();
     build_ucode_image();
-    load_ucode(UC_TWO_WAITS, UC_ONE_WAIT + 7);
+    load_ucode(UC_TWO_WAITS, UC_PLAIN + 7);
     for (int q = 0; q < 16; q++)
       config_queue(q, 40'h0200_0000 + 40'(q) * 40'h1000, 6);
     for (int e = 0; e < 8; e++)
@@ -1341,6 +1359,10 @@
     axi_latency = 3;
     engine_delay_min = 4;
     engine_delay_max = 12;
+    if (a1_case != "") begin
+      wrap_cases();
+      return;
+    end
 
     // RANDOM WAITS, SIGNALS IN ANY ORDER
     begin
@@ -1551,6 +1573,7 @@
     end
     drain(1000, "targets around the wrap");
     check_quiet(0, 15);
+    wrap_cases();
   endtask
 
   task automatic ramp(input int port, input int counter, input longint count);
@@ -2529,6 +2552,10 @@
       set_credits(e, 8);
     ctrl_write(1, 0, 0);
     axi_latency = 3;
+    if (a1_case != "") begin
+      credit_cases();
+      return;
+    end
 
     // WAIT POOL FULL
     // Eight heads with four unmet waits take all 32 slots, and the parses of the other eight queues are
@@ -2646,21 +2673,22 @@
                                model.dispatch_queues[i]));
 
     // CREDITS EXHAUSTED AND RETURNED
+    // One credit stays unused, so three credits take two operations.
     set_credits(3, 3);
     engine_hold[3] = 1;
     for (int k = 0; k < 10; k++)
       put_command(0, command_d(UC_PLAIN + 3, 0, 0, 0, 0, 0, 0, tag(0, 100 + k)));
     ring(0);
     wait_cycles(400);
-    if (model.credit_used[3] != 3)
-      bench_fail($sformatf("engine 3 with 3 credits received %0d operations", model.credit_used[3]));
-    reg_expect(credit_reg(3), 0, 32'hFFFF_FFFF, "CREDIT[3] exhausted");
+    if (model.credit_used[3] != 2)
+      bench_fail($sformatf("engine 3 with 3 credits received %0d operations, expected 2", model.credit_used[3]));
+    reg_expect(credit_reg(3), 1, 32'hFFFF_FFFF, "CREDIT[3] exhausted");
     engine_allow[3] = 1;
     wait_cycles(200);
-    if (model.credit_used[3] != 4)
-      bench_fail($sformatf("engine 3 received %0d operations after returning one credit, expected 4",
+    if (model.credit_used[3] != 3)
+      bench_fail($sformatf("engine 3 received %0d operations after returning one credit, expected 3",
                            model.credit_used[3]));
-    reg_expect(credit_reg(3), 0, 32'hFFFF_FFFF, "CREDIT[3] after one return");
+    reg_expect(credit_reg(3), 1, 32'hFFFF_FFFF, "CREDIT[3] after one return");
     engine_hold[3] = 0;
     drain(2000, "credits returned");
     reg_expect(credit_reg(3), 3, 32'hFFFF_FFFF, "CREDIT[3] after all returns");
@@ -2690,6 +2718,7 @@
     drain(2000, "fetch after CLEAR");
     reg_write(IRQ_MASK, 32'h0);
     check_quiet(0, 15);
+    credit_cases();
   endtask
 
   // MICROCODE
@@ -3187,7 +3216,8 @@
   // can grant from cycle c + 2, and the station's output register drives disp_valid in c + 4.
   localparam longint CREDIT_TO_DISPATCH = 4;
 
-  // The head of queue q is parsed and lacks only a credit of its engine, which holds one operation that is due.
+  // The head of queue q is parsed and lacks only a second credit of its engine, which holds one operation that is
+  // due.
   task automatic wait_head_on_credit(input int q, input int engine, input string what);
     bit [31:0] data;
     longint deadline;
@@ -3198,9 +3228,9 @@
                              model.stuck_report()));
       @(negedge clk);
     end
-    if (model.credit_expected(engine) != 0)
-      bench_fail($sformatf("cycle %0d: %s: engine %0d has %0d credits, expected none", cycle, what, engine,
-                           model.credit_expected(engine)));
+    if (model.credit_expected(engine) != 1)
+      bench_fail($sformatf("cycle %0d: %s: engine %0d has %0d credits, expected the one that stays unused", cycle,
+                           what, engine, model.credit_expected(engine)));
     for (int poll = 0; poll < 30; poll++) begin
       reg_read(ring_reg(q, QSTATUS), data);
       if (data[10:8] == 3'b001)
@@ -3249,13 +3279,13 @@
     one_command(0, command_d(0, 1990, 0, 0, 0, 0, 0, tag(0, 0)), "word 0 after stores cut by core resets");
 
     // PRESETN IN MID-TRAFFIC
-    // Slow engines keep work queued through every APB reset below, and any of them may have no credit for a
-    // whole pulse. Engine 7 therefore serves queue 0 alone and gets back its one credit only when presetn
-    // falls, so that the head of queue 0 becomes ready in every pulse.
+    // Slow engines keep work queued through every APB reset below, and any of them may have no credit to spare
+    // for a whole pulse. Engine 7 therefore serves queue 0 alone, loaded with two credits, and gets back the one
+    // it uses only when presetn falls, so that the head of queue 0 becomes ready in every pulse.
     engine_delay_min = 60;
     engine_delay_max = 200;
     standard_setup(8);
-    set_credits(7, 1);
+    set_credits(7, 2);
     engine_hold[7] = 1;
     reg_write(IRQ_MASK, 32'h1);
     reg_write(DESC_BASE_LO, 32'h1234_5670);
@@ -3394,7 +3424,7 @@
     for (int q = 0; q < 16; q++)
       config_queue(q, 40'h0B00_0000 + 40'(q) * 40'h1000 + 40'(q % 4) * 40'h40, random_range(3, 8));
     for (int e = 0; e < 8; e++)
-      set_credits(e, random_range(1, 20));
+      set_credits(e, random_range(2, 20));
     ctrl_write(1, 0, 0);
     reg_write(IRQ_MASK, 32'h3);
     for (int e = 0; e < 8; e++) begin
@@ -3496,6 +3526,592 @@
     check_quiet(0, 15);
   endtask
 
+  // A1 CASES
+  // Each case starts from an idle block and leaves it idle. A run given +case=NAME makes its setup and that case
+  // alone.
+  function automatic bit case_on(string name);
+    return a1_case == "" || a1_case == name;
+  endfunction
+
+  task automatic check_case_name(input string names [$]);
+    if (a1_case == "")
+      return;
+    foreach (names[i])
+      if (names[i] == a1_case)
+        return;
+    bench_fail($sformatf("bench: test %s has no case %s", test_name, a1_case));
+  endtask
+
+  // The port presents the signal in the given cycle, which must find the port idle and its bank free.
+  task automatic signal_in_cycle(input int port, input int counter, input longint at);
+    signal_counter[port] = counter;
+    signal_at[port] = at;
+  endtask
+
+  task automatic expect_signal_cycle(input int port, input string what);
+    while (cycle <= signal_at[port])
+      @(negedge clk);
+    if (sig_accept_cycle[port] != signal_at[port])
+      bench_fail($sformatf("bench: %s: signal on port %0d accepted in cycle %0d, scheduled for %0d", what, port,
+                           sig_accept_cycle[port], signal_at[port]));
+    signal_at[port] = -1;
+  endtask
+
+  task automatic expect_return_cycle(input int engine, input string what);
+    while (cycle <= return_at[engine])
+      @(negedge clk);
+    if (credit_return_cycle[engine] != return_at[engine])
+      bench_fail($sformatf("bench: %s: engine %0d returned its credit in cycle %0d, scheduled for %0d", what, engine,
+                           credit_return_cycle[engine], return_at[engine]));
+    return_at[engine] = -1;
+  endtask
+
+  // Ports idle and every engine that is not held done with its operations.
+  task automatic wait_quiet(input string what);
+    longint deadline;
+    bit busy;
+    deadline = cycle + 3000;
+    do begin
+      busy = 0;
+      for (int p = 0; p < 8; p++)
+        if (sigq[p].size() != 0 || sig_presenting[p] || ramp_left[p] != 0 || (!engine_hold[p] && engine_due[p].size() != 0))
+          busy = 1;
+      if (busy)
+        @(negedge clk);
+      if (cycle > deadline)
+        bench_fail($sformatf("cycle %0d: %s: ports and engines never went quiet", cycle, what));
+    end while (busy);
+    wait_cycles(20);
+  endtask
+
+  // TWO CREDITS
+  // Engines are held in these cases, so that a credit comes back only when the case lets it.
+  task automatic credit_one();
+    int engine, q, busy;
+    longint done, busy_done;
+    engine = 2;
+    q = 0;
+    busy = 1;
+    engine_hold[engine] = 1;
+    set_credits(engine, 1);
+    done = model.dispatched_queue[q];
+    busy_done = model.dispatched_queue[busy];
+    for (int k = 0; k < 2; k++)
+      put_command(q, command_d(UC_PLAIN + engine, 0, 0, 0, 0, 0, 0, tag(q, 900 + k)));
+    ring(q);
+    wait_cycles(100);
+
+    // Another queue's heads are granted past the one without a second credit.
+    for (int k = 0; k < 16; k++)
+      put_command(busy, command_d(UC_PLAIN + 5, 0, 0, 0, 0, 0, 0, tag(busy, 900 + k)));
+    ring(busy);
+    wait_dispatched(busy, busy_done + 16, 2000, "queue of engine 5 beside a head on one credit");
+    wait_cycles(200);
+    if (model.dispatched_queue[q] != done)
+      bench_fail($sformatf("engine %0d loaded with 1 received an operation", engine));
+    reg_expect(ring_reg(q, QSTATUS), 32'h0000_0101, 32'h0000_1F7F, "QSTATUS of a head on one credit");
+    reg_expect(credit_reg(engine), 1, 32'hFFFF_FFFF, "CREDIT of an engine loaded with 1");
+    reg_expect(STATUS, 0, 32'h0000_0008, "STATUS.IDLE with a head on one credit");
+
+    engine_hold[engine] = 0;
+    set_credits(engine, 2);
+    drain(2000, "heads on one credit, once the engine is loaded with 2");
+  endtask
+
+  task automatic credit_two();
+    int engine, q;
+    longint done;
+    engine = 3;
+    q = 2;
+    engine_hold[engine] = 1;
+    set_credits(engine, 2);
+    done = model.dispatched_queue[q];
+    for (int k = 0; k < 3; k++)
+      put_command(q, command_d(UC_PLAIN + engine, 0, 0, 0, 0, 0, 0, tag(q, 910 + k)));
+    ring(q);
+    wait_dispatched(q, done + 1, 300, "engine loaded with 2");
+    wait_cycles(200);
+    if (model.dispatched_queue[q] != done + 1)
+      bench_fail($sformatf("engine %0d loaded with 2 received %0d operations previous a return", engine,
+                           model.dispatched_queue[q] - done));
+    reg_expect(credit_reg(engine), 1, 32'hFFFF_FFFF, "CREDIT after one operation on two credits");
+
+    // One return brings the count back to 2, which lets exactly one more operation go.
+    engine_allow[engine] = 1;
+    wait_dispatched(q, done + 2, 100, "engine back at two credits after a return");
+    wait_cycles(200);
+    if (model.dispatched_queue[q] != done + 2)
+      bench_fail($sformatf("engine %0d received %0d operations after one return, expected 2", engine,
+                           model.dispatched_queue[q] - done));
+    reg_expect(credit_reg(engine), 1, 32'hFFFF_FFFF, "CREDIT after a return and a second operation");
+
+    engine_hold[engine] = 0;
+    drain(2000, "engine loaded with 2");
+    reg_expect(credit_reg(engine), 2, 32'hFFFF_FFFF, "CREDIT after every return");
+  endtask
+
+  // At one credit the return is counted in cycle c + 1, where the grant still sees one credit, so the
+  // head is granted in c + 2 and reaches disp_valid in c + 4.
+  task automatic return_grant_one();
+    int engine, q;
+    longint done, returned;
+    engine = 4;
+    q = 3;
+    engine_hold[engine] = 1;
+    set_credits(engine, 2);
+    done = model.dispatched_queue[q];
+    for (int k = 0; k < 2; k++)
+      put_command(q, command_d(UC_PLAIN + engine, 0, 0, 0, 0, 0, 0, tag(q, 920 + k)));
+    ring(q);
+    wait_dispatched(q, done + 1, 300, "first operation on two credits");
+    wait_head_on_credit(q, engine, "return at one credit");
+    wait_cycles(20);
+    returned = cycle + 4;
+    return_at[engine] = returned;
+    expect_return_cycle(engine, "return at one credit");
+    wait_dispatched(q, done + 2, 40, "head on one credit after a return");
+    if (model.last_dispatch_cycle[q] != returned + CREDIT_TO_DISPATCH)
+      bench_fail($sformatf("head on one credit dispatched %0d cycles after the return, expected %0d",
+                           model.last_dispatch_cycle[q] - returned, CREDIT_TO_DISPATCH));
+    reg_expect(credit_reg(engine), 1, 32'hFFFF_FFFF, "CREDIT after a return at one credit");
+    engine_hold[engine] = 0;
+    drain(2000, "return at one credit");
+  endtask
+
+  // At two credits a head is released by a signal, and the return is counted in the cycle of its grant. The
+  // grant goes ahead and the count stays 2, so exactly one of the two commands behind it follows. The
+  // release latency is taken from a first release, and the grant falls two cycles previous disp_valid.
+  task automatic return_grant_two();
+    int engine, q, port, counter, latency;
+    longint done, accepted, granted;
+    engine = 5;
+    q = 4;
+    port = 2;
+    counter = counter_in_bank(2, 1996);
+    engine_hold[engine] = 1;
+    set_credits(engine, 3);
+    done = model.dispatched_queue[q];
+    put_command(q, command_d(UC_ONE_WAIT + engine, POOL_SIGNAL, 0, counter, int'(model.count[counter]) + 1, 0, 0,
+                             tag(q, 930)));
+    ring(q);
+    wait_head_waiting(q, "first release on three credits");
+    wait_quiet("first release on three credits");
+    signal(port, counter);
+    wait_dispatched(q, done + 1, 100, "first release on three credits");
+    latency = int'(model.last_dispatch_cycle[q] - sig_accept_cycle[port]);
+
+    put_command(q, command_d(UC_ONE_WAIT + engine, POOL_SIGNAL, 0, counter, int'(model.count[counter]) + 1, 0, 0,
+                             tag(q, 931)));
+    for (int k = 0; k < 2; k++)
+      put_command(q, command_d(UC_PLAIN + engine, 0, 0, 0, 0, 0, 0, tag(q, 932 + k)));
+    ring(q);
+    wait_head_waiting(q, "release at two credits");
+    wait_quiet("release at two credits");
+    accepted = cycle + 6;
+    granted = accepted + longint'(latency) - 2;
+    signal_in_cycle(port, counter, accepted);
+    return_at[engine] = granted - 1;
+    expect_signal_cycle(port, "release at two credits");
+    expect_return_cycle(engine, "return in the cycle of a grant");
+    wait_dispatched(q, done + 2, 40, "release at two credits");
+    if (model.last_dispatch_cycle[q] != accepted + longint'(latency))
+      bench_fail($sformatf("head released at two credits dispatched %0d cycles after its signal, the first took %0d",
+                           model.last_dispatch_cycle[q] - accepted, latency));
+    wait_dispatched(q, done + 3, 100, "command behind a grant that met a return");
+    wait_cycles(200);
+    if (model.dispatched_queue[q] != done + 3)
+      bench_fail($sformatf("engine %0d received %0d operations on three credits and one return, expected 3", engine,
+                           model.dispatched_queue[q] - done));
+    reg_expect(credit_reg(engine), 1, 32'hFFFF_FFFF, "CREDIT after a return in the cycle of a grant");
+    engine_hold[engine] = 0;
+    drain(2000, "return in the cycle of a grant");
+  endtask
+
+  // After a core reset every count is zero. Heads of all eight engines wait at zero and at one credit, and
+  // each engine takes one operation at two.
+  task automatic credit_reset();
+    core_reset_pulse(5);
+    wait_core_ready();
+    for (int e = 0; e < 8; e++)
+      reg_expect(credit_reg(e), 0, 32'hFFFF_FFFF, $sformatf("CREDIT[%0d] after a core reset", e));
+    for (int q = 0; q < 8; q++)
+      config_queue(q, 40'h0700_0000 + 40'(q) * 40'h1000, 6);
+    ctrl_write(1, 0, 0);
+    for (int e = 0; e < 8; e++)
+      engine_hold[e] = 1;
+    for (int q = 0; q < 8; q++) begin
+      for (int k = 0; k < 2; k++)
+        put_command(q, command_d(UC_PLAIN + q, 0, 0, 0, 0, 0, 0, tag(q, 940 + k)));
+      ring(q);
+    end
+    wait_cycles(300);
+    for (int e = 0; e < 8; e++)
+      set_credits(e, 1);
+    wait_cycles(300);
+    if (model.dispatched != 0)
+      bench_fail($sformatf("%0d operations dispatched with every engine at one credit", model.dispatched));
+    for (int e = 0; e < 8; e++)
+      set_credits(e, 2);
+    for (int q = 0; q < 8; q++)
+      wait_dispatched(q, 1, 300, "heads of every engine at two credits");
+    wait_cycles(200);
+    for (int q = 0; q < 8; q++) begin
+      if (model.dispatched_queue[q] != 1)
+        bench_fail($sformatf("engine %0d loaded with 2 received %0d operations previous a return", q,
+                             model.dispatched_queue[q]));
+      reg_expect(credit_reg(q), 1, 32'hFFFF_FFFF, $sformatf("CREDIT[%0d] after one operation on two credits", q));
+    end
+    for (int e = 0; e < 8; e++)
+      engine_hold[e] = 0;
+    drain(2000, "heads of every engine after a core reset");
+    for (int e = 0; e < 8; e++)
+      set_credits(e, 8);
+  endtask
+
+  task automatic credit_cases();
+    check_case_name('{"credit_one", "credit_two", "return_grant_one", "return_grant_two", "credit_reset"});
+    engine_delay_min = 8;
+    engine_delay_max = 24;
+    if (case_on("credit_one"))
+      credit_one();
+    if (case_on("credit_two"))
+      credit_two();
+    if (case_on("return_grant_one"))
+      return_grant_one();
+    if (case_on("return_grant_two"))
+      return_grant_two();
+    if (case_on("credit_reset"))
+      credit_reset();
+    check_quiet(0, 15);
+  endtask
+
+  // PCLK PHASE
+  // A core transfer crosses into clk through synchronizers, so the cycle in which the core takes it depends
+  // on where the pclk edges fall between clk edges. Transfers that start at pclk edges of one class are taken
+  // the same number of cycles after their start. The class sums, over the pclk edges of the first three pclk
+  // cycles, the clk periods previous each, so it steps wherever a pclk edge passes a clk edge.
+  realtime clk_rise_time = 0;
+  longint  phase_reference = -1;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // The bridge takes a new transfer only once the last handshake has ended on both sides, so a timed transfer
+  // starts at least eight pclk cycles after the one previous.
+  task automatic wait_phase_class();
+    repeat (8) @(negedge pclk);
+    for (int k = 0; k < 4000; k++) begin
+      longint phase_class;
+      real offset, position, margin;
+      @(negedge pclk);
+      offset = $realtime - clk_rise_time;
+      phase_class = 0;
+      margin = period_ns;
+      for (int j = 0; j < 6; j++) begin
+        position = (offset + j * PCLK_HALF_NS) / period_ns;
+        phase_class += longint'($floor(position));
+        if ((position - $floor(position)) * period_ns < margin)
+          margin = (position - $floor(position)) * period_ns;
+        if (($floor(position) + 1 - position) * period_ns < margin)
+          margin = ($floor(position) + 1 - position) * period_ns;
+      end
+      if (phase_reference < 0 && margin > 0.05 * period_ns)
+        phase_reference = phase_class;
+      if (phase_class == phase_reference && margin > 0.005)
+        return;
+    end
+    bench_fail("bench: no pclk edge of the reference phase class in 4000 pclk cycles");
+  endtask
+
+  // TAKE CYCLE
+  // A held engine returns one credit a set number of cycles after a transfer of CREDIT starts. A read counts the
+  // return when the return is at least two cycles previous the cycle in which the core takes the read. A write
+  // overrides the return when the return is counted at the edge of the write or earlier. The offset found is
+  // the last one that the read counts, or that the write overrides, bisected between 1 and 60 cycles. The core
+  // takes every register in the same cycle of a transfer, so the offsets hold for STATUS and CTRL as well.
+  localparam int TAKE_ENGINE = 6;
+  localparam int TAKE_WRITTEN = 4;
+  int take_offset [2] = '{-1, -1};
+
+  task automatic take_trial(input bit write, input int offset, output bit early);
+    bit [31:0] rdata;
+    bit err, abandoned, checked;
+    int previous;
+    wait_phase_class();
+    previous = model.credit_expected(TAKE_ENGINE);
+    return_at[TAKE_ENGINE] = cycle + offset;
+    reg_access(write, credit_reg(TAKE_ENGINE), TAKE_WRITTEN, 1, rdata, err, abandoned, checked);
+    expect_return_cycle(TAKE_ENGINE, "return during a CREDIT transfer");
+    if (write) begin
+      reg_read(credit_reg(TAKE_ENGINE), rdata);
+      if (rdata != TAKE_WRITTEN && rdata != TAKE_WRITTEN + 1)
+        bench_fail($sformatf("CREDIT written with %0d and one return reads %0d", TAKE_WRITTEN, rdata));
+      early = rdata == TAKE_WRITTEN;
+      model.credit_returned[TAKE_ENGINE] += longint'(rdata) - longint'(model.credit_expected(TAKE_ENGINE));
+    end else begin
+      if (rdata != previous && rdata != previous + 1)
+        bench_fail($sformatf("CREDIT read with one return in flight reads %0d, expected %0d or %0d", rdata, previous,
+                             previous + 1));
+      early = rdata == previous + 1;
+    end
+  endtask
+
+  task automatic find_take_offset(input bit write);
+    int low, high, middle;
+    bit early;
+    if (take_offset[write] >= 0)
+      return;
+    if (!engine_hold[TAKE_ENGINE]) begin
+      longint done;
+      engine_hold[TAKE_ENGINE] = 1;
+      set_credits(TAKE_ENGINE, 24);
+      done = model.dispatched_queue[15];
+      for (int k = 0; k < 23; k++)
+        put_command(15, command_d(UC_PLAIN + TAKE_ENGINE, 0, 0, 0, 0, 0, 0, tag(15, 960 + k)));
+      ring(15);
+      wait_dispatched(15, done + 23, 1000, "operations held for the take cycle");
+      wait_cycles(engine_delay_max + 10);
+    end
+    low = 1;
+    high = 60;
+    take_trial(write, low, early);
+    if (!early)
+      bench_fail($sformatf("a return 1 cycle after the start of a CREDIT %s was not %s",
+                           write ? string'("write") : string'("read"),
+                           write ? string'("overridden") : string'("counted")));
+    take_trial(write, high, early);
+    if (early)
+      bench_fail($sformatf("a return 60 cycles after the start of a CREDIT %s was %s",
+                           write ? string'("write") : string'("read"),
+                           write ? string'("overridden") : string'("counted")));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      take_trial(write, middle, early);
+      if (early)
+        low = middle;
+      else
+        high = middle;
+    end
+    take_offset[write] = low;
+    if (write)
+      $display("wrap: a CREDIT write overrides a return up to %0d cycles after its start", low);
+    else
+      $display("wrap: a CREDIT read counts a return up to %0d cycles after its start", low);
+  endtask
+
+  // WRAP FLAG
+  // Counters are ramped to 0xFFFF two to a bank, in parallel. The single counters serve the probe and read
+  // cases, both CLEAR cases and the sweep; the four counters of the several-bank case lie one in each bank.
+  localparam int WRAP_READ = 0;
+  localparam int WRAP_EARLY = 1;
+  localparam int WRAP_SAME = 2;
+  localparam int WRAP_SWEEP = 3;
+  int wrap_single [4];
+  int wrap_banks [4];
+
+  task automatic ramp_to_top();
+    bit need_single [4], need_banks;
+    longint start, longest;
+    need_single[WRAP_READ] = case_on("wrap_probe") || case_on("wrap_read");
+    need_single[WRAP_EARLY] = case_on("wrap_clear");
+    need_single[WRAP_SAME] = case_on("wrap_clear") || case_on("wrap_reset");
+    need_single[WRAP_SWEEP] = case_on("wrap_reset");
+    need_banks = case_on("wrap_banks");
+    longest = 0;
+    for (int b = 0; b < 4; b++) begin
+      wrap_single[b] = counter_in_bank(b, 1040 + 16 * b);
+      wrap_banks[b] = counter_in_bank(b, 1120 + 16 * b);
+      if (need_single[b])
+        ramp(b, wrap_single[b], 65535 - model.count[wrap_single[b]] % 65536);
+      if (need_banks)
+        ramp(4 + b, wrap_banks[b], 65535 - model.count[wrap_banks[b]] % 65536);
+    end
+    for (int p = 0; p < 8; p++)
+      if (ramp_left[p] > longest)
+        longest = ramp_left[p];
+    start = cycle;
+    while (!core_side_idle()) begin
+      if (cycle > start + 2 * longest + 1000)
+        bench_fail($sformatf("cycle %0d: ramps to 0xFFFF, two ports to a bank, took over %0d cycles", cycle,
+                             2 * longest + 1000));
+      @(negedge clk);
+    end
+    $display("wrap: counters ramped to 0xFFFF in %0d cycles", cycle - start);
+  endtask
+
+  task automatic clear_wrap(input string what);
+    ctrl_write(1, 1, 0);
+    wait_cycles(int'(WRAP_SETTLE_CYCLES));
+    reg_expect(STATUS, 0, 32'h0000_0004, what);
+  endtask
+
+  task automatic expect_wrap(input bit value, input string what);
+    bit [31:0] data;
+    reg_read(STATUS, data);
+    if (data[2] != value)
+      bench_fail($sformatf("cycle %0d: %s: STATUS reads %08x, expected EVT_WRAP %0d", cycle, what, data, value));
+  endtask
+
+  // Probes and EVT_VALUE reads of a counter at 0xFFFF write nothing. A wait with target 0xFFFF is met at its
+  // probe; one with target 0 waits for the wrap.
+  longint probe_target = -1;   // dispatches of queue 0 once the probed counter has wrapped
+
+  task automatic wrap_probe();
+    int c;
+    longint done;
+    c = wrap_single[WRAP_READ];
+    done = model.dispatched_queue[0];
+    reg_write(EVT_INDEX, c);
+    reg_expect(EVT_VALUE, 32'h0000_FFFF, 32'hFFFF_FFFF, "EVT_VALUE of a counter at 0xFFFF");
+    reg_expect(EVT_VALUE, 32'h0000_FFFF, 32'hFFFF_FFFF, "EVT_VALUE of a counter at 0xFFFF, read again");
+    put_command(0, command_d(UC_ONE_WAIT + 7, POOL_SIGNAL, 0, c, 16'hFFFF, 0, 0, tag(0, 950)));
+    put_command(0, command_d(UC_TWO_WAITS + 7, POOL_SIGNAL, 0, c, 16'h0000, c, 16'hFFFF, tag(0, 951)));
+    ring(0);
+    wait_dispatched(0, done + 1, 300, "wait met at 0xFFFF");
+    wait_head_waiting(0, "wait for the wrap");
+    wait_quiet("probes of a counter at 0xFFFF");
+    wait_cycles(int'(WRAP_SETTLE_CYCLES));
+    expect_wrap(0, "probes and EVT_VALUE reads of a counter at 0xFFFF");
+    probe_target = done + 2;
+    if (!case_on("wrap_read")) begin
+      signal(WRAP_READ, c);
+      wait_dispatched(0, done + 2, 100, "wait across the wrap");
+      wait_cycles(int'(WRAP_SETTLE_CYCLES));
+      expect_wrap(1, "signal after probes of a counter at 0xFFFF");
+      clear_wrap("EVT_WRAP after CLEAR");
+    end
+  endtask
+
+  // The read is taken in cycle T, two cycles after the last return that it counts. A signal accepted in T - 3
+  // sets the flag at the edge that ends T, so the read returns 0 and the next read 1.
+  task automatic wrap_read();
+    bit [31:0] data;
+    int c;
+    longint at;
+    c = wrap_single[WRAP_READ];
+    find_take_offset(0);
+    wait_quiet("read in the cycle that the flag sets");
+    wait_phase_class();
+    at = cycle + take_offset[0] + 2 - WRAP_SET_CYCLES;
+    signal_in_cycle(WRAP_READ, c, at);
+    reg_read(STATUS, data);
+    expect_signal_cycle(WRAP_READ, "read in the cycle that the flag sets");
+    if (data[2])
+      bench_fail($sformatf("STATUS read in the cycle that EVT_WRAP sets reads %08x, expected bit 2 at 0", data));
+    expect_wrap(1, "read after the cycle that the flag sets");
+    wait_cycles(200);
+    expect_wrap(1, "EVT_WRAP previous a CLEAR");
+    if (probe_target >= 0)
+      wait_dispatched(0, probe_target, 100, "wait across the wrap");
+    clear_wrap("EVT_WRAP after CLEAR");
+  endtask
+
+  // Four banks set the flag at one edge, the edge that starts the cycle in which the read is taken: the read
+  // returns 1, and one CLEAR leaves nothing behind.
+  task automatic wrap_banks_case();
+    bit [31:0] data;
+    longint at;
+    find_take_offset(0);
+    wait_quiet("wraps in four banks");
+    wait_phase_class();
+    at = cycle + take_offset[0] + 1 - WRAP_SET_CYCLES;
+    for (int b = 0; b < 4; b++)
+      signal_in_cycle(4 + b, wrap_banks[b], at);
+    reg_read(STATUS, data);
+    for (int b = 0; b < 4; b++)
+      expect_signal_cycle(4 + b, "wraps in four banks");
+    if (!data[2])
+      bench_fail($sformatf("STATUS read in the cycle after four banks set the flag reads %08x, expected bit 2 at 1", data));
+    for (int b = 0; b < 4; b++) begin
+      reg_write(EVT_INDEX, wrap_banks[b]);
+      reg_expect(EVT_VALUE, 0, 32'hFFFF_FFFF, $sformatf("EVT_VALUE of counter %0d after its wrap", wrap_banks[b]));
+    end
+    clear_wrap("EVT_WRAP after one CLEAR of four wraps");
+    wait_cycles(200);
+    expect_wrap(0, "EVT_WRAP a while after one CLEAR of four wraps");
+  endtask
+
+  // The CLEAR acts at the edge that ends T + 1 for a write taken in T, the edge at which it overrides a return
+  // from cycle T. A wrap that sets the flag at that edge keeps it, and one edge earlier the CLEAR wins.
+  task automatic wrap_clear_trial(input int role, input int edges_before, input bit kept, input string what);
+    bit [31:0] rdata;
+    bit err, abandoned, checked;
+    longint at;
+    wait_quiet(what);
+    wait_phase_class();
+    at = cycle + take_offset[1] + 1 - WRAP_SET_CYCLES - edges_before;
+    signal_in_cycle(role, wrap_single[role], at);
+    reg_access(1, CTRL, 32'h3, 1, rdata, err, abandoned, checked);
+    expect_signal_cycle(role, what);
+    wait_cycles(int'(WRAP_SETTLE_CYCLES));
+    expect_wrap(kept, what);
+  endtask
+
+  task automatic wrap_clear();
+    find_take_offset(1);
+    wrap_clear_trial(WRAP_EARLY, 1, 0, "flag set one edge previous a CLEAR");
+    wrap_clear_trial(WRAP_SAME, 0, 1, "flag set at the edge of a CLEAR");
+    expect_wrap(1, "EVT_WRAP kept through a CLEAR at its edge");
+  endtask
+
+  // The flag survives an APB reset and never raises irq. A core reset clears it, and the sweep that follows
+  // writes zero to a counter at 0xFFFF, which is no wrap.
+  task automatic wrap_reset();
+    int c;
+    c = wrap_single[WRAP_SWEEP];
+    if (!case_on("wrap_clear")) begin
+      signal(WRAP_SAME, wrap_single[WRAP_SAME]);
+      wait_quiet("wrap previous the resets");
+      wait_cycles(int'(WRAP_SETTLE_CYCLES));
+    end
+    expect_wrap(1, "EVT_WRAP previous the resets");
+    reg_write(IRQ_MASK, 32'h7);
+    reg_expect(IRQ_MASK, 32'h3, 32'hFFFF_FFFF, "IRQ_MASK written with bit 2");
+    wait_cycles(300);
+    if (irq !== 1'b0)
+      bench_fail("irq high with only EVT_WRAP set");
+    apb_reset_pulse(4);
+    expect_wrap(1, "EVT_WRAP after an APB reset");
+    reg_write(IRQ_MASK, 32'h0);
+
+    for (int e = 0; e < 8; e++)
+      engine_hold[e] = 0;
+    drain(3000, "traffic previous the core reset");
+    reg_write(EVT_INDEX, c);
+    reg_expect(EVT_VALUE, 32'h0000_FFFF, 32'hFFFF_FFFF, "counter at 0xFFFF previous the core reset");
+    core_reset_pulse(5);
+    wait_core_ready();
+    reg_expect(STATUS, 32'h8, 32'hFFFF_FFFF, "STATUS after a core reset that swept a counter at 0xFFFF");
+    reg_write(EVT_INDEX, c);
+    reg_expect(EVT_VALUE, 0, 32'hFFFF_FFFF, "counter swept from 0xFFFF");
+    signal(WRAP_SWEEP, c);
+    wait_quiet("signal after the sweep");
+    wait_cycles(int'(WRAP_SETTLE_CYCLES));
+    reg_expect(EVT_VALUE, 1, 32'hFFFF_FFFF, "counter swept from 0xFFFF, signalled once");
+    expect_wrap(0, "signal after the sweep");
+  endtask
+
+  task automatic wrap_cases();
+    check_case_name('{"wrap_probe", "wrap_read", "wrap_banks", "wrap_clear", "wrap_reset"});
+    ramp_to_top();
+    if (model.evt_wrap || !model.evt_wrap_known)
+      clear_wrap("EVT_WRAP after CLEAR");
+    if (case_on("wrap_probe"))
+      wrap_probe();
+    if (case_on("wrap_read"))
+      wrap_read();
+    if (case_on("wrap_banks"))
+      wrap_banks_case();
+    if (case_on("wrap_clear"))
+      wrap_clear();
+    if (case_on("wrap_reset"))
+      wrap_reset();
+    for (int e = 0; e < 8; e++)
+      engine_hold[e] = 0;
+    drain(3000, "wrap cases");
+    check_quiet(0, 15);
+  endtask
+
   // RUN
   longint watchdog_cycles = 400000;
 
@@ -3504,6 +4120,8 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("case=%s", a1_case))
+      a1_case = "";
     begin
       int seed;
       if ($value$plusargs("seed=%d", seed))
