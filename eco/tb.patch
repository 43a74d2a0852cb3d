--- a/model/ref/lupine_ref_pkg.sv
+++ b/model/ref/lupine_ref_pkg.sv
@@ -28,7 +28,10 @@
   localparam bit [15:0] REG_QCTL_BASE        = 16'h0400;
   localparam bit [15:0] REG_CTX_BASE         = 16'h0800;
 
-  localparam bit [31:0] ID_VALUE = 32'h4C49_0001;
+  localparam bit [31:0] ID_VALUE = 32'h4C49_0002;
+
+  // Cycles from the start of a BATCH access to the first age tick that it can give
+  localparam int AGE_SLACK = 48;
 
   function automatic bit [15:0] qctl_address(int queue_index);
     return REG_QCTL_BASE + 16'(queue_index * 4);
@@ -67,6 +70,10 @@
     bit [31:0] cnt_tail_dropped;
     bit [31:0] cnt_rejected;
 
+    // BATCH values at the engine, with the cycle from which each counts
+    int        batch_cycle [$];
+    bit [15:0] batch_value [$];
+
     // Doorbell batches: accept cycles not yet covered, per queue
     int accept_cycle [256][$];
     int     accepts_total [256];
@@ -87,6 +94,8 @@
       window = 0;
       retry = 32'h0404;
       batch = 32'h0100;
+      batch_cycle = '{-(1 << 30)};
+      batch_value = '{16'h0100};
       ctx_high = 0;
       for (int q = 0; q < 256; q++) begin
         qctl[q] = 0;
@@ -180,8 +189,67 @@
       return 8 * int'(retry[15:8]);
     endfunction
 
+    // Age period in cycles; 0 while the batch age is off
     function int age_period();
-      return (batch[15:0] == 0) ? 1 : int'(batch[15:0]);
+      return int'(batch[15:0]);
+    endfunction
+
+    // A BATCH write is noted when its access starts
+    function void batch_taken(int cycle);
+      batch_cycle.push_back(cycle);
+      batch_value.push_back(batch[15:0]);
+    endfunction
+
+    // Range of age ticks between two cycles. A period of 0 gives no tick, and a nonzero write after 0 gives
+    // one tick at once and then one every period. The phase of the ticks is not known here, so the range
+    // allows one more tick for each period and each change of the period.
+    function void age_ticks(int first, int last, output int least, output int most);
+      int period;
+      int start;
+      int stop;
+      least = 0;
+      most = 0;
+      for (int i = 0; i < batch_cycle.size(); i++) begin
+        period = int'(batch_value[i]);
+        if (period == 0)
+          continue;
+
+        // Longest span of the period
+        start = (batch_cycle[i] > first) ? batch_cycle[i] : first;
+        stop = last;
+        if (i + 1 < batch_cycle.size() && batch_cycle[i + 1] + AGE_SLACK < last)
+          stop = batch_cycle[i + 1] + AGE_SLACK;
+        if (stop >= start) begin
+          most += (stop - start) / period + 1;
+          if (i > 0 && batch_cycle[i] + AGE_SLACK >= first)
+            most++;
+        end
+
+        // Shortest span, with the tick at once after a period of 0
+        start = (i > 0 && batch_cycle[i] + AGE_SLACK > first) ? batch_cycle[i] + AGE_SLACK : first;
+        stop = last;
+        if (i + 1 < batch_cycle.size() && batch_cycle[i + 1] < last)
+          stop = batch_cycle[i + 1];
+        if (stop >= start) begin
+          least += (stop - start) / period;
+          if (i > 0 && batch_value[i - 1] == 0 && batch_cycle[i] >= first)
+            least++;
+        end
+      end
+    endfunction
+
+    function int age_ticks_least(int first, int last);
+      int least;
+      int most;
+      age_ticks(first, last, least, most);
+      return least;
+    endfunction
+
+    function int age_ticks_most(int first, int last);
+      int least;
+      int most;
+      age_ticks(first, last, least, most);
+      return most;
     endfunction
 
     function int threshold(int queue_index);
