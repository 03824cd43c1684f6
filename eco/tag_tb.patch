diff -ruN tb/dromore_tb.sv build/eco/tag/tb/dromore_tb.sv
--- tb/dromore_tb.sv	2026-12-27 00:33:26.985239370 +0000
+++ build/eco/tag/tb/dromore_tb.sv	2026-12-27 00:33:27.182911812 +0000
@@ -728,8 +728,9 @@
       owed = model.owed_done.exists(previous * INDEXES + index) ? model.owed_done[previous * INDEXES + index] : 0;
       if (owed != model.outstanding[index])
         return;
-      if (owed > 0 && ($urandom_range(1, 0) == 0 || model.predict(lane, index, 1, RULES_ALL) != previous ||
-                       model.predict(lane, index, 2, RULES_ALL) != previous)) begin
+      if (owed > 0 && ($urandom_range(1, 0) == 0 ||
+                       model.predict(lane, index, key_tag(key), 1, RULES_ALL) != previous ||
+                       model.predict(lane, index, key_tag(key), 2, RULES_ALL) != previous)) begin
         while (owed > 0) begin
           model.direct_completion(previous, index, owed > 15 ? 15 : owed);
           owed -= owed > 15 ? 15 : owed;
@@ -1884,10 +1885,10 @@
         // send the first flow again on the last credit of its core
         for (lane = 0; lane < 2; lane++) begin
           if (model.credit_shadow[stay_core[lane]] != 1 || model.outstanding[stay_index[0][lane]] != 0 ||
-              model.predict(lane, stay_index[0][lane], 1, RULES_ALL) != stay_core[lane] ||
-              model.predict(lane, stay_index[0][lane], 2, RULES_ALL) == stay_core[lane] ||
-              model.core_score(stay_core[lane] + 1, stay_index[0][lane], RULES_ALL) <=
-              model.core_score(stay_core[lane], stay_index[0][lane], RULES_ALL))
+              model.predict(lane, stay_index[0][lane], key_tag(stayers[0][lane]), 1, RULES_ALL) != stay_core[lane] ||
+              model.predict(lane, stay_index[0][lane], key_tag(stayers[0][lane]), 2, RULES_ALL) == stay_core[lane] ||
+              model.core_score(stay_core[lane] + 1, stay_index[0][lane], key_tag(stayers[0][lane]), RULES_ALL) <=
+              model.core_score(stay_core[lane], stay_index[0][lane], key_tag(stayers[0][lane]), RULES_ALL))
             model.fail($sformatf("testbench: core %0d is not left with one credit that decides the flow",
                                  stay_core[lane]));
           send_work(lane, stayers[0][lane]);
@@ -2571,6 +2572,647 @@
       finish_run();
     endtask
 
