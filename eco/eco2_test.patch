diff --git a/rtr_tile_env.svh b/rtr_tile_env.svh
--- a/rtr_tile_env.svh
+++ b/rtr_tile_env.svh
@@ -88,6 +88,11 @@
     logic [DEC_WIDTH-1:0] marked_decision [4];
     int            latency_max;
     int            ready_hold [4];
+    int            window_part;             // partition of a register write's window, or -1
+    longint        window_start;            // acceptance edges in the window
+    longint        window_end;
+    logic [7:0]    window_register;
+    logic [63:0]   window_old;              // register value before the write
     int            ready_low_percent [4];
 
     ntf_item_t     ntf_queue [$];
@@ -154,6 +159,7 @@
       cycle          = 0;
       tag_sequence   = 0;
       latency_max    = 0;
+      window_part    = -1;
       reset_fall     = -1;
       reset_rise     = -1;
       reset_holding  = 0;
@@ -506,6 +512,88 @@
       endcase
     endfunction
 
+    // REGISTER WRITE WINDOW
+    // The model applies a partition register write at its data flit, while a descriptor accepted near
+    // that edge may use either value. A descriptor that the test places in the window is checked
+    // against the old and the new value here. A FLOWLET write also changes the stamp unit, which the
+    // model's tick marks cannot follow, so either gap outcome passes and the test judges the pair.
+    function automatic bit in_window(int port, longint at_cycle);
+      return port == window_part && at_cycle >= window_start && at_cycle <= window_end;
+    endfunction
+
+    function automatic bit window_decision(int port, accept_t acc, logic [DEC_WIDTH-1:0] seen,
+                                           output logic [DEC_WIDTH-1:0] expected);
+      rtr_part_model        part;
+      int                   group;
+      int                   index;
+      logic [63:0]          new_value;
+      logic [QD_WIDTH-1:0]  depth;
+      logic [7:0]           congestion [SLOTS];
+      flowlet_t             entry;
+      flowlet_t             written;
+      flowlet_t             followed;
+      logic [DEC_WIDTH-1:0] decision;
+      bit                   gap_option [2];
+      bit                   tried;
+      bit                   found;
+
+      part  = model.parts[port];
+      group = int'(acc.data[D_GROUP +: 8]);
+      index = flow_index(acc.data);
+      part.commit_routes(acc.cycle);
+
+      // route, replica and queue depth must be settled around the descriptor
+      if (part.route_pending(group) || model.ntf_history.size() > 0)
+        fail($sformatf("port %0d: a route write or notification in a register write's window", port));
+      depth = model.qd_history[0].depth;
+      foreach (model.qd_history[i])
+        if (model.qd_history[i].cycle <= acc.cycle - 1)
+          depth = model.qd_history[i].depth;
+        else if (model.qd_history[i].cycle <= acc.late_cycle + 4)
+          fail($sformatf("port %0d: a queue-depth load in a register write's window", port));
+      for (int s = 0; s < SLOTS; s++)
+        congestion[s] = part.replica[group][s];
+
+      new_value = part.read_register(window_register);
+      entry     = part.flowlet[index];
+      tried     = 0;
+      found     = 0;
+      expected  = '0;
+      for (int v = 0; v < 2 && !found; v++) begin
+        part.write_register(window_register, (v == 0) ? window_old : new_value);
+        if (!entry.valid) begin
+          gap_option[1] = 0;
+          gap_option[0] = 1;
+        end else if (window_register == PREG_FLOWLET) begin
+          gap_option[1] = 1;
+          gap_option[0] = 1;
+        end else
+          gap_outcomes(entry.mark, acc.mark, part.threshold, part.resolution, gap_option[1],
+                       gap_option[0]);
+        for (int go = 1; go >= 0 && !found; go--) begin
+          if (!gap_option[go])
+            continue;
+          part.decide(acc.data, part.route_a[group], part.route_b[group], depth, congestion, go[0], 0,
+                      decision, written, acc);
+          if (!tried) begin
+            expected = decision;
+            followed = written;
+            tried    = 1;
+          end
+          if (decision == seen) begin
+            followed = written;
+            found    = 1;
+          end
+        end
+      end
+      part.write_register(window_register, new_value);
+      if (!found)
+        model.explanation = $sformatf("register 0x%02h written from %h to %h in the window", window_register,
+                                      window_old, new_value);
+      model.commit(part, index, followed, seen);
+      return found;
+    endfunction
+
     // EDGE RESOLUTION
     // Every transfer of the last rising edge follows from what was driven before it and from the
     // outputs seen in the cycle before it, so nothing is sampled at an edge.