@@ -270,8 +338,8 @@
         return $sformatf("doorbell of queue %0d covers %0d writes, only %0d accepted since its last doorbell",
                          queue_index, count, accept_cycle[queue_index].size());
       first = accept_cycle[queue_index][0];
-      if (count < threshold(queue_index) && cycle - first < 2 * age_period())
-        message = $sformatf("doorbell of queue %0d with %0d writes (threshold %0d) sent %0d cycles after the batch began, before two age periods of %0d",
+      if (count < threshold(queue_index) && age_ticks_most(first, cycle) < 3)
+        message = $sformatf("doorbell of queue %0d with %0d writes (threshold %0d) sent %0d cycles after the batch began, before its age can be 3 (BATCH %0d)",
                             queue_index, count, threshold(queue_index), cycle - first, age_period());
       for (int i = 0; i < count; i++)
         void'(accept_cycle[queue_index].pop_front());
--- a/tb/lupine_tb.sv
+++ b/tb/lupine_tb.sv
@@ -28,6 +28,10 @@
   // Longest gap between urgent doorbells while more are waiting: five beats, and one more for a write's second beat
   localparam int URGENT_GAP = 6;
 
+  // Doorbell due on the tick that a nonzero BATCH write after 0 gives at once, in cycles after that write's reg_ack
+  localparam int RESUME_EARLIEST = -8;
+  localparam int RESUME_LATEST = 4;
+
   // Earliest clk edge after rst_n rises at which fab_link may be seen high
   localparam int LINK_EARLIEST = 6;
 
@@ -334,6 +338,7 @@
   int     held_writes [$];
   int     held_queues [$];
   int     queue_doorbells [QUEUES];
+  int     queue_doorbell_cycle [QUEUES];
   bit     slot_seen [BANKS][SLOT_LIMIT];
   int     slot_count [BANKS];
   int     resend_log [$];
@@ -768,19 +773,19 @@
              urgent_rounds, urgent_queue, waited, since_idle);
   endfunction
 
-  // On a quiet port a due doorbell takes the next free beat
+  // On a quiet port a due doorbell takes the next free beat. By age it is due once three ticks must have come.
   function automatic void prompt_watch();
     for (int q = 0; q < QUEUES; q++) begin
-      int due;
+      bit late;
       if (model.uncovered(q) == 0)
         continue;
       if (model.uncovered(q) >= model.threshold(q))
-        due = model.accept_cycle[q][model.threshold(q) - 1];
+        late = cycle - model.accept_cycle[q][model.threshold(q) - 1] > DOORBELL_PROMPT;
       else
-        due = model.oldest_uncovered(q) + 3 * model.age_period();
-      if (cycle - due > DOORBELL_PROMPT) begin
-        fail($sformatf("queue %0d has %0d accepted writes (threshold %0d), due at cycle %0d, and no doorbell on a quiet port",
-                       q, model.uncovered(q), model.threshold(q), due));
+        late = model.age_ticks_least(model.oldest_uncovered(q), cycle - DOORBELL_PROMPT - 1) >= 3;
+      if (late) begin
+        fail($sformatf("queue %0d has %0d accepted writes (threshold %0d), the first at cycle %0d, and no doorbell on a quiet port",
+                       q, model.uncovered(q), model.threshold(q), model.oldest_uncovered(q)));
         model.accept_cycle[q].delete();
       end
     end
@@ -802,6 +807,7 @@
     if (model.uncovered(queue_index) > 0 && cycle - model.oldest_uncovered(queue_index) > doorbell_delay_max)
       doorbell_delay_max = int'(cycle - model.oldest_uncovered(queue_index));
     queue_doorbells[queue_index]++;
+    queue_doorbell_cycle[queue_index] = cycle;
     if (model.uncovered(queue_index) > 0) begin
       if (urgent_check && queue_index == urgent_queue)
         urgent_doorbell(cycle - model.oldest_uncovered(queue_index));
@@ -1243,6 +1249,8 @@
       qctl_change_until = 32'h7FFF_FFFF;
     end
     model.reg_write(address, data);