+    // Two cores of one domain in each lane, queues of eight, core and domain bonus 16. A core with
+    // nothing held scores a load of 520, and each held descriptor lowers it by 9. With the low core L
+    // below the high one by d, the owner moves when d exceeds the hysteresis and an alias when d
+    // exceeds the hysteresis plus 16.
+    task automatic start_tag(int hysteresis);
+      int lane;
+      set_delays(1, 3, 1, 3);
+      set_profile(8, both_lanes(32'h0001_0001), 24'h10_10_81, hysteresis);
+      for (lane = 0; lane < 2; lane++)
+        cfg_domain[lane_core(lane, 16)] = cfg_domain[lane_core(lane, 0)];
+      boot();
+    endtask
+
+    // print the verdict of the last phase and the heading of the next
+    string phase_name = "";
+    int phase_errors = 0;
+
+    task automatic phase(string name);
+      if (phase_name != "")
+        $display("[cycle %0d] %s: %0s", cycle, phase_name, model.errors == phase_errors ? "passed" :
+                 $sformatf("FAILED, %0d errors", model.errors - phase_errors));
+      phase_name = name;
+      phase_errors = model.errors;
+      if (name != "")
+        $display("[cycle %0d] %s", cycle, name);
+    endtask
+
+    // enable the chosen tag cores of one lane and both of the other
+    task automatic enable_tag_cores(int lane, bit low, bit high);
+      logic [63:0] mask;
+      mask = both_lanes(32'h0001_0001);
+      mask[lane_core(lane, 0)] = low;
+      mask[lane_core(lane, 16)] = high;
+      write_enables(lane, mask);
+      wait_config();
+    endtask
+
+    task automatic hold_core(int core, bit hold);
+      model.hold_credit_core[core] = hold;
+      model.hold_done_core[core] = hold;
+    endtask
+
+    function logic [63:0] alias_of(logic [63:0] key);
+      return make_key(key_index(key), ~key_tag(key), 25'($urandom));
+    endfunction
+
+    // send a descriptor whose core, and optionally latency, the test expects
+    task automatic send_expected(int s, logic [63:0] key, string name, int core, int latency_limit,
+                                 int release_limit);
+      logic [127:0] word;
+      word = stim.new_work(key);
+      model.expect_directed(word, name, core, latency_limit, release_limit);
+      stim.send(s, word, 1'b0);
+    endtask
+
+    // wait until every return is sent except those of held cores, with parked descriptors left waiting
+    task automatic quiet(int limit = 3000);
+      int waited;
+      waited = 0;
+      while (!(model.returns_settled() && stim.queues_empty() && !ing_valid[0] && !ing_valid[1] && !cpl_valid[0] &&
+               !cpl_valid[1] && model.responses_done()) && waited < limit) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (waited >= limit)
+        model.fail($sformatf("returns not settled after %0d cycles", limit));
+      clocks(12);
+    endtask
+
+    // wait until every descriptor of an index has left
+    task automatic wait_left(logic [63:0] key, int limit = 100);
+      int waited;
+      waited = 0;
+      while ((!stim.queues_empty() || ing_valid[0] || ing_valid[1] || model.pending[key_index(key)].size() != 0) &&
+             waited < limit) begin
+        clocks(1);
+        waited++;
+      end
+      if (waited >= limit)
+        model.fail($sformatf("index %h: %0d descriptors still waiting after %0d cycles", key_index(key),
+                             model.pending[key_index(key)].size(), limit));
+    endtask
+
+    // send a descriptor that must leave at once, and wait for a quiet block
+    task automatic place_now(int s, logic [63:0] key, string name, int core);
+      send_expected(s, key, name, core, 14, -1);
+      wait_left(key);
+      quiet();
+    endtask
+
+    task automatic check_waiting(logic [63:0] key, int count);
+      if (model.pending[key_index(key)].size() != count)
+        model.fail($sformatf("index %h: %0d descriptors waiting, expected %0d", key_index(key),
+                             model.pending[key_index(key)].size(), count));
+    endtask
+
+    // return the completion and the credit of one held descriptor of an index
+    task automatic complete(int core, logic [63:0] key);
+      quiet();
+      model.direct_completion(core, int'(key_index(key)), 1);
+      model.direct_credit(core, 1);
+      while (model.directed_words.size() != 0 || cpl_valid[0] || cpl_valid[1])
+        clocks(1);
+      $display("[cycle %0d] index %h: one completion and credit returned from core %0d", cycle, key_index(key),
+               core);
+    endtask
+
+    // complete held descriptors one at a time, checking that the parked ones still wait before each
+    task automatic complete_each(int core, logic [63:0] key, int count, int parked);
+      repeat (count) begin
+        clocks(100);
+        check_waiting(key, parked);
+        complete(core, key);
+      end
+    endtask
+
+    task automatic release_tag_cores();
+      release_holds();
+      wait_placed(400);
+      settle();
+    endtask
+
+    // configure again after a reset, and set accept once the old returns have been dropped
+    task automatic reconfigure(bit set_accept);
+      wait_ready();
+      wait_config();
+      configure_cores();
+      model.stale_release = 1'b1;
+      while (model.stale_words.size() != 0 || cpl_valid[0] || cpl_valid[1])
+        clocks(1);
+      clocks(20);
+      read_register(1, ADDR_DROPPED, 1'b1);
+      wait_config();
+      if (set_accept) begin
+        write_register(0, ADDR_CONTROL, 32'd1);
+        wait_config();
+      end
+    endtask
+
+    // alias on an index with nothing in flight, hysteresis 0
+    task automatic tag_drained(int lane);
+      logic [63:0] a;
+      logic [63:0] b;
+      logic [63:0] x;
+      logic [63:0] y;
+      int low;
+      int high;
+      low = lane_core(lane, 0);
+      high = lane_core(lane, 16);
+      a = fresh_key(lane, 0);
+      b = alias_of(a);
+      x = fresh_key(lane, 1);
+      write_register(0, ADDR_HYSTERESIS, 32'd0);
+      wait_config();
+
+      // place A as a new flow and let it complete
+      phase($sformatf("lane %0d: flow A takes index %h, then completes", lane, key_index(a)));
+      place_now(lane, a, "A0", low);
+      settle();
+
+      // send B with the low core loaded by another index
+      phase($sformatf("lane %0d: alias B on the drained index stays, owner A then moves", lane));
+      hold_core(low, 1'b1);
+      place_now(lane, x, "X0", low);
+      place_now(lane, b, "B0", low);
+      complete(low, b);
+      quiet();
+
+      // move A, still the owner, with d at 9
+      send_expected(lane, a, "A1", high, -1, RELEASE_FIRST_LIMIT);
+      wait_placed(200);
+      settle();
+
+      // load the high core, which now holds the entry, until B must move
+      phase($sformatf("lane %0d: alias B on the drained index moves and takes the entry", lane));
+      enable_tag_cores(lane, 1'b0, 1'b1);
+      hold_core(high, 1'b1);
+      y = fresh_key(lane, 1);
+      place_now(lane, y, "Y0", high);
+      place_now(lane, y, "Y1", high);
+      enable_tag_cores(lane, 1'b1, 1'b1);
+      complete(low, x);
+      quiet();
+
+      // move B with d at 18
+      send_expected(lane, b, "B1", low, -1, RELEASE_FIRST_LIMIT);
+      wait_placed(200);
+      complete(high, y);
+      complete(high, y);
+      quiet();
+
+      // keep A as an alias with d at 9
+      phase($sformatf("lane %0d: A stays as an alias of B, owner B then moves", lane));
+      place_now(lane, a, "A2", low);
+      complete(low, b);
+      quiet();
+
+      // move B, the owner, with d at 9 once A2 completes
+      send_expected(lane, b, "B2", high, -1, RELEASE_FIRST_LIMIT);
+      complete_each(low, a, 1, 1);
+      wait_placed(200);
+      release_tag_cores();
+    endtask
+
+    // alias with earlier descriptors of its index in flight, hysteresis 24
+    task automatic tag_inflight(int lane);
+      logic [63:0] a;
+      logic [63:0] b;
+      logic [63:0] x;
+      int low;
+      int high;
+      low = lane_core(lane, 0);
+      high = lane_core(lane, 16);
+      write_register(0, ADDR_HYSTERESIS, 32'd24);
+      wait_config();
+
+      // hold three of A on the low core, then B stays and A's next one moves
+      a = fresh_key(lane, 0);
+      b = alias_of(a);
+      phase($sformatf("lane %0d: alias B behind three of A in flight stays, index %h", lane, key_index(a)));
+      hold_core(low, 1'b1);
+      hold_core(high, 1'b1);
+      place_now(lane, a, "A0", low);
+      place_now(lane, a, "A1", low);
+      place_now(lane, a, "A2", low);
+
+      // keep B with d at 27, then move A with d at 36 once B0 completes
+      place_now(lane, b, "B0", low);
+      send_expected(lane, a, "A3", high, -1, RELEASE_FIRST_LIMIT);
+      complete_each(low, a, 4, 1);
+      wait_placed(200);
+      release_tag_cores();
+
+      // hold two of X and three of A on the low core alone, then B must move with A in flight
+      a = fresh_key(lane, 1);
+      b = alias_of(a);
+      x = fresh_key(lane, 0);
+      phase($sformatf("lane %0d: alias B behind three of A in flight moves, A parked behind it, index %h", lane,
+                      key_index(a)));
+      hold_core(low, 1'b1);
+      hold_core(high, 1'b1);
+      enable_tag_cores(lane, 1'b1, 1'b0);
+      place_now(lane, x, "X0", low);
+      place_now(lane, x, "X1", low);
+      place_now(lane, a, "A0", low);
+      place_now(lane, a, "A1", low);
+      place_now(lane, a, "A2", low);
+      enable_tag_cores(lane, 1'b1, 1'b1);
+      quiet();
+
+      // move B with d at 45, and park A behind it under the same slot
+      send_expected(lane, b, "B0", high, -1, RELEASE_FIRST_LIMIT);
+      clocks(3);
+      send_expected(lane, a, "A3", high, -1, RELEASE_LIMIT);
+      complete_each(low, a, 3, 2);
+      wait_placed(200);
+      release_tag_cores();
+    endtask
+
+    // alias right behind the owner's descriptor, and the owner right behind the alias, hysteresis 4
+    task automatic tag_forward(int lane);
+      logic [63:0] a;
+      logic [63:0] b;
+      int low;
+      int high;
+      int gap;
+      int s;
+      low = lane_core(lane, 0);
+      high = lane_core(lane, 16);
+      write_register(0, ADDR_HYSTERESIS, 32'd4);
+      wait_config();
+      for (gap = 0; gap <= 10; gap++) begin
+        if (gap == 1 || gap == 2)
+          continue;
+        a = fresh_key(lane, gap % 2);
+        b = alias_of(a);
+        s = (lane + gap) % 2;
+        phase($sformatf("lane %0d: A0, B0, A1 and B1 %0d cycles apart, index %h", lane, gap, key_index(a)));
+        hold_core(low, 1'b1);
+        hold_core(high, 1'b1);
+
+        // Send both pairs on both streams in one cycle each, ing0 first, or all on one stream. B0 stays
+        // with d at 9 at most. A1 trails A0 by at least five cycles, so that its scores, which may be
+        // four cycles old, hold A0 and give d of 9 or more, and it moves.
+        if (gap == 0) begin
+          send_expected(0, a, "A0", low, 14, -1);
+          send_expected(1, b, "B0", low, -1, -1);
+          clocks(5);
+          send_expected(0, a, "A1", high, -1, RELEASE_FIRST_LIMIT);
+          send_expected(1, b, "B1", high, -1, RELEASE_LIMIT);
+        end else begin
+          send_expected(s, a, "A0", low, 14, -1);
+          clocks(gap);
+          send_expected(s, b, "B0", low, 14, -1);
+          clocks(gap);
+          send_expected(s, a, "A1", high, -1, RELEASE_FIRST_LIMIT);
+          clocks(gap);
+          send_expected(s, b, "B1", high, -1, RELEASE_LIMIT);
+        end
+        clocks(60);
+        if (model.accepted_gap[key_index(a)] != gap)
+          model.fail($sformatf("testbench: index %h taken %0d cycles apart, not %0d", key_index(a),
+                               model.accepted_gap[key_index(a)], gap));
+        complete_each(low, a, 2, 2);
+        wait_placed(200);
+        release_tag_cores();
+      end
+    endtask
+
+    // alias arriving while its index migrates, hysteresis 24
+    task automatic tag_migrating(int lane);
+      logic [63:0] a;
+      logic [63:0] b;
+      int low;
+      int high;
+      int count;
+      low = lane_core(lane, 0);
+      high = lane_core(lane, 16);
+      write_register(0, ADDR_HYSTERESIS, 32'd24);
+      wait_config();
+
+      // start A's migration and park B behind it
+      a = fresh_key(lane, 0);
+      b = alias_of(a);
+      phase($sformatf("lane %0d: B0 and B1 arrive while A migrates, index %h", lane, key_index(a)));
+      hold_core(low, 1'b1);
+      hold_core(high, 1'b1);
+      place_now(1 - lane, a, "A0", low);
+      place_now(1 - lane, a, "A1", low);
+      place_now(1 - lane, a, "A2", low);
+      enable_tag_cores(lane, 1'b0, 1'b1);
+      quiet();
+      send_expected(1 - lane, a, "A3", high, -1, RELEASE_FIRST_LIMIT);
+      clocks(3);
+      send_expected(1 - lane, b, "B0", high, -1, RELEASE_LIMIT);
+      clocks(3);
+      send_expected(lane, b, "B1", high, -1, RELEASE_LIMIT);
+      complete_each(low, a, 3, 3);
+      wait_placed(200);
+      enable_tag_cores(lane, 1'b1, 1'b1);
+      release_tag_cores();
+
+      // check that the entry kept A's tag
+      phase($sformatf("lane %0d: after the migration A still owns the entry", lane));
+      hold_core(low, 1'b1);
+      hold_core(high, 1'b1);
+      place_now(1 - lane, a, "A4", high);
+      place_now(1 - lane, a, "A5", high);
+      place_now(1 - lane, a, "A6", high);
+
+      // keep B with d at 27, then move A with d at 36
+      place_now(lane, b, "B2", high);
+      send_expected(1 - lane, a, "A7", low, -1, RELEASE_FIRST_LIMIT);
+      complete_each(high, a, 4, 1);
+      wait_placed(200);
+      release_tag_cores();
+
+      // send ten of B around the completion that frees the slot
+      a = fresh_key(lane, 1);
+      b = alias_of(a);
+      phase($sformatf("lane %0d: B0 to B9 around the completion that releases A's migration, index %h", lane,
+                      key_index(a)));
+      hold_core(low, 1'b1);
+      place_now(lane, a, "A0", low);
+      place_now(lane, a, "A1", low);
+      place_now(lane, a, "A2", low);
+      enable_tag_cores(lane, 1'b0, 1'b1);
+      quiet();
+      send_expected(lane, a, "A3", high, -1, RELEASE_FIRST_LIMIT);
+      clocks(60);
+      check_waiting(a, 1);
+      complete(low, a);
+      complete(low, a);
+      clocks(100);
+      check_waiting(a, 1);
+      quiet();
+      for (count = 0; count < 10; count++) begin
+        send_expected(count % 2, b, $sformatf("B%0d", count), high, -1, -1);
+        if (count == 1) begin
+          clocks(1);
+          model.direct_completion(low, int'(key_index(a)), 1);
+          model.direct_credit(low, 1);
+          clocks(2);
+        end else begin
+          clocks(3);
+        end
+      end
+      wait_placed(300);
+      enable_tag_cores(lane, 1'b1, 1'b1);
+      release_tag_cores();
+    endtask
+
+    // an alias takes the entry, then the old flow moves and takes it back, hysteresis 8
+    task automatic tag_takeover(int lane);
+      logic [63:0] a;
+      logic [63:0] b;
+      int low;
+      int high;
+      low = lane_core(lane, 0);
+      high = lane_core(lane, 16);
+      write_register(0, ADDR_HYSTERESIS, 32'd8);
+      wait_config();
+      a = fresh_key(lane, 0);
+      b = alias_of(a);
+
+      // hold three of A on the low core alone, then move B with d at 27
+      phase($sformatf("lane %0d: B moves with A in flight and takes index %h", lane, key_index(a)));
+      hold_core(low, 1'b1);
+      hold_core(high, 1'b1);
+      enable_tag_cores(lane, 1'b1, 1'b0);
+      place_now(lane, a, "A0", low);
+      place_now(lane, a, "A1", low);
+      place_now(lane, a, "A2", low);
+      enable_tag_cores(lane, 1'b1, 1'b1);
+      quiet();
+      send_expected(lane, b, "B0", high, -1, RELEASE_FIRST_LIMIT);
+      complete_each(low, a, 3, 1);
+      wait_placed(200);
+
+      // keep A as an alias with d at 9 and 18, then move it with d at 27 and park B behind it
+      phase($sformatf("lane %0d: A stays as an alias of B, then moves and takes the entry back", lane));
+      quiet();
+      place_now(1 - lane, a, "A3", high);
+      place_now(1 - lane, a, "A4", high);
+      send_expected(1 - lane, a, "A5", low, -1, RELEASE_FIRST_LIMIT);
+      clocks(3);
+      send_expected(lane, b, "B1", low, -1, RELEASE_LIMIT);
+      complete_each(high, a, 3, 2);
+      wait_placed(200);
+
+      // keep B as an alias with d at 9, then move A, the owner again, with d at 18
+      phase($sformatf("lane %0d: B stays as an alias of A, then owner A moves", lane));
+      complete(low, b);
+      quiet();
+      place_now(lane, b, "B2", low);
+      send_expected(1 - lane, a, "A6", high, -1, RELEASE_FIRST_LIMIT);
+      complete_each(low, a, 2, 1);
+      wait_placed(200);
+      release_tag_cores();
+    endtask
+
+    // hold a work descriptor and a read through a reset, so that both are taken once ready rises
+    task automatic present_first(logic [63:0] key);
+      while (reset_edges < 4)
+        clocks(1);
+      read_register(1, ADDR_CONTROL);
+      send_work(0, key);
+    endtask
+
+    // reset with an alias parked, and the first descriptors after a reset, hysteresis 24 then 0
+    task automatic tag_reset(int lane);
+      logic [63:0] a;
+      logic [63:0] b;
+      logic [63:0] x;
+      int low;
+      int high;
+      longint response_cycle;
+      low = lane_core(lane, 0);
+      high = lane_core(lane, 16);
+      a = fresh_key(lane, 0);
+      b = alias_of(a);
+      x = fresh_key(lane, 1);
+
+      // park B's migration with A behind it, then reset
+      phase($sformatf("lane %0d: reset with B and A parked on index %h", lane, key_index(a)));
+      cfg_hysteresis = 24;
+      write_register(0, ADDR_HYSTERESIS, 32'd24);
+      hold_core(low, 1'b1);
+      hold_core(high, 1'b1);
+      enable_tag_cores(lane, 1'b1, 1'b0);
+      place_now(lane, x, "X0", low);
+      place_now(lane, x, "X1", low);
+      place_now(lane, a, "A0", low);
+      place_now(lane, a, "A1", low);
+      place_now(lane, a, "A2", low);
+      enable_tag_cores(lane, 1'b1, 1'b1);
+      quiet();
+      send_expected(lane, b, "B0", high, -1, -1);
+      clocks(3);
+      send_expected(lane, a, "A3", high, -1, -1);
+      clocks(60);
+      check_waiting(a, 2);
+      apply_reset(8);
+      release_holds();
+      reconfigure(1'b1);
+
+      // let B take the entry on the low core by the tie, keep A as an alias up to d at 27, then move B
+      phase($sformatf("lane %0d: B and A after the reset, B first", lane));
+      hold_core(low, 1'b1);
+      hold_core(high, 1'b1);
+      send_expected(lane, b, "B0 after reset", low, 14, -1);
+      clocks(3);
+      send_expected(lane, a, "A0 after reset", low, 14, -1);
+      wait_left(a);
+      quiet();
+      place_now(lane, a, "A1 after reset", low);
+      place_now(lane, a, "A2 after reset", low);
+      send_expected(lane, b, "B1 after reset", high, -1, RELEASE_FIRST_LIMIT);
+      complete_each(low, a, 4, 1);
+      wait_placed(200);
+      release_tag_cores();
+
+      // A takes an index and completes, then a reset meets B held at the port
+      a = fresh_key(lane, 1);
+      b = alias_of(a);
+      phase($sformatf("lane %0d: A owns index %h, B held at ing0 through %0s", lane, key_index(a),
+                      lane == 0 ? "a reset" : "a reset and a second one during the clear"));
+      write_register(0, ADDR_HYSTERESIS, 32'd0);
+      wait_config();
+      place_now(lane, a, "A0", low);
+      settle();
+      fork
+        apply_reset(8);
+        present_first(b);
+      join
+      if (lane == 1) begin
+        while (since_release < 1000)
+          clocks(1);
+        apply_reset(8);
+      end
+
+      // give the low core a queue of four, so that a new flow prefers the high core
+      cfg_hysteresis = 0;
+      cfg_queue[low] = 4;
+      reconfigure(1'b0);
+      write_register(0, ADDR_CONTROL, 32'd1);
+      while (!(stim.queues_empty() && model.responses_done())) begin
+        @(posedge clk);
+        #(period_ns / 4.0);
+      end
+      response_cycle = cycle;
+
+      // let B take the entry on the high core, which a surviving entry of A would have kept it off
+      $display("[cycle %0d] lane %0d: B0 on ing0 and A1 on ing1 in the cycle after the accept response", cycle,
+               lane);
+      hold_core(low, 1'b1);
+      hold_core(high, 1'b1);
+      send_expected(0, b, "B0 after reset", high, 14, -1);
+      send_expected(1, a, "A1 after reset", high, -1, -1);
+      wait_left(a);
+      if (model.accepted_cycle[key_index(a)] != response_cycle + 1 || model.accepted_gap[key_index(a)] != 0)
+        model.fail($sformatf("testbench: B0 and A1 taken %0d and %0d cycles after the accept response",
+                             model.accepted_cycle[key_index(a)] - model.accepted_gap[key_index(a)] - response_cycle,
+                             model.accepted_cycle[key_index(a)] - response_cycle));
+      quiet();
+
+      // keep A as an alias with 516 against 502, then move B, the owner, with 532 against 493
+      place_now(lane, a, "A2 after reset", high);
+      send_expected(lane, b, "B1 after reset", low, -1, RELEASE_FIRST_LIMIT);
+      complete_each(high, a, 3, 1);
+      wait_placed(200);
+      release_tag_cores();
+      cfg_queue[low] = 8;
+      write_register(0, ADDR_CORE + 12'(low), {21'd0, cfg_domain[low], 2'd0, 6'(cfg_queue[low])});
+      wait_config();
+    endtask
+
+    // reset in each cycle of a new flow's way through the block, then send its alias
+    task automatic tag_reset_sweep();
+      logic [63:0] a;
+      logic [63:0] b;
+      int offset;
+      int lane;
+      int low;
+      int high;
+      longint placed_before;
+      cfg_hysteresis = 0;
+      write_register(0, ADDR_HYSTERESIS, 32'd0);
+      wait_config();
+      for (offset = 0; offset <= 20; offset++) begin
+        lane = offset % 2;
+        low = lane_core(lane, 0);
+        high = lane_core(lane, 16);
+
+        // let a new flow prefer the low core
+        cfg_queue[low] = 8;
+        cfg_queue[high] = 4;
+        write_register(lane, ADDR_CORE + 12'(low), {21'd0, cfg_domain[low], 2'd0, 6'(cfg_queue[low])});
+        write_register(lane, ADDR_CORE + 12'(high), {21'd0, cfg_domain[high], 2'd0, 6'(cfg_queue[high])});
+        wait_config();
+        settle();
+        a = fresh_key(lane, offset / 2 % 2);
+        b = alias_of(a);
+        placed_before = model.placements;
+        send_work(1 - lane, a);
+        clocks(offset);
+        apply_reset(8);
+        phase($sformatf("lane %0d: reset %0d cycles after A0 of index %h was sent, A0 %0s", lane, offset, key_index(a),
+                        model.placements != placed_before ? "placed before the reset" : "lost in the reset"));
+
+        // swap the queues, so that only a surviving entry of A would keep B on the low core
+        cfg_queue[low] = 4;
+        cfg_queue[high] = 8;
+        reconfigure(1'b1);
+        send_expected(lane, b, "B0 after reset", high, 14, -1);
+        wait_placed(200);
+        settle();
+      end
+      cfg_queue[lane_core(0, 0)] = 8;
+      cfg_queue[lane_core(0, 16)] = 8;
+      cfg_queue[lane_core(1, 0)] = 8;
+      cfg_queue[lane_core(1, 16)] = 8;
+    endtask
+
+    task automatic run_tag(string name);
+      int lane;
+      if (name == "tag_drained" || name == "tag") begin
+        start_tag(0);
+        for (lane = 0; lane < 2; lane++)
+          tag_drained(lane);
+      end
+      if (name == "tag_inflight" || name == "tag") begin
+        start_tag(24);
+        for (lane = 0; lane < 2; lane++)
+          tag_inflight(lane);
+      end
+      if (name == "tag_forward" || name == "tag") begin
+        start_tag(4);
+        for (lane = 0; lane < 2; lane++)
+          tag_forward(lane);
+      end
+      if (name == "tag_migrating" || name == "tag") begin
+        start_tag(24);
+        for (lane = 0; lane < 2; lane++)
+          tag_migrating(lane);
+      end
+      if (name == "tag_takeover" || name == "tag") begin
+        start_tag(8);
+        for (lane = 0; lane < 2; lane++)
+          tag_takeover(lane);
+      end
+      if (name == "tag_reset" || name == "tag") begin
+        start_tag(24);
+        for (lane = 0; lane < 2; lane++)
+          tag_reset(lane);
+        tag_reset_sweep();
+      end
+      phase("");
+      finish_run();
+    endtask
+
   endclass
 
   test_sequences sequences = new();
@@ -2596,6 +3238,8 @@
       "reset": sequences.run_reset();
       "reset_transfer": sequences.run_reset_transfer();
       "random": sequences.run_random();
+      "tag", "tag_drained", "tag_inflight", "tag_forward", "tag_migrating", "tag_takeover", "tag_reset":
+        sequences.run_tag(test_name);
       default: begin
         model.fail($sformatf("unknown test %s", test_name));
         conclude();
diff -ruN tb/dromore_tb_pkg.sv build/eco/tag/tb/dromore_tb_pkg.sv
--- tb/dromore_tb_pkg.sv	2026-12-27 00:33:26.985393097 +0000
+++ build/eco/tag/tb/dromore_tb_pkg.sv	2026-12-27 00:33:26.993929774 +0000
@@ -113,13 +113,25 @@
   // one accepted work descriptor
   typedef struct {
     logic [59:0] payload;
+    logic [25:0] tag;
     longint ingress_cycle;
     bit fresh;
     bit quiet;
     int stream;
     int expect_core;
+    string name;
+    int latency_limit;
+    int release_limit;
   } pending_t;
 
+  // the outcome that a directed test expects of one descriptor
+  typedef struct {
+    string name;
+    int core;
+    int latency_limit;
+    int release_limit;
+  } directed_t;
+
   // one dispatched descriptor on its core
   typedef struct {
     int core;
@@ -187,6 +199,9 @@
     pending_t pending[INDEXES][$];
     int last_core[INDEXES];
     int entry_domain[INDEXES];
+    logic [25:0] entry_tag[INDEXES];
+    longint drained_cycle[INDEXES];
+    directed_t directed[int];
     longint last_ingress[INDEXES];
     int outstanding[INDEXES];
     int expect_core_for[INDEXES];
@@ -313,6 +328,8 @@
         pending[i].delete();
         last_core[i] = -1;
         entry_domain[i] = -1;
+        entry_tag[i] = '0;
+        drained_cycle[i] = -1;
         last_ingress[i] = 0;
         outstanding[i] = 0;
         expect_core_for[i] = -1;
@@ -374,6 +391,7 @@
       done_list.delete();
       directed_words.delete();
       directed_tags.delete();
+      directed.delete();
       jobs_scheduled = 0;
       responses[0].delete();
       responses[1].delete();
@@ -431,22 +449,49 @@
       done_wheel[slot].delete();
     endfunction
 
+    // expect a core, and optionally a latency, for the descriptor that carries this word
+    // latency_limit counts from the ingress transfer. release_limit counts from the later of the
+    // ingress transfer and the completion that left the index with nothing in flight.
+    function void expect_directed(logic [127:0] word, string name, int core, int latency_limit,
+                                  int release_limit);
+      directed_t entry;
+      entry.name = name;
+      entry.core = core;
+      entry.latency_limit = latency_limit;
+      entry.release_limit = release_limit;
+      directed[int'(word[97:66])] = entry;
+    endfunction
+
     // accept a work descriptor
     function void on_work(int stream, logic [127:0] word);
       pending_t entry;
       int index;
+      int serial;
       if (!accept) begin
         count_drop();
         return;
       end
       index = key_index(word[63:0]);
       entry.payload = word[125:66];
+      entry.tag = key_tag(word[63:0]);
       entry.ingress_cycle = cycle;
       entry.fresh = pending[index].size() == 0;
       entry.quiet = pending_lane[index / 4096] == 0;
       pending_lane[index / 4096]++;
       entry.stream = stream;
       entry.expect_core = expect_core_for[index];
+      entry.name = "";
+      entry.latency_limit = -1;
+      entry.release_limit = -1;
+      serial = int'(word[97:66]);
+      if (directed.exists(serial)) begin
+        entry.name = directed[serial].name;
+        entry.expect_core = directed[serial].core;
+        entry.latency_limit = directed[serial].latency_limit;
+        entry.release_limit = directed[serial].release_limit;
+        directed.delete(serial);
+        $display("[cycle %0d] %s taken from ing%0d, index %h, tag %h", cycle, entry.name, stream, index, entry.tag);
+      end
       accepted_gap[index] = accepted_cycle[index] < 0 ? -1 : cycle - accepted_cycle[index];
       accepted_cycle[index] = cycle;
       if (watch[index])
@@ -626,6 +671,8 @@
     // check a placement
     function void on_placement(int lane, logic [127:0] word);
       pending_t head;
+      longint from;
+      string released;
       int index;
       int core;
       int previous;
@@ -669,6 +716,22 @@
       pending_lane[lane]--;
       latency_last = int'(cycle - head.ingress_cycle);
 
+      // check the latency of a directed descriptor
+      if (head.name != "") begin
+        from = drained_cycle[index] > head.ingress_cycle ? drained_cycle[index] : head.ingress_cycle;
+        released = "";
+        if (head.release_limit >= 0)
+          released = $sformatf(", %0d after its index had nothing in flight", cycle - from);
+        $display("[cycle %0d] %s placed on dsp%0d, core %0d, %0d cycles after its ingress transfer%s", cycle,
+                 head.name, lane, core, latency_last, released);
+        if (head.latency_limit >= 0 && latency_last > head.latency_limit)
+          fail($sformatf("dsp%0d: %s left %0d cycles after its ingress transfer, limit %0d", lane, head.name,
+                         latency_last, head.latency_limit));
+        if (head.release_limit >= 0 && cycle - from > head.release_limit)
+          fail($sformatf("dsp%0d: %s left %0d cycles after its index had nothing in flight, limit %0d", lane,
+                         head.name, cycle - from, head.release_limit));
+      end
+
       // check the domain as configured
       if (word[59:57] != domain[core] &&
           !(word[59:57] == domain_before[core] && head.ingress_cycle <= domain_settled[core]))
@@ -709,20 +772,29 @@
                          lane, index, previous, core, previous));
       end
       if (head.expect_core >= 0 && core != head.expect_core)
-        fail($sformatf("dsp%0d: index %h placed on core %0d, expected core %0d", lane, index, core,
-                       head.expect_core));
+        fail($sformatf("dsp%0d: %sindex %h placed on core %0d, expected core %0d", lane,
+                       head.name.len() > 0 ? {head.name, ", "} : head.name, index, core, head.expect_core));
       if (stay[index] && previous >= 0 && core != previous)
         fail($sformatf("dsp%0d: index %h placed on core %0d, the descriptor before it went to core %0d",
                        lane, index, core, previous));
 
       // check the exact choice of a descriptor that met a quiet block
       if (head.quiet && activity_last <= head.ingress_cycle - 8 && dispatch_last[lane] <= head.ingress_cycle - 8)
-        check_choice(lane, index, core);
+        check_choice(lane, index, head.tag, core);
       dispatch_last[lane] = cycle;
 
+      // Follow the entry. A new entry or a move takes the tag of the descriptor that made it, since the
+      // first descriptor to reach a migration's target is the one that started the migration. A stay
+      // leaves the tag, and only the owner refreshes the domain.
+      if (previous < 0 || core != previous) begin
+        entry_tag[index] = head.tag;
+        entry_domain[index] = int'(word[59:57]);
+      end else if (head.tag == entry_tag[index]) begin
+        entry_domain[index] = int'(word[59:57]);
+      end
+
       // queue the descriptor on its core
       last_core[index] = core;
-      entry_domain[index] = int'(word[59:57]);
       last_ingress[index] = head.ingress_cycle;
       outstanding[index]++;
       if (outstanding[index] > MAX_OUTSTANDING)
@@ -744,15 +816,16 @@
       jobs_scheduled++;
     endfunction
 
-    // score one core for a flow, with one rule left out unless rules is RULES_ALL
-    function int core_score(int c, int index, int rules);
+    // score one core for a descriptor with this tag, with one rule left out unless rules is RULES_ALL
+    // Only the owner of a valid entry gets the bonuses. An alias is scored on load alone.
+    function int core_score(int c, int index, logic [25:0] tag, int rules);
       int load;
       int depth;
       depth = depth_shadow[c] > 63 && rules != NO_DEPTH_CLAMP ? 63 : depth_shadow[c];
       load = 512 + int'(weights[3:0]) * credit_shadow[c] - int'(weights[7:4]) * depth;
       if (load < 0 && rules != NO_ZERO_CLAMP)
         load = 0;
-      if (last_core[index] < 0)
+      if (last_core[index] < 0 || tag != entry_tag[index])
         return load;
       if (c == last_core[index])
         return rules == NO_CORE_BONUS ? load : load + int'(weights[15:8]);
@@ -762,7 +835,8 @@
     endfunction
 
     // predict the core of a descriptor in a quiet block, for a lane that needs need credits
-    function int predict(int lane, int index, int need, int rules);
+    // The last core is held against its owner's score plus the hysteresis, whatever the tag.
+    function int predict(int lane, int index, logic [25:0] tag, int need, int rules);
       int c;
       int best;
       int best_score;
@@ -773,7 +847,7 @@
       for (c = lane_core(lane, 0); c < lane_core(lane, TREE_LEAVES); c++) begin
         if (!enable[c] || credit_shadow[c] < need)
           continue;
-        score = core_score(c, index, rules);
+        score = core_score(c, index, tag, rules);
         if (score > best_score) begin
           best = c;
           best_score = score;
@@ -781,27 +855,29 @@
       end
       previous = last_core[index];
       if (previous >= 0 && enable[previous] && credit_shadow[previous] >= need &&
-          best_score <= core_score(previous, index, rules) + (rules == NO_HYSTERESIS ? 0 : int'(hysteresis)))
+          best_score <= core_score(previous, index, entry_tag[index], rules) +
+                        (rules == NO_HYSTERESIS ? 0 : int'(hysteresis)))
         return previous;
       return best;
     endfunction
 
     // The credit turn is not visible at the ports, so a core with one credit may count either way.
-    function bit choice_allowed(int lane, int index, int core, int rules);
-      return core == predict(lane, index, 1, rules) || core == predict(lane, index, 2, rules);
+    function bit choice_allowed(int lane, int index, logic [25:0] tag, int core, int rules);
+      return core == predict(lane, index, tag, 1, rules) || core == predict(lane, index, tag, 2, rules);
     endfunction
 
     // Count the choices that a block without one of the rules would have got wrong.
-    function void check_choice(int lane, int index, int core);
+    function void check_choice(int lane, int index, logic [25:0] tag, int core);
       int rules;
       choices_checked++;
-      if (!choice_allowed(lane, index, core, RULES_ALL)) begin
-        fail($sformatf("dsp%0d: index %h placed on core %0d, the scores give core %0d (last core %0d)", lane,
-                       index, core, predict(lane, index, 2, RULES_ALL), last_core[index]));
+      if (!choice_allowed(lane, index, tag, core, RULES_ALL)) begin
+        fail($sformatf("dsp%0d: index %h placed on core %0d, the scores give core %0d (last core %0d, %s)", lane,
+                       index, core, predict(lane, index, tag, 2, RULES_ALL), last_core[index],
+                       last_core[index] >= 0 && tag != entry_tag[index] ? "alias" : "owner"));
         return;
       end
       for (rules = NO_CORE_BONUS; rules <= NO_ZERO_CLAMP; rules++)
-        if (!choice_allowed(lane, index, core, rules))
+        if (!choice_allowed(lane, index, tag, core, rules))
           choices_decided[rules]++;
     endfunction
 
@@ -926,6 +1002,8 @@
         depth_shadow[core] = depth_shadow[core] - count < 0 ? 0 : depth_shadow[core] - count;
         if (tag == generation) begin
           outstanding[index] -= count;
+          if (outstanding[index] <= 0)
+            drained_cycle[index] = cycle;
         end
       end
       if (tag != generation && tag != TAG_FORGED)
