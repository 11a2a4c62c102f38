# ============================================================================
# tests.patch  Early end, configuration race and window wrap runs
# ============================================================================

--- a/tb/njombe_rdc_tb.sv
+++ b/tb/njombe_rdc_tb.sv
@@ -644,8 +644,12 @@
         free_bin = b;
     if (free_bin >= 0)
       ask(low, 0, free_bin, 1, 2);
-    ask(low, WINDOW_GATES, 3, 0, 1);
-    ask(low, BITMAP_GATES - 1, 127, 1, 3);
+    // The gate field has three bits, so only BITMAP_GATES = 8 can ask for a
+    // gate not below WINDOW_GATES
+    if (WINDOW_GATES < 8) begin
+      ask(low, WINDOW_GATES, 3, 0, 1);
+      ask(low, BITMAP_GATES - 1, 127, 1, 3);
+    end
     ask((low + 1) % 16, 1, 17, 0, 0);
     ask((low + 15) % 16, 2, 90, 1, 1);
   endfunction
@@ -967,6 +971,18 @@
     cells_limit = 12;
     wait_window(2, 2.0 * gate_ns(0));
     wait_reader(4000.0 * period_ns);
+
+    // Early ends right after a full gate, from a core reset
+    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
+    wait_until($realtime + 300.0 * period_ns);
+    targets = new;
+    early_ends($realtime);
+
+    // Early end with its own kept bin undecided, at a full pool
+    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
+    wait_until($realtime + 300.0 * period_ns);
+    targets = new;
+    early_pool($realtime);
   endtask
 
   task automatic test_spread();
@@ -1299,6 +1315,12 @@
       ask(wrap % 16, n, 2 * n, n % 2, 3 - n);
     end
     wait_reader(200.0 * period_ns);
+
+    // Configuration stamp against an early end, from a core reset
+    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
+    wait_until($realtime + 300.0 * period_ns);
+    targets = new;
+    race($realtime);
   endtask
 
   // Every stored cell up to the read limit was read in all eight subarrays