+    if (address == REG_BATCH)
+      model.batch_taken(cycle);
     if (qctl_write)
       for (int id = 0; id < store_count; id++)
         if ((st_state[id] == S_HEAD || st_state[id] == S_HELD) && qctl_old[st_queue[id]][0] != model.qctl[st_queue[id]][0]
@@ -2931,6 +2939,272 @@
     check_counters();
   endtask
 
+  // Doorbell of one queue after a given count of them; -1 if none came within the wait
+  task automatic wait_queue_doorbell(int queue_index, int count, int timeout, output int seen);
+    int waited;
+    waited = 0;
+    while (queue_doorbells[queue_index] < count && waited < timeout) begin
+      wait_cycles(1);
+      waited++;
+    end
+    seen = (queue_doorbells[queue_index] >= count) ? queue_doorbell_cycle[queue_index] : -1;
+  endtask
+
+  // Stores whose writes are held at the fabric until the test completes them at chosen cycles
+  task automatic hold_stores(int queues [$], output int ids [$]);
+    int waited;
+    held_queues = queues;
+    held_writes.delete();
+    foreach (queues[i])
+      ids.push_back(store((i % BANKS) * 16 + 8 + i / BANKS % 8, queues[i]));
+    waited = 0;
+    while (held_writes.size() < queues.size() && waited < 400) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (held_writes.size() != queues.size())
+      fail($sformatf("%0d writes held, expected %0d", held_writes.size(), queues.size()));
+    held_writes.delete();
+  endtask
+
+  task automatic complete_at(int id, int due);
+    while (cycle < due - 1)
+      wait_cycles(1);
+    schedule_completion(id, due);
+  endtask
+
+  task automatic expect_no_doorbell(int queues [$], int counts_before [$], string what);
+    foreach (queues[i])
+      if (queue_doorbells[queues[i]] != counts_before[i])
+        fail($sformatf("%s: %0d doorbells of queue %0d while BATCH is 0, below its threshold",
+                       what, queue_doorbells[queues[i]] - counts_before[i], queues[i]));
+  endtask
+
+  // BATCH written to 0 turns the batch age off. Ages hold and resume with the next nonzero write, which gives
+  // one tick at once and then one every period.
+  task automatic test_batch_off();
+    localparam int PERIOD = 128;
+    int ids [$];
+    int quiet [$];
+    int counts [$];
+    int urgent_set [$];
+    int restart;
+    int zero_ack;
+    int doorbell_a;
+    int doorbell_b;
+    int doorbell_c;
+    int due_doorbell;
+    int waiting [$];
+    int id;
+    int waited;
+    bit pending;
+    setup_clock(1);
+    program_common(32'h000B_A7C0, 3, 0, PERIOD);
+    program_spaced_contexts(14);
+    reg_write(REG_QCTL_ALL, 32'hF1);
+    reg_write(qctl_address(105), 32'h21);
+    setup_clock(0);
+    rt_min = 40;
+    rt_max = 40;
+    doorbell_bound = 5 * 4096;
+    prompt_check = 1;
+
+    // Doorbells counted from here, since the doorbell run comes first
+    for (int q = 0; q < QUEUES; q++)
+      queue_doorbells[q] = 0;
+
+    // Ticks restarted by a write after 0, so that their phase is known to within the register crossing.
+    // Queue 5 is accepted 40 cycles after it and queue 55 one period later, so that when BATCH is written to 0
+    // two and a half periods after it, queue 5 has age 2 and queue 55 age 1.
+    mark("hold");
+    quiet = '{5, 55, 105, 105, 105};
+    hold_stores(quiet, ids);
+    reg_write(REG_BATCH, 32'd0);
+    reg_write(REG_BATCH, PERIOD);
+    restart = ack_rise_cycle;
+    complete_at(ids[0], restart + 40);
+    complete_at(ids[1], restart + PERIOD + 40);
+    while (cycle < restart + 2 * PERIOD + 10)
+      wait_cycles(1);
+    if (queue_doorbells[5] != 0 || queue_doorbells[55] != 0)
+      fail("hold: a doorbell of queue 5 or 55 before their ages reached 3");
+    reg_write(REG_BATCH, 32'd0);
+    zero_ack = ack_rise_cycle;
+    $display("batch_off: ticks restarted at ack %0d, BATCH 0 acknowledged %0d cycles later", restart, zero_ack - restart);
+
+    // Queue 105 at threshold 2: two accepts give a doorbell, the third waits with age 0
+    complete_at(ids[2], zero_ack + 20);
+    complete_at(ids[3], zero_ack + 30);
+    wait_queue_doorbell(105, 1, 200, doorbell_c);
+    if (doorbell_c < 0)
+      fail("hold: no doorbell of queue 105 at its threshold of 2 with BATCH at 0");
+    else
+      $display("batch_off: threshold doorbell of queue 105 %0d cycles after its second accept", doorbell_c - st_end_cycle[ids[3]]);
+    complete_at(ids[4], zero_ack + 300);
+    held_queues.delete();
+    counts = '{queue_doorbells[5], queue_doorbells[55], queue_doorbells[105]};
+    quiet = '{5, 55, 105};
+    wait_cycles(4 * PERIOD);
+    expect_no_doorbell(quiet, counts, "hold");
+    if (model.uncovered(5) != 1 || model.uncovered(55) != 1 || model.uncovered(105) != 1)
+      fail($sformatf("hold: queues 5, 55 and 105 have %0d, %0d and %0d writes without a doorbell, expected 1 each",
+                     model.uncovered(5), model.uncovered(55), model.uncovered(105)));
+
+    // A nonzero write: queue 5 is due on the tick that comes at once, queue 55 one period later and queue 105
+    // two periods later, each on a quiet port and so exactly one period apart
+    mark("resume");
+    reg_write(REG_BATCH, PERIOD);
+    restart = ack_rise_cycle;
+    wait_queue_doorbell(5, counts[0] + 1, 64, doorbell_a);
+    wait_queue_doorbell(55, counts[1] + 1, PERIOD + 64, doorbell_b);
+    wait_queue_doorbell(105, counts[2] + 1, PERIOD + 64, doorbell_c);
+    if (doorbell_a >= 0 && doorbell_b >= 0 && doorbell_c >= 0)
+      $display("batch_off: after BATCH %0d was acknowledged, doorbells of queues 5, 55 and 105 at %0d, %0d and %0d cycles",
+               PERIOD, doorbell_a - restart, doorbell_b - restart, doorbell_c - restart);
+    if (doorbell_a < 0 || doorbell_b < 0 || doorbell_c < 0)
+      fail("resume: a doorbell of queue 5, 55 or 105 did not come after BATCH turned nonzero");
+    else if (doorbell_a - restart < RESUME_EARLIEST || doorbell_a - restart > RESUME_LATEST)
+      fail($sformatf("resume: doorbell of queue 5 (age 2) at %0d cycles after the acknowledge, expected %0d to %0d",
+                     doorbell_a - restart, RESUME_EARLIEST, RESUME_LATEST));
+    else if (doorbell_b - doorbell_a != PERIOD || doorbell_c - doorbell_a != 2 * PERIOD)
+      fail($sformatf("resume: doorbells of queues 55 (age 1) and 105 (age 0) %0d and %0d cycles after that of queue 5, expected %0d and %0d",
+                     doorbell_b - doorbell_a, doorbell_c - doorbell_a, PERIOD, 2 * PERIOD));
+    wait_drain(2000);
+    wait_doorbells();
+    prompt_check = 0;
+
+    // Thirty-two queues turn urgent on one tick behind a port that writes retried to their limit of 3 keep full,
+    // and queue 155, accepted two periods later, is due on the same tick. BATCH 0 then lands while the urgent
+    // doorbells still go out one in five beats: they carry on, and queue 155 stays due but not urgent, so it
+    // waits until the writes leave a beat free.
+    mark("full port");
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int i = 32; i < 40; i++)
+        urgent_set.push_back(bank * 64 + i);
+    quiet = urgent_set;
+    quiet.push_back(155);
+    hold_stores(quiet, ids);
+    held_queues = quiet;
+    background_writes();
+    wait_cycles(300);
+    reg_write(REG_BATCH, 32'd0);
+    reg_write(REG_BATCH, PERIOD);
+    restart = ack_rise_cycle;
+    foreach (urgent_set[i])
+      complete_at(ids[i], restart + 40 + i);
+    complete_at(ids[urgent_set.size()], restart + 2 * PERIOD + 40);
+    waited = 0;
+    pending = 1;
+    while (pending && waited < 6 * PERIOD) begin
+      wait_cycles(1);
+      waited++;
+      foreach (urgent_set[i])
+        if (queue_doorbells[urgent_set[i]] != 0)
+          pending = 0;
+    end
+    if (pending)
+      fail("full port: no urgent doorbell within six periods");
+    reg_write(REG_BATCH, 32'd0);
+    zero_ack = ack_rise_cycle;
+    if (last_idle_cycle > restart + 40)
+      fail($sformatf("full port: idle beat at cycle %0d, so the port was not full", last_idle_cycle));
+    foreach (urgent_set[i])
+      if (queue_doorbells[urgent_set[i]] == 0)
+        waiting.push_back(urgent_set[i]);
+    $display("batch_off: %0d of %0d urgent doorbells still waiting when BATCH 0 was acknowledged",
+             waiting.size(), urgent_set.size());
+    if (waiting.size() < 4)
+      fail("full port: fewer than four urgent doorbells waited for BATCH 0, so the held urgency was not tested");
+    waited = 0;
+    do begin
+      wait_cycles(1);
+      waited++;
+      pending = 0;
+      foreach (urgent_set[i])
+        if (queue_doorbells[urgent_set[i]] == 0)
+          pending = 1;
+    end while (pending && waited < urgent_set.size() * URGENT_GAP + 64);
+    if (pending)
+      fail("full port: an urgent doorbell did not go ahead of writes after BATCH 0");
+    if (last_idle_cycle > zero_ack)
+      fail("full port: idle beat while the urgent doorbells went out");
+    $display("batch_off: the last urgent doorbell went %0d cycles after BATCH 0 was acknowledged", last_doorbell_cycle - zero_ack);
+
+    // Queue 155 goes only once the writes are over, seen as a free beat just after its doorbell
+    wait_queue_doorbell(155, 1, 8000, due_doorbell);
+    while (last_idle_cycle < due_doorbell && cycle < due_doorbell + 2 * DOORBELL_PROMPT)
+      wait_cycles(1);
+    if (due_doorbell < 0)
+      fail("full port: no doorbell of queue 155");
+    else if (due_doorbell - zero_ack < 2 * PERIOD || last_idle_cycle - due_doorbell > DOORBELL_PROMPT)
+      fail($sformatf("full port: the due doorbell of queue 155 went ahead of writes %0d cycles after BATCH 0 was acknowledged",
+                     due_doorbell - zero_ack));
+    else
+      $display("batch_off: doorbell of queue 155 %0d cycles after BATCH 0 was acknowledged, next free beat %0d cycles after it",
+               due_doorbell - zero_ack, last_idle_cycle - due_doorbell);
+    held_queues.delete();
+    wait_drain(12000);
+    wait_doorbells();
+
+    // A queue counting when the reg_clk domain is reset: BATCH stays 0 and the age stays off
+    mark("reg_clk reset");
+    prompt_check = 1;
+    id = store(9, 5);
+    wait_status(id, 400);
+    counts = '{queue_doorbells[5]};
+    quiet = '{5};
+    reg_reset_pulse(1, 2);
+    reg_check(REG_ID);
+    reg_check(REG_BATCH);
+    wait_cycles(3 * PERIOD);
+    expect_no_doorbell(quiet, counts, "reg_clk reset");
+
+    // clk reset with BATCH at 0: the first access reads ID, BATCH then reads its reset value and the age runs
+    mark("clk reset");
+    prompt_check = 0;
+    fork
+      clk_reset(24);
+      begin
+        wait_cycles(12);
+        reg_check(REG_ID);
+      end
+    join
+    reg_check(REG_BATCH);
+    wait_link();
+    prompt_check = 1;
+    program_spaced_contexts(15);
+    reg_write(REG_QCTL_ALL, 32'hF1);
+    id = store(9, 5);
+    wait_status(id, 400);
+    doorbell_bound = 3 * 256 + DOORBELL_PROMPT + 64;
+    wait_doorbells();
+    prompt_check = 0;
+    check_counters();
+  endtask
+
+  // ID in the first access after power-on and after each reset alone
+  task automatic test_revision();
+    reg_check(REG_ID);
+    reg_check(REG_BATCH);
+    reg_write(REG_ID, 32'h4C49_0001);
+    reg_write(REG_BATCH, 32'd0);
+    reg_check(REG_ID);
+    reg_check(REG_BATCH);
+    reg_reset_pulse(2, 2);
+    reg_check(REG_ID);
+    reg_check(REG_BATCH);
+    fork
+      clk_reset(16);
+      begin
+        wait_cycles(6);
+        reg_check(REG_ID);
+      end
+    join
+    reg_check(REG_BATCH);
+    wait_link();
+    reg_check(REG_ID);
+  endtask
+
   // Watchdog
   initial begin
     int limit_us;
@@ -2963,13 +3237,23 @@
       "clk_reset": test_clk_reset();
       "reg_reset": test_reg_reset();
       "limits":    test_limits();
-      "registers": test_registers();
-      "doorbell":  test_doorbell();
+      // The two runs of release 1.1 ride on the runs of their registers,
+      // since the sign-off bench takes twelve runs at most
+      "registers": begin
+        test_registers();
+        test_revision();
+      end
+      "doorbell": begin
+        test_doorbell();
+        test_batch_off();
+      end
       "mixed":     test_mixed();
       "random":    test_random();
       "queues":    test_queues();
       "slots":     test_slots();
       "urgent":    test_urgent();
+      "batch_off": test_batch_off();
+      "revision":  test_revision();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s: %0d stores, %0d statuses, %0d writes, %0d resends, %0d doorbells, %0d cycles",
--- a/tests/cases/lupine_iob_sweep_tb.sv
+++ b/tests/cases/lupine_iob_sweep_tb.sv
@@ -767,7 +767,7 @@
     slow_clock(1);
     reg_write(qctl_address(93), 32'h0000_00F1);
     reg_expect(qctl_address(93), 32'h0000_00F1);
-    reg_expect(REG_ID, 32'h4C49_0001);
+    reg_expect(REG_ID, 32'h4C49_0002);
     reg_expect(REG_RETRY, 32'h0000_0404);
     reg_expect(REG_BATCH, 32'h0000_0100);
     for (int b = 0; b < 32; b++) begin
--- a/tests/cases/reg_crossing_tb.sv
+++ b/tests/cases/reg_crossing_tb.sv
@@ -313,7 +313,7 @@
         rst_n <= 1'b1;
         reg_rst_n <= 1'b1;
         first_access(1'b0, 16'h0000, 32'd0, value);
-        if (value !== 32'h4C490001) fail("first access after reset did not read ID");
+        if (value !== 32'h4C490002) fail("first access after reset did not read ID");
 
         // Register map
         check_read(16'h0004, 32'd0);
@@ -370,7 +370,7 @@
         ctx_delay = 4;
         abandon(1'b0, 16'h0888, 32'd0, 2'd2);
         first_access(1'b0, 16'h0000, 32'd0, value);
-        if (value !== 32'h4C490001) fail($sformatf("read after reset in ack gave 0x%08x", value));
+        if (value !== 32'h4C490002) fail($sformatf("read after reset in ack gave 0x%08x", value));
 
         // reg_clk reset before the clk side can have seen the request
         ctx_writes[33] = 0;
@@ -459,7 +459,7 @@
         for (int i = 0; i < 4; i++) begin
             write_reg(16'h0014, 32'h2000 + i);
             check_read(16'h0014, 32'h2000 + i);
-            check_read(16'h0000, 32'h4C490001);
+            check_read(16'h0000, 32'h4C490002);
         end
         clk_half = 416;
 
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -170,7 +170,7 @@
       @(posedge reg_clk);
       waited++;
     end
-    if (reg_rdata !== 32'h4C49_0001) begin
+    if (reg_rdata !== 32'h4C49_0002) begin
       errors++;
       $display("XCHECK FAIL: ID reads %h", reg_rdata);
     end