@@ -610,7 +698,8 @@
             end
             if ($isunknown(seen_dec_data[p]))
               fail($sformatf("port %0d decision has unknown bits: %h", p, seen_dec_data[p]));
-            else if (!model.check_decision(p, acc, seen_dec_data[p], wanted))
+            else if (!(in_window(p, acc.cycle) ? window_decision(p, acc, seen_dec_data[p], wanted) :
+                       model.check_decision(p, acc, seen_dec_data[p], wanted)))
               fail($sformatf("port %0d descriptor of edge %0d:\n    seen     %s\n    expected %s\n    %s",
                              p, acc.cycle, decision_text(seen_dec_data[p]), decision_text(wanted),
                              model.explanation));
diff --git a/rtr_tile_tests.svh b/rtr_tile_tests.svh
--- a/rtr_tile_tests.svh
+++ b/rtr_tile_tests.svh
@@ -1010,6 +1010,287 @@
     read_all_counters();
   endtask
 
+  // REGISTER WRITES AGAINST DESCRIPTORS IN FLIGHT
+  bit index_taken [1 << INDEX_WIDTH];     // flowlet indices already used by a write test
+
+  // A tuple of an index that no earlier descriptor of the run has touched.
+  function automatic logic [TUPLE_WIDTH-1:0] fresh_tuple();
+    logic [TUPLE_WIDTH-1:0] tuple;
+    do
+      tuple = env.random_tuple();
+    while (index_taken[flow_index({72'd0, tuple})]);
+    index_taken[flow_index({72'd0, tuple})] = 1;
+    return tuple;
+  endfunction
+
+  // Returns a quarter cycle after the given edge, once cycle has counted it and before the drivers
+  // run for the next edge.
+  task automatic after_edge(longint at_cycle);
+    while (cycle < at_cycle) begin
+      @(posedge clk);
+      #(period_ns * 0.25);
+    end
+    if (cycle != at_cycle)
+      env.fail($sformatf("the test missed edge %0d", at_cycle));
+  endtask
+
+  task automatic wait_past(longint at_cycle);
+    while (cycle <= at_cycle) begin
+      @(posedge clk);
+      #(period_ns * 0.25);
+    end
+  endtask
+
+  // Register write with its header at edge header_edge and its data flit at the next edge, and a
+  // descriptor accepted at edge header_edge + 1 + offset (offset -3 or later). A second descriptor
+  // follows the first by follow_gap edges where follow_gap is above 0.
+  task automatic timed_write(int part, int address, logic [63:0] data, longint header_edge,
+                             logic [DESC_WIDTH-1:0] desc, int offset, logic [DESC_WIDTH-1:0] follow,
+                             int follow_gap, output cfg_packet packet);
+    after_edge(header_edge - 3);
+    if (env.cfg_queue.size() > 0 || env.desc_queue[part].size() > 0 || env.drv_desc_valid[part])
+      env.fail($sformatf("partition %0d: links busy before a timed register write", part));
+    env.push_desc(part, desc, offset + 3);
+    if (follow_gap > 0)
+      env.push_desc(part, follow, follow_gap - 1);
+    after_edge(header_edge - 1);
+    packet = env.cfg_write(part, address, data);
+  endtask
+
+  // Fails unless the port's last acceptance was at the given edge.
+  task automatic expect_accept(int port, longint at_cycle, string name);
+    wait_past(at_cycle);
+    if (env.last_accept_cycle[port] != at_cycle)
+      env.fail($sformatf("port %0d: %s accepted at edge %0d, the test drove it for edge %0d", port, name,
+                         env.last_accept_cycle[port], at_cycle));
+  endtask
+
+  task automatic expect_header(cfg_packet packet, longint header_edge);
+    wait_past(header_edge + 1);
+    if (packet.header_cycle != header_edge || packet.last_cycle != header_edge + 1)
+      env.fail($sformatf("register write header at edge %0d and data at %0d, the test drove %0d and %0d",
+                         packet.header_cycle, packet.last_cycle, header_edge, header_edge + 1));
+  endtask
+
+  // FLOWLET WRITE
+  // FLOWLET goes from threshold 1000 at resolution 1 to threshold 20 at resolution 8 while the next
+  // packet W of a flowlet is in flight, 250 cycles after its first packet X. W on the old value keeps
+  // X's path and stores a stamp of 2 ticks, so R, on the new value, reads a large gap and takes a new
+  // path. W on the new value takes a new path with a stamp of 256 ticks, which R keeps. A stamp of the
+  // old resolution compared with the new threshold makes both new.
+  task automatic test_flowlet_write();
+    logic [63:0]            word_a [4];
+    logic [63:0]            word_b [4];
+    logic [63:0]            old_value;
+    logic [63:0]            new_value;
+    logic [QD_WIDTH-1:0]    busy;
+    logic [TUPLE_WIDTH-1:0] tuple;
+    logic [DEC_WIDTH-1:0]   x_decision;
+    logic [DEC_WIDTH-1:0]   w_decision;
+    logic [DEC_WIDTH-1:0]   r_decision;
+    cfg_packet              packet;
+    longint                 x_edge;
+    longint                 header_edge;
+    longint                 w_edge;
+    string                  outcomes;
+    bit                     w_new;
+    bit                     r_new;
+    start_tile();
+    old_value = 64'h0001_03E8;
+    new_value = 64'h0008_0014;
+    for (int p = 0; p < 4; p++) begin
+      env.make_route(8'd1, 100, word_a[p], word_b[p]);
+      packet = env.cfg_route(p, 8'd1, word_a[p], word_b[p]);
+    end
+    wait_cfg_idle();
+
+    for (int p = 0; p < 4; p++) begin
+      outcomes = "";
+      for (int k = -3; k <= 10; k++) begin
+        packet = env.cfg_write(p, int'(PREG_FLOWLET), old_value);
+        env.qd_pending.push_back('0);
+        wait_cfg_idle();
+        wait_cycles(30);
+
+        // X takes slot 0 on idle queues, then slot 0's port fills so that a new path leaves it
+        tuple = fresh_tuple();
+        env.push_desc(p, env.make_desc(p, tuple, 8'd1), 0);
+        next_decision(p, x_decision);
+        x_edge = env.last_accept_cycle[p];
+        if (x_decision[O_FLAGS +: 5] != 5'(1 << F_NEW) || x_decision[O_PORT +: 7] != word_b[p][6:0])
+          env.fail($sformatf("partition %0d: X did not take slot 0 afresh: %s", p,
+                             env.decision_text(x_decision)));
+        busy = '0;
+        busy[QD_BITS * int'(word_b[p][6:0]) +: QD_BITS] = 4'd15;
+        env.qd_pending.push_back(busy);
+
+        header_edge = x_edge + 250;
+        w_edge      = header_edge + 1 + k;
+        env.window_part     = p;
+        env.window_start    = w_edge;
+        env.window_end      = w_edge + 15;
+        env.window_register = PREG_FLOWLET;
+        env.window_old      = old_value;
+        env.marked_number[p] = env.accepted_count[p];
+        timed_write(p, int'(PREG_FLOWLET), new_value, header_edge, env.make_desc(p, tuple, 8'd1), k,
+                    env.make_desc(p, tuple, 8'd1), 15, packet);
+        expect_accept(p, w_edge, "W");
+        expect_header(packet, header_edge);
+        expect_accept(p, w_edge + 15, "R");
+        next_decision(p, r_decision);
+        w_decision = env.marked_decision[p];
+        env.window_part = -1;
+
+        // one FLOWLET value per descriptor
+        w_new = w_decision[O_FLAGS + F_NEW];
+        r_new = r_decision[O_FLAGS + F_NEW];
+        if (w_decision[O_FLAGS +: 5] != (5'(w_new) << F_NEW) ||
+            r_decision[O_FLAGS +: 5] != (5'(r_new) << F_NEW))
+          env.fail($sformatf("partition %0d k %0d: flags other than new: W %s, R %s", p, k,
+                             env.decision_text(w_decision), env.decision_text(r_decision)));
+        if (!w_new && w_decision[O_PORT +: 16] != x_decision[O_PORT +: 16])
+          env.fail($sformatf("partition %0d k %0d: W kept a path other than X's: W %s, X %s", p, k,
+                             env.decision_text(w_decision), env.decision_text(x_decision)));
+        if (w_new && w_decision[O_PORT +: 7] == x_decision[O_PORT +: 7])
+          env.fail($sformatf("partition %0d k %0d: W took a new path on X's busy port: %s", p, k,
+                             env.decision_text(w_decision)));
+        if (!r_new && r_decision[O_PORT +: 16] != w_decision[O_PORT +: 16])
+          env.fail($sformatf("partition %0d k %0d: R kept a path other than W's: R %s, W %s", p, k,
+                             env.decision_text(r_decision), env.decision_text(w_decision)));
+        if (w_new && r_new)
+          env.fail($sformatf("partition %0d k %0d: W and R both took new paths, so a stamp of one FLOWLET value met the threshold of the other",
+                             p, k));
+        if (k <= -2 && w_new)
+          env.fail($sformatf("partition %0d k %0d: W, accepted before the write's header, used the new FLOWLET",
+                             p, k));
+        outcomes = {outcomes, (w_new && r_new) ? " mix" : (w_new ? " new" : " old")};
+      end
+      $display("flowlet_write: partition %0d, W from k -3 to 10:%s", p, outcomes);
+    end
+    read_all_counters();
+  endtask
+
+  // SCORE WRITE
+  // Slots 0 to 2 are valid, with loads 1, 1 and 0. SCORE goes between 0x0101 (hop weights 1 and 0,
+  // bias 1) and 0x0012 (hop weights 2 and 1, bias 0), which pick slots 0 and 2. Every mix that takes
+  // the other hop weight from 0x0101 picks slot 1, so the two directions together show every mix.
+  function automatic int score_best(logic [63:0] score, int load [3]);
+    int value;
+    int best;
+    int best_value;
+    best = 0;
+    best_value = 0;
+    for (int s = 0; s < 3; s++) begin
+      value = (s == 0) ? int'(score[2:0]) * load[0] : int'(score[6:4]) * load[s] + int'(score[15:8]);
+      if (s == 0 || value < best_value) begin
+        best = s;
+        best_value = value;
+      end
+    end
+    return best;
+  endfunction
+
+  task automatic test_score_write();
+    logic [63:0]            word_a;
+    logic [63:0]            word_b;
+    logic [63:0]            values [2];
+    logic [63:0]            old_value;
+    logic [63:0]            new_value;
+    logic [63:0]            mixed;
+    logic [QD_WIDTH-1:0]    depth;
+    logic [DEC_WIDTH-1:0]   w_decision;
+    int                     load [3];
+    int                     old_slot;
+    int                     new_slot;
+    int                     told_apart;
+    int                     slot;
+    cfg_packet              packet;
+    longint                 header_edge;
+    longint                 w_edge;
+    string                  outcomes;
+    start_tile();
+    values[0] = 64'h0101;
+    values[1] = 64'h0012;
+    load = '{1, 1, 0};
+    env.make_route(8'd2, 100, word_a, word_b);
+    for (int s = 3; s < SLOTS; s++)
+      word_b[8*s+7] = 0;
+    for (int p = 0; p < 4; p++)
+      packet = env.cfg_route(p, 8'd2, word_a, word_b);
+    depth = '0;
+    for (int s = 0; s < 3; s++)
+      depth[QD_BITS * int'(word_b[8*s +: 7]) +: QD_BITS] = 4'(load[s]);
+    env.qd_pending.push_back(depth);
+    wait_cfg_idle();
+
+    for (int direction = 0; direction < 2; direction++) begin
+      old_value = values[direction];
+      new_value = values[1 - direction];
+      old_slot  = score_best(old_value, load);
+      new_slot  = score_best(new_value, load);
+      if (old_slot == new_slot)
+        env.fail($sformatf("SCORE %h and %h pick the same slot", old_value, new_value));
+      told_apart = 0;
+      for (int m = 1; m < 7; m++) begin
+        mixed = old_value;
+        if (m[0])
+          mixed[2:0] = new_value[2:0];
+        if (m[1])
+          mixed[6:4] = new_value[6:4];
+        if (m[2])
+          mixed[15:8] = new_value[15:8];
+        slot = score_best(mixed, load);
+        if (slot != old_slot && slot != new_slot)
+          told_apart++;
+      end
+      $display("score_write: SCORE %h to %h picks slot %0d or %0d, and %0d of 6 mixes another", old_value,
+               new_value, old_slot, new_slot, told_apart);
+
+      for (int p = 0; p < 4; p++) begin
+        outcomes = "";
+        for (int k = -3; k <= 10; k++) begin
+          packet = env.cfg_write(p, int'(PREG_SCORE), old_value);
+          wait_cfg_idle();
+          wait_cycles(30);
+
+          header_edge = cycle + 6;
+          w_edge      = header_edge + 1 + k;
+          env.window_part     = p;
+          env.window_start    = w_edge;
+          env.window_end      = w_edge;
+          env.window_register = PREG_SCORE;
+          env.window_old      = old_value;
+          timed_write(p, int'(PREG_SCORE), new_value, header_edge,
+                      env.make_desc(p, fresh_tuple(), 8'd2), k, '0, 0, packet);
+          expect_accept(p, w_edge, "W");
+          expect_header(packet, header_edge);
+          next_decision(p, w_decision);
+          env.window_part = -1;
+
+          // a new flow takes the best candidate of one SCORE value
+          if (w_decision[O_FLAGS +: 5] != 5'(1 << F_NEW))
+            env.fail($sformatf("partition %0d k %0d: W is not a plain new flowlet: %s", p, k,
+                               env.decision_text(w_decision)));
+          if (w_decision[O_PORT +: 7] == word_b[8*old_slot +: 7])
+            outcomes = {outcomes, " old"};
+          else if (w_decision[O_PORT +: 7] == word_b[8*new_slot +: 7])
+            outcomes = {outcomes, " new"};
+          else begin
+            outcomes = {outcomes, " mix"};
+            env.fail($sformatf("partition %0d k %0d: W took port %0d, neither slot %0d of SCORE %h nor slot %0d of %h",
+                               p, k, w_decision[O_PORT +: 7], old_slot, old_value, new_slot, new_value));
+          end
+          if (k <= -2 && w_decision[O_PORT +: 7] != word_b[8*old_slot +: 7])
+            env.fail($sformatf("partition %0d k %0d: W, accepted before the write's header, did not use the old SCORE",
+                               p, k));
+        end
+        $display("score_write: SCORE %h to %h, partition %0d, W from k -3 to 10:%s", old_value, new_value, p,
+                 outcomes);
+      end
+    end
+    read_all_counters();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":     test_workload();
@@ -1024,6 +1305,8 @@
       "wrap":         test_wrap();
       "reset":        test_reset();
       "candidates":   test_candidates();
+      "flowlet_write": test_flowlet_write();
+      "score_write":  test_score_write();
       default:        env.fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