@@ -1878,6 +1900,246 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Early ends after a full gate
+  // --------------------------------------------------------------------------
+
+  // Every port sends a gate that trains, a full gate that keeps bins 126 and
+  // 127, and at once a gate that ends on payload beat 1, 2 or 3 (port 3:
+  // after its header). The decision of bin 127 comes some five ingest cycles
+  // after its last word, so the early end meets it in flight.
+  task automatic early_ends(real start);
+    for (int p = 0; p < PARTS; p++) begin
+      stream(p, 0, 1, start + 10.0 * p * period_ns);
+      plans[p].push_back(short_packet(p, 2, (p < PARTS - 1) ? p + 1 : 0));
+      targets.add(PARTS + p, 40 + 8 * p, 4000);
+      targets.add(PARTS + p, 126, 4000);
+      targets.add(PARTS + p, 127, 4000);
+    end
+    auto_read   = 1;
+    cells_limit = SLOTS;
+
+    wait_window(PARTS / WINDOW_GATES, 3.0 * gate_ns(0));
+    if (WINDOW_GATES == PARTS)
+      wait_window(2, 1000.0 * period_ns);
+    wait_reader(2000.0 * period_ns);
+
+    for (int p = 0; p < PARTS; p++) begin
+      int           number = PARTS + p;
+      int           window = number / WINDOW_GATES;
+      int           gate   = number % WINDOW_GATES;
+      logic [127:0] want;
+      logic [127:0] stored;
+      if (!score.gates.exists(number) || !score.windows.exists(window)) begin
+        error($sformatf("gate %0d before an early end has no records", number));
+        continue;
+      end
+      want   = score.gates[number].keep(SCALE_RESET, FLOOR_RESET);
+      stored = score.windows[window].stored[gate];
+      if (!want[126] || !want[127])
+        error($sformatf("bench: gate %0d keeps %032h, not bins 126 and 127", number, want));
+      for (int b = 126; b < BINS; b++)
+        if (want[b] && !stored[b])
+          error($sformatf("gate %0d kept bin %0d before an early end, and it was not stored", number, b));
+      if (stored != want || score.windows[window].dropped[gate] != 0)
+        error($sformatf("gate %0d before an early end stored %032h dropped %0d, kept %032h",
+                        number, stored, score.windows[window].dropped[gate], want));
+      if (WINDOW_GATES == PARTS)
+        expect_empty(2, p);
+    end
+  endtask
+
+  // After a gate that trains, ports 0 to 2 keep 42 cells each of their next
+  // gate. Port 3 keeps bins 8, 10 and 12 of its gate and ends it three beats
+  // after bin 12, whose decision is then still in flight. Bins 8 and 10 were
+  // decided before the end and take two slots, bin 12 is dropped with its
+  // gate and takes none, so the 128 slots of the window hold every cell of
+  // ports 0 to 2. Those cells come after bin 12, and a slot taken by bin 12
+  // would cost the last of them.
+  task automatic early_pool(real start);
+    int short_gate = 2 * PARTS - 1;
+    int others     = (SLOTS - 2) / (PARTS - 1);
+    int window     = PARTS / WINDOW_GATES;
+
+    for (int p = 0; p < PARTS; p++)
+      stream(p, 0, (p < PARTS - 1) ? 1 : 0, start + 10.0 * p * period_ns);
+    plans[PARTS - 1].push_back(short_packet(PARTS - 1, 1, 13 * BEATS_PER_BIN + 3));
+    for (int p = 0; p < PARTS - 1; p++)
+      targets.cluster(PARTS + p, 64, others, 4000);
+    targets.cluster(short_gate, 8, 3, 4000, 2);
+    auto_read   = 1;
+    cells_limit = 8;
+
+    wait_window(window, 3.0 * gate_ns(0));
+    wait_reader(2000.0 * period_ns);
+
+    if (!score.gates.exists(short_gate) || !score.windows.exists(window)) begin
+      error($sformatf("gate %0d ended early has no records", short_gate));
+      return;
+    end
+    if (score.gates[short_gate].keep(SCALE_RESET, FLOOR_RESET) != (128'h1 << 8 | 128'h1 << 10 | 128'h1 << 12))
+      error($sformatf("bench: gate %0d keeps %032h before its end, not bins 8, 10 and 12",
+                      short_gate, score.gates[short_gate].keep(SCALE_RESET, FLOOR_RESET)));
+    expect_empty(window, short_gate % WINDOW_GATES);
+    for (int p = 0; p < PARTS - 1; p++) begin
+      int           number = PARTS + p;
+      int           gate   = number % WINDOW_GATES;
+      logic [127:0] want;
+      if (!score.gates.exists(number)) begin
+        error($sformatf("gate %0d beside an early end has no records", number));
+        continue;
+      end
+      want = score.gates[number].keep(SCALE_RESET, FLOOR_RESET);
+      if ($countones(want) != others)
+        error($sformatf("bench: gate %0d keeps %0d cells, not %0d", number, $countones(want), others));
+      if (score.windows[window].stored[gate] != want || score.windows[window].dropped[gate] != 0)
+        error($sformatf("gate %0d beside an early end stored %032h dropped %0d, kept %032h",
+                        number, score.windows[window].stored[gate],
+                        score.windows[window].dropped[gate], want));
+    end
+  endtask
+
+  task automatic test_early_end();
+    early_ends(t0);
+
+    // Early end with its own kept bin undecided, at a full pool
+    core_reset($realtime + 20.0 * period_ns, 30.0 * period_ns);
+    wait_until($realtime + 300.0 * period_ns);
+    targets = new;
+    early_pool($realtime);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Configuration stamp against an early end
+  // --------------------------------------------------------------------------
+
+  // Every port sends two full gates and a gate that ends on its first payload
+  // beat, followed by the next gates. Port 0 sends a configuration after its
+  // second gate. Port 1 starts with port 0, so the header of its short gate
+  // reaches the top in the same core cycle as the configuration and is left
+  // out of the stamp. Its next header reaches the partition before the new
+  // pending configuration does. Ports 0, 2 and 3 start their short gates
+  // after the stamp. Either choice is correct, because the gate after an
+  // early end has no training and keeps nothing under both configurations.
+  //
+  // A port that ended a gate early alone would start its next window a gate
+  // ahead of the others, so all of them do. Port 1 ends the full gates'
+  // window last, because at BITMAP_GATES = 8 the header after its short gate
+  // reclaims that window's set, and would discard any gate still open in it.
+  // Sent at once, that header reaches the top while the window's records go
+  // out, and the later records then carry the cleared bitmaps. Port 1
+  // therefore waits 25 ingest cycles there at BITMAP_GATES = 8. With at_once
+  // set it sends the next gate at once at both sizes, which is the run as
+  // first planned and fails at BITMAP_GATES = 8.
+  task automatic race(real start, bit at_once = 0);
+    setting_t  new_setting = '{16'h0800, 22'd4096};
+    int        levels [$] = '{3400, 6000, 11000, 16000};
+    int        last = (4 * PARTS / WINDOW_GATES + 1) * WINDOW_GATES / PARTS - 1;
+    int        wait_cycles = (WINDOW_GATES == PARTS && !at_once) ? 25 : 0;
+    real       lag [PARTS];
+    real       pause [PARTS];
+    real       resume;
+    config_rec c;
+
+    lag    = '{300.0, 300.0, 0.0, 20.0};
+    pause  = '{100.0, 0.0, 150.0, 170.0};
+    resume = start + lag[1] * period_ns + 2.0 * gate_ns(1) + (2 + wait_cycles) * ing_period[1];
+    for (int p = 0; p < PARTS; p++) begin
+      real short_ns = start + (lag[0] + pause[p]) * period_ns + 2.0 * gate_ns(0);
+      stream(p, 0, 1, start + lag[p] * period_ns);
+      if (p == 0)
+        plans[0].push_back(config_packet(new_setting.scale, new_setting.floor));
+      plans[p].push_back(short_packet(p, 2, 1, (pause[p] > 0.0) ? short_ns : 0.0));
+      stream(p, 3, last, (p == 1 && wait_cycles > 0) ? resume : 0.0);
+      mixed(PARTS + p, (p == 1) ? 104 : 64, 12, levels);
+      for (int r = 3; r <= last; r++)
+        mixed(r * PARTS + p, half(r), 12, levels);
+    end
+    auto_read   = 1;
+    cells_limit = SLOTS;
+
+    for (int w = PARTS / WINDOW_GATES; w <= last * PARTS / WINDOW_GATES; w++)
+      wait_window(w, 3.0 * gate_ns(0) * WINDOW_GATES / PARTS);
+    wait_reader(4000.0 * period_ns);
+
+    if (score.configs.size() != 1) begin
+      error($sformatf("bench: %0d configurations seen, one sent", score.configs.size()));
+      return;
+    end
+    c = score.configs[0];
+    note($sformatf("configuration stamped for window %0d to %0d, short gates in window %0d",
+                   c.e_lo, c.e_hi, 2 * PARTS / WINDOW_GATES));
+    for (int r = 1; r <= last; r++)
+      for (int p = 0; p < PARTS; p++) begin
+        int number = r * PARTS + p;
+        int window = number / WINDOW_GATES;
+        int gate   = number % WINDOW_GATES;
+        if (r == 2 || r == 3)
+          expect_empty(window, gate);
+        else if (window < c.e_lo)
+          expect_setting(window, gate, RESET_SETTING, '{new_setting});
+        else if (window >= c.e_hi)
+          expect_setting(window, gate, new_setting, '{RESET_SETTING});
+        else
+          error($sformatf("window %0d fits either configuration", window));
+      end
+  endtask
+
+  task automatic test_race();
+    race(t0);
+  endtask
+
+  task automatic test_race_at_once();
+    race(t0, 1);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Window number wrap
+  // --------------------------------------------------------------------------
+
+  // Headers start in the last window before the gate number wraps. A
+  // configuration follows the first gate of port 0, so it is stamped in that
+  // window for window 1 after the wrap. The other gates of that window start
+  // after the bus has settled and must still use the reset configuration.
+  task automatic test_wrap();
+    setting_t new_setting = '{16'h0800, 22'd4096};
+    int       levels [$] = '{3400, 6000, 11000, 16000};
+    int       shift  = (1 << GATE_BITS) - WINDOW_GATES;
+    int       wrap   = 1 << (GATE_BITS - $clog2(WINDOW_GATES));
+    int       rounds = 3 * WINDOW_GATES / PARTS;
+
+    stream(0, 0, 0, t0, shift);
+    plans[0].push_back(config_packet(new_setting.scale, new_setting.floor));
+    stream(0, 1, rounds - 1, t0 + gate_ns(0) + 150.0 * period_ns, shift);
+    for (int p = 1; p < PARTS; p++)
+      stream(p, 0, rounds - 1, t0 + (400.0 + 10.0 * p) * period_ns, shift);
+    for (int r = 1; r < rounds; r++)
+      for (int p = 0; p < PARTS; p++)
+        mixed(r * PARTS + p, half(r), 12, levels);
+    cells_limit = SLOTS;
+
+    for (int w = wrap - 1; w <= wrap + 1; w++)
+      wait_window(w, 4.0 * gate_ns(0) * WINDOW_GATES / PARTS);
+    wait_reader(4000.0 * period_ns);
+
+    if (score.configs.size() != 1 || score.configs[0].e_lo != wrap + 1
+        || score.configs[0].e_hi != wrap + 1)
+      error("bench: the configuration was not stamped for window 1 after the wrap alone");
+    for (int w = wrap - 1; w <= wrap + 1; w++) begin
+      for (int g = 0; g < WINDOW_GATES; g++) begin
+        int number = w * WINDOW_GATES + g;
+        if (number - shift < PARTS)
+          expect_empty(w, g);
+        else if (w > wrap)
+          expect_setting(w, g, new_setting, '{RESET_SETTING});
+        else
+          expect_setting(w, g, RESET_SETTING, '{new_setting});
+      end
+      if ((w + 1) * WINDOW_GATES - shift > PARTS)
+        expect_gathered(w);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Scan enable
   // --------------------------------------------------------------------------
 
@@ -1969,20 +2231,24 @@
     started = 1;
 
     case (test_name)
-      "workload":    test_workload();
-      "skew":        test_skew();
-      "spread":      test_spread();
-      "reset_ing":   test_reset_ing();
-      "reset_core":  test_reset_core();
-      "config":      test_config();
-      "dense":       test_dense();
-      "late_reader": test_late_reader();
-      "vectors":     test_vectors();
-      "ratio":       test_ratio();
-      "handoff":     test_handoff();
-      "reclaim":     test_reclaim();
-      "scan":        test_scan();
-      default:       error($sformatf("unknown test %s", test_name));
+      "workload":     test_workload();
+      "skew":         test_skew();
+      "spread":       test_spread();
+      "reset_ing":    test_reset_ing();
+      "reset_core":   test_reset_core();
+      "config":       test_config();
+      "dense":        test_dense();
+      "late_reader":  test_late_reader();
+      "vectors":      test_vectors();
+      "ratio":        test_ratio();
+      "handoff":      test_handoff();
+      "reclaim":      test_reclaim();
+      "scan":         test_scan();
+      "early_end":    test_early_end();
+      "race":         test_race();
+      "race_at_once": test_race_at_once();
+      "wrap":         test_wrap();
+      default:        error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
   end
