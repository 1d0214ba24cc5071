--- a/tb/wave_merger_tb.sv
+++ b/tb/wave_merger_tb.sv
@@ -1454,6 +1454,188 @@
         end
       end
       flush_all();
+      run_backlog();
+    endtask
+
+    // A single quad meets the first half read of a waiting bucket at one of the delays. Slice 0 holds complete
+    // buckets behind a full skid buffer, and one credit lets the first of them into the skid, so that the next is
+    // read with one bucket fewer waiting. An isolated conflict follows, whose outcome shows who held the priority.
+    static task backlog_conflict(int buckets, int delay, output int latency);
+      logic [9:0] shader;
+      logic [13:0] tile;
+      int unsigned tags[$];
+      int unsigned single[$];
+
+      // Core reset, so the write holds the priority
+      block_east();
+      write_timeout(0, 0);
+      wait_config_settled();
+
+      // Backlog
+      for (int b = 0; b < buckets; b++) begin
+        shader = 10'(rng.next());
+        key_for_slice(0, RESET_HASH, shader, tile);
+        send_key(RAY, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
+        wait_lanes_idle(200);
+        wait_cycles(14);
+      end
+      wait_cycles(30);
+      ahb_write(REGISTER_SNAPSHOT, 32'h0);
+      ahb_expect(REGISTER_COMPLETE, 32'(buckets), $sformatf("COMPLETE with %0d complete buckets waiting in slice 0",
+                                                               buckets));
+
+      // One credit, then the single quad
+      shader = 10'(rng.next());
+      key_for_slice(0, RESET_HASH, shader, tile);
+      give_credits(1);
+      wait_cycles(delay);
+      send_key(RASTER, shader, tile, 1, 1'b0, RESET_HASH, single);
+      wait_cycles(60);
+      credit_return = 1'b1;
+      dispatcher_spaces = DISPATCHER_WAVES;
+      give_credits(DISPATCHER_WAVES);
+      wait_all_of(tags, 1000);
+
+      // Isolated conflict
+      shader = 10'(rng.next());
+      key_for_slice(0, RESET_HASH, shader, tile);
+      tags.delete();
+      send_key(RASTER, shader, tile, SLOTS - 1, 1'b1, RESET_HASH, tags);
+      wait_lanes_idle(200);
+      wait_cycles(30);
+      send_key(RASTER, shader, tile, 1, 1'b1, RESET_HASH, tags);
+      shader = 10'(rng.next());
+      key_for_slice(0, RESET_HASH, shader, tile);
+      send_key(RASTER, shader, tile, 1, 1'b0, RESET_HASH, tags);
+      wait_left(tags[SLOTS - 1], 200);
+      wait_cycles(30);
+      latency = bucket_delay(tags[SLOTS - 1]);
+      flush_all();
+    endtask
+
+    // Six complete and three partial buckets wait in slice 0 behind a full skid buffer. The east then opens, with
+    // or without a stream of quads into slice 0 from the time the skid buffer has drained, and each complete
+    // wave's first beat is timed from the first credit. The stream's keys take seven quads each, so they stay
+    // open and leave the drain order alone.
+    static task backlog_drain(bit with_writes, output longint offsets[$], output longint stream_cycles);
+      logic [9:0] shader;
+      logic [9:0] partial_shader;
+      logic [13:0] tile;
+      int unsigned tags[$];
+      int unsigned complete_tags[$];
+      longint stream_start;
+      wave_record wave;
+
+      block_east();
+      write_timeout(2, 0);
+      wait_config_settled();
+
+      // Complete buckets, then partial ones closed by the slice timeout
+      for (int b = 0; b < 6; b++) begin
+        shader = 10'(rng.next());
+        key_for_slice(0, RESET_HASH, shader, tile);
+        tags.delete();
+        send_key(RAY, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
+        complete_tags.push_back(tags[0]);
+      end
+      partial_shader = fresh_shader();
+      for (int b = 0; b < 3; b++) begin
+        shader = partial_shader;
+        key_for_slice(0, RESET_HASH, shader, tile, 1'b1);
+        send_key(RAY, shader, tile, 1, 1'b0, RESET_HASH, tags);
+      end
+      wait_lanes_idle(500);
+      wait_cycles(100);
+      write_timeout(0, 0);
+      wait_config_settled();
+      ahb_write(REGISTER_SNAPSHOT, 32'h0);
+      ahb_expect(REGISTER_COMPLETE, 32'd6, "COMPLETE with six complete buckets waiting in slice 0");
+
+      // East open, credits back after four cycles
+      credit_delay_min = 4;
+      credit_delay_max = 4;
+      credit_return = 1'b1;
+      dispatcher_spaces = DISPATCHER_WAVES;
+      give_credits(DISPATCHER_WAVES);
+      wait_cycles(40);
+      stream_start = cycle;
+      if (with_writes) begin
+        for (int b = 0; b < 12; b++) begin
+          shader = 10'(rng.next());
+          key_for_slice(0, RESET_HASH, shader, tile);
+          send_key(RASTER, shader, tile, SLOTS - 1, 1'b0, RESET_HASH, tags);
+        end
+      end
+      wait_lanes_idle(2000);
+      stream_cycles = cycle - stream_start;
+      wait_all_of(complete_tags, 2000);
+      offsets.delete();
+      foreach (complete_tags[b]) begin
+        wave = model.wave_of(complete_tags[b]);
+        offsets.push_back((wave == null) ? -1 : wave.first_cycle - first_credit_cycle);
+      end
+      offsets.sort();
+      flush_all();
+      credit_delay_min = 3;
+      credit_delay_max = 6;
+    endtask
+
+    // Drain backlog against writes
+    static task run_backlog();
+      int latency;
+      int read_wins;
+      string latencies;
+      longint quiet[$];
+      longint loaded[$];
+      longint quiet_cycles;
+      longint stream_cycles;
+      string quiet_list;
+      string loaded_list;
+
+      // With three complete buckets waiting at the read, the read wins and the write then holds the priority, so
+      // every isolated conflict goes to the write and its wave is one cycle late. With two, rotation decides: the
+      // write holds the priority from the reset, wins where the quad meets the read, and hands the priority on.
+      for (int buckets = 4; buckets >= 3; buckets--) begin
+        latencies = "";
+        read_wins = 0;
+        for (int delay = 0; delay < 12; delay++) begin
+          backlog_conflict(buckets, delay, latency);
+          latencies = {latencies, $sformatf(" %0d", latency)};
+          if (latency == LATENCY_CYCLES) begin
+            read_wins++;
+          end else if (latency != LATENCY_CYCLES + 1) begin
+            fail($sformatf("%0d buckets, single quad at delay %0d: isolated conflict latency %0d", buckets, delay,
+                           latency));
+          end
+        end
+        $display("backlog: %0d complete buckets, isolated conflict latencies after a single quad at delays 0 to 11:%s",
+                 buckets, latencies);
+        if (buckets == 4 && read_wins != 0) begin
+          fail($sformatf("%0d isolated conflicts went to the read after a conflict with three complete buckets waiting",
+                         read_wins));
+        end
+        if (buckets == 3 && read_wins == 0) begin
+          fail("no isolated conflict went to the read after a conflict with two complete buckets waiting");
+        end
+      end
+
+      // Drain with and without a write stream. The first four complete waves are read while three or more
+      // complete buckets wait, so writes must not move them.
+      backlog_drain(1'b0, quiet, quiet_cycles);
+      backlog_drain(1'b1, loaded, stream_cycles);
+      quiet_list = "";
+      loaded_list = "";
+      foreach (quiet[i]) quiet_list = {quiet_list, $sformatf(" %0d", quiet[i])};
+      foreach (loaded[i]) loaded_list = {loaded_list, $sformatf(" %0d", loaded[i])};
+      $display("backlog: complete waves at%s cycles after the first credit without writes, at%s with 84 quads",
+               quiet_list, loaded_list);
+      $display("backlog: the 84 quads took %0d cycles", stream_cycles);
+      for (int i = 0; i < 4; i++) begin
+        if (loaded[i] != quiet[i]) begin
+          fail($sformatf("backlog wave %0d left %0d cycles after the first credit with writes, %0d without", i,
+                         loaded[i], quiet[i]));
+        end
+      end
     endtask
 
     // Partial buckets and merging
@@ -3025,6 +3207,7 @@
         "fabric_reset": run_fabric_reset();
         "reset_sweep":  run_reset_sweep();
         "random":       run_random();
+        "backlog":      run_backlog();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
       finish_run();
