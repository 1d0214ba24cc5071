// Self-checking top-level testbench of the wave merger
module wave_merger_tb;
  import wave_merger_model::*;

  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real HCLK_PHASE_NS = 0.37;
  localparam real CORE_RESET_MIN_NS = 8.0;
  localparam int FABRIC_RESET_MIN_CYCLES = 2;
  localparam int AHB_WAIT_LIMIT = 12;
  localparam real CONFIG_SETTLE_NS = 40.0;
  localparam real RESEND_SETTLE_NS = 100.0;
  localparam int ERROR_LIMIT = 10;
  localparam real WATCHDOG_NS = 300000.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rast_valid = 1'b0;
  wire rast_ready;
  quad_t rast_quad = '0;
  logic ray_valid = 1'b0;
  wire ray_ready;
  quad_t ray_quad = '0;
  wire wave_valid;
  wire wave_first;
  wire wave_last;
  wire [511:0] wave_data;
  wire [63:0] wave_header;
  logic wave_credit = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [81:0] scan_in = '0;
  wire [81:0] scan_out;

  wave_merger dut (
    .clk(clk),
    .rst_n(rst_n),
    .rast_valid(rast_valid),
    .rast_ready(rast_ready),
    .rast_quad(rast_quad),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_quad(ray_quad),
    .wave_valid(wave_valid),
    .wave_first(wave_first),
    .wave_last(wave_last),
    .wave_data(wave_data),
    .wave_header(wave_header),
    .wave_credit(wave_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 0.943;
  real clk_high_ns = 0.472;
  real clk_low_ns = 0.471;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    end
  end

  // Other slave's wait
  logic other_slave_wait = 1'b0;

  // Run state
  wave_scoreboard model;
  setting_history timeout_history;
  random_source rng;
  string test_name = "";
  int bench_errors = 0;
  bit concluded = 1'b0;
  longint cycle = 0;
  int edges_since_release = 0;
  int edges_since_assert = 0;
  real last_clk_rise = 0.0;
  real last_hclk_rise = 0.0;
  bit core_in_reset = 1'b1;
  bit fabric_in_reset = 1'b1;
  logic [31:0] ahb_hash_value = RESET_HASH;
  logic [31:0] ahb_timeout_value = RESET_TIMEOUT;

  // West lanes
  typedef struct packed {
    logic full;
    quad_t quad;
  } west_item_t;

  west_item_t lane_queue [2][$];
  int lane_rate [2] = '{100, 100};
  bit lane_offer [2] = '{1'b0, 1'b0};
  west_item_t lane_item [2];
  bit lane_take [2] = '{1'b0, 1'b0};
  longint lane_taken [2] = '{0, 0};
  longint takes_total = 0;
  int lanes_blocked = 0;
  bit early_ready_seen = 1'b0;
  bit reset_ready_seen = 1'b0;
  bit reset_take_seen = 1'b0;
  int takes_in_reset = 0;
  int edge_one_takes = 0;

  // Dispatcher credits
  longint credit_due[$];
  bit credit_hold = 1'b0;
  bit credit_return = 1'b1;
  int credit_delay_min = 3;
  int credit_delay_max = 6;
  int dispatcher_spaces = DISPATCHER_WAVES;
  int early_credit_pulses = 0;
  int credits_counted = 0;
  int credits_used = 0;
  longint credit_arrivals[$];
  longint first_credit_cycle = -1;

  // East port
  bit east_in_wave = 1'b0;
  bit east_debris = 1'b0;
  int east_beat = 0;
  header_t east_header = '0;
  beat_t east_beats [4];
  longint east_first_cycle = 0;
  real east_first_ns = 0.0;
  longint east_busy = 0;
  longint east_idle = 0;
  longint east_bubbles = 0;
  bit bubble_count_on = 1'b0;
  int bubble_allowance = 0;

  // Core configuration history
  typedef struct {
    bit timeout;
    int index;
    real due;
  } settle_t;

  settle_t settle_queue[$];

  // AHB master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    bit selected;
    bit expect_error;
    int wait_limit;
    int hold;
    bit error;
    int waits;
    real address_ns;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list[$];
  int ahb_most_waits = 0;
  longint ahb_addresses = 0;

  bit ahb_busy = 1'b0;

  // Flush
  real flush_written_ns = 0.0;

  // Each flush point lies between the FLUSH write and its window's end, or is unknown where the end is
  // negative. After hresetn a flush can still run in the core unseen, so a flush written then may wait for it.
  real flush_window_from[$];
  real flush_window_to[$];
  bit flush_hidden = 1'b0;
  int flush_hidden_windows = 0;

  // Traffic
  int unsigned next_tag = 1;
  int next_tile = 0;
  int next_shader = 0;

  // The bench's steps are static class methods, which Verilator builds once instead of inlining
  // them at every call, so the bench compiles in seconds
  class steps;

    // Next input values, which the module's blocks copy to the ports. Verilator does not wake the
    // logic behind a port that a class method writes, so a clock gate would open a cycle late.
    static logic next_rst_n = 1'b1;
    static logic next_hresetn = 1'b0;
    static logic next_rast_valid = 1'b0;
    static quad_t next_rast_quad = '0;
    static logic next_ray_valid = 1'b0;
    static quad_t next_ray_quad = '0;
    static logic next_wave_credit = 1'b0;
    static logic next_hsel = 1'b0;
    static logic [11:0] next_haddr = '0;
    static logic [1:0] next_htrans = 2'b00;
    static logic next_hwrite = 1'b0;
    static logic [2:0] next_hsize = 3'b010;
    static logic [31:0] next_hwdata = '0;
    static logic next_other_slave_wait = 1'b0;
    static int unsigned drive_serial = 0;

    // AHB response lines at the last rising hclk edge
    static logic sampled_hready = 1'b1;
    static logic sampled_hresp = 1'b0;
    static logic [31:0] sampled_hrdata = '0;

    // Resets and AHB inputs are copied as soon as the serial moves
    static function void drive();
      drive_serial++;
    endfunction

    static function void fail(string message);
      bench_errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    static function int total_errors();
      return bench_errors + model.errors;
    endfunction

    static function void conclude();
      if (concluded) return;
      concluded = 1'b1;
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%s: %0d errors", test_name, total_errors());
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    static function int lane_queue_size(int lane);
      return lane_queue[lane].size();
    endfunction

    static function void push_quad(int lane, quad_t quad, bit full);
      west_item_t item;
      item.full = full;
      item.quad = quad;
      lane_queue[lane].push_back(item);
    endfunction

    static function quad_t junk_quad();
      return {rng.next(), rng.lanes()};
    endfunction

    static function void west_drive();
      bit ready;
      for (int lane = 0; lane < 2; lane++) begin
        ready = (lane == RASTER) ? rast_ready : ray_ready;
        if (!lane_offer[lane] && lane_queue_size(lane) > 0 && rng.chance(lane_rate[lane])) begin
          lane_item[lane] = lane_queue[lane].pop_front();
          lane_offer[lane] = 1'b1;
        end
        lane_take[lane] = lane_offer[lane] && ready;
      end
      next_rast_valid = lane_offer[RASTER];
      next_rast_quad = lane_offer[RASTER] ? lane_item[RASTER].quad : junk_quad();
      next_ray_valid = lane_offer[RAY];
      next_ray_quad = lane_offer[RAY] ? lane_item[RAY].quad : junk_quad();
      if ((lane_offer[RASTER] && !rast_ready) || (lane_offer[RAY] && !ray_ready)) begin
        lanes_blocked++;
      end else begin
        lanes_blocked = 0;
      end

      // Ready around reset
      if (!rst_n && edges_since_assert >= 1 && (rast_ready || ray_ready) && !reset_ready_seen) begin
        fail($sformatf("rast_ready %0b, ray_ready %0b at edge %0d after rst_n fell; both must be low from the second",
                       rast_ready, ray_ready, edges_since_assert + 1));
        reset_ready_seen = 1'b1;
      end
      if (rst_n && edges_since_release < FIRST_EDGE_AFTER_RESET - 1 && (rast_ready || ray_ready)
          && !early_ready_seen) begin
        fail($sformatf("a west ready is high for edge %0d after rst_n rose, before the eighth",
                       edges_since_release + 1));
        early_ready_seen = 1'b1;
      end
    endfunction

    // First edge allowed after reset
    static function void west_edge();
      int id;
      for (int lane = 0; lane < 2; lane++) begin
        if (rst_n && edges_since_release == FIRST_EDGE_AFTER_RESET && lane_offer[lane] && !lane_take[lane]) begin
          fail($sformatf("lane %0d: a quad offered at the eighth edge after rst_n rose was not taken", lane));
        end
        if (lane_take[lane] && !rst_n && edges_since_assert == 1) edge_one_takes++;
        if (lane_take[lane] && !rst_n && edges_since_assert >= 2) begin
          takes_in_reset++;
          if (!reset_take_seen) begin
            fail($sformatf("lane %0d: quad %0d was taken at edge %0d after rst_n fell", lane,
                           tag_of(lane_item[lane].quad), edges_since_assert));
          end
          reset_take_seen = 1'b1;
        end
        if (lane_take[lane]) begin
          lane_take[lane] = 1'b0;
          lane_offer[lane] = 1'b0;
          id = model.take(lane, lane_item[lane].quad, $realtime, cycle);
          model.records[id].expect_full = lane_item[lane].full;
          takes_total++;
          lane_taken[lane]++;
        end
      end
    endfunction

    static function void give_credits(int count);
      for (int i = 0; i < count; i++) begin
        credit_due.push_back(0);
      end
    endfunction

    static function void dispatcher_wave_done();
      longint due;
      if (!credit_return) return;
      due = cycle + rng.between(credit_delay_min, credit_delay_max);
      if (credit_due.size() > 0 && credit_due[credit_due.size() - 1] > due) begin
        due = credit_due[credit_due.size() - 1];
      end
      credit_due.push_back(due);
    endfunction

    static function void credit_drive();
      bit pulse;
      pulse = 1'b0;
      if (rst_n && edges_since_release < FIRST_EDGE_AFTER_RESET - 1 && early_credit_pulses > 0) begin
        pulse = 1'b1;
        early_credit_pulses--;
      end else if (rst_n && edges_since_release >= FIRST_EDGE_AFTER_RESET - 1 && !credit_hold
                   && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
        pulse = 1'b1;
        void'(credit_due.pop_front());
      end
      next_wave_credit = pulse;
      if (credits_counted - credits_used > DISPATCHER_WAVES) begin
        fail("bench fault: the dispatcher has more than 16 credits out");
      end
    endfunction

    static function void credit_edge();
      if (wave_credit && rst_n && edges_since_release >= FIRST_EDGE_AFTER_RESET) begin
        credits_counted++;
        credit_arrivals.push_back(cycle);
        if (first_credit_cycle < 0) first_credit_cycle = cycle;
      end
    endfunction

    // The core reset takes up to three edges to reach the east output register, so the port is
    // judged from the third
    static function void east_sample();
      bit settling;
      settling = !rst_n && edges_since_assert < 3;
      if (!rst_n && !settling) begin
        if (wave_valid || wave_first || wave_last) fail("the east port is active while the core is in reset");
        east_in_wave = 1'b0;
        east_idle++;
        return;
      end
      if (!wave_valid) begin
        if ((wave_first || wave_last) && !settling) begin
          fail("wave_first or wave_last is high without wave_valid");
        end
        if (east_in_wave) begin
          if (!settling && !east_debris) begin
            fail($sformatf("wave stopped after %0d beats", east_beat + 1));
          end
          east_in_wave = 1'b0;
        end
        east_idle++;
        // Waves take the oldest credit first, so its age is how long the port has waited
        if (bubble_count_on && credit_arrivals.size() > 0 && cycle - credit_arrivals[0] > bubble_allowance) begin
          east_bubbles++;
        end
        return;
      end
      east_busy++;
      if (wave_first) begin
        if (east_in_wave && !settling) begin
          fail($sformatf("wave_first after %0d beats of the previous wave", east_beat + 1));
        end
        east_in_wave = 1'b1;
        east_beat = 0;
        east_header = wave_header;
        east_first_cycle = cycle;
        east_first_ns = $realtime;
        east_debris = settling;
        if (!east_debris) begin
          credits_used++;
          if (credit_arrivals.size() > 0) void'(credit_arrivals.pop_front());
          if (credits_used > credits_counted) begin
            fail($sformatf("wave sent without a credit (%0d waves, %0d credits)", credits_used, credits_counted));
          end
        end
      end else begin
        if (!east_in_wave) begin
          if (!settling) fail("beat on wave_data without wave_first");
          return;
        end
        east_beat++;
        if (wave_header !== east_header && !settling) begin
          fail($sformatf("wave_header changed within a wave: %h then %h", east_header, wave_header));
        end
      end
      if (east_beat > 3) begin
        east_in_wave = 1'b0;
        return;
      end
      east_beats[east_beat] = wave_data;
      if (wave_last != (east_beat == 3) && !settling) begin
        fail($sformatf("wave_last is %0b on beat %0d", wave_last, east_beat));
      end
      if (east_beat == 3) begin
        east_in_wave = 1'b0;
        if (!east_debris) begin
          model.check_wave(east_header, east_beats, east_first_ns, east_first_cycle);
          check_flush_boundary(model.waves[model.waves.size() - 1]);
          dispatcher_wave_done();
        end
      end
    endfunction

    static function void config_note(bit timeout, logic [31:0] value, real from_ns, real settle_ns);
      settle_t settle;
      setting_history history;
      settle.timeout = timeout;
      history = timeout ? timeout_history : model.hash_history;
      settle.index = history.note(value, from_ns);
      settle.due = $realtime + settle_ns;
      settle_queue.push_back(settle);
    endfunction

    static function void config_settle();
      for (int i = settle_queue.size() - 1; i >= 0; i--) begin
        if (settle_queue[i].due <= $realtime) begin
          if (settle_queue[i].timeout) begin
            timeout_history.settle(settle_queue[i].index, $realtime);
          end else begin
            model.hash_history.settle(settle_queue[i].index, $realtime);
          end
          settle_queue.delete(i);
        end
      end
    endfunction

    static function bit config_settled();
      return settle_queue.size() == 0 && model.hash_history.settled() && timeout_history.settled();
    endfunction

    // Flush window. The flush goes to clk with the next configuration transfer, so its point comes at most
    // one settling time after the write and after every transfer still pending. A flush written while
    // another may still run starts when that one ends, at a point the bench cannot bound.
    static function void flush_window_open(real address_ns);
      real point_by;
      bit running;
      running = flush_hidden;
      foreach (model.flush_to[i]) begin
        if (model.flush_to[i] < 0.0) running = 1'b1;
      end
      point_by = $realtime;
      foreach (settle_queue[i]) begin
        if (settle_queue[i].due > point_by) point_by = settle_queue[i].due;
      end
      flush_window_from.push_back(address_ns);
      flush_window_to.push_back(running ? -1.0 : point_by + CONFIG_SETTLE_NS);
    endfunction

    // A flush that has not reached clk when hresetn falls may be lost
    static function void flush_windows_at_fabric_reset();
      foreach (flush_window_to[i]) begin
        if (flush_window_to[i] > $realtime) flush_window_to[i] = -1.0;
      end
      foreach (model.flush_to[i]) begin
        if (model.flush_to[i] < 0.0) flush_hidden = 1'b1;
      end
      flush_hidden_windows = flush_window_from.size();
    endfunction

    // A bucket that holds a quad taken before a flush point is closed by that flush, so no quad taken after
    // the point joins it. A merged wave may hold two buckets of one key, and is left out.
    static function void check_flush_boundary(wave_record wave);
      quad_record record;
      quad_record earliest;
      quad_record latest;
      if (header_merged(wave.header) || wave.tags.size() < 2) return;
      earliest = null;
      latest = null;
      foreach (wave.tags[i]) begin
        record = model.records[model.by_tag[wave.tags[i]]];
        if (earliest == null || record.taken_ns < earliest.taken_ns) earliest = record;
        if (latest == null || record.taken_ns > latest.taken_ns) latest = record;
      end
      foreach (flush_window_from[f]) begin
        if (flush_window_to[f] >= 0.0 && earliest.taken_ns < flush_window_from[f]
            && latest.taken_ns > flush_window_to[f]) begin
          fail({$sformatf("wave %0d is one bucket across a flush: quad %0d was taken at %0.1f ns, before the FLUSH ",
                          wave.number, tag_of(earliest.quad), earliest.taken_ns),
                $sformatf("write at %0.1f ns, and quad %0d at %0.1f ns, after the flush reached clk (by %0.1f ns)",
                          flush_window_from[f], tag_of(latest.quad), latest.taken_ns, flush_window_to[f])});
          return;
        end
      end
    endfunction

    // Resets
    // Resets change away from every clock edge. A task that waits on a clock right after a delay
    // must also resume away from the edges: Verilator 5 drops a rising edge of the clock (for the
    // always blocks) when a task starts waiting for that clock's falling edge in the same time step
    // as the rise, and the reverse.
    static function bit near_edge(real at_ns);
      real clk_phase;
      real hclk_phase;
      clk_phase = at_ns - last_clk_rise;
      while (clk_phase >= period_ns) clk_phase -= period_ns;
      hclk_phase = at_ns - last_hclk_rise;
      while (hclk_phase >= HCLK_PERIOD_NS) hclk_phase -= HCLK_PERIOD_NS;
      return clk_phase < 0.08 || clk_phase > period_ns - 0.08
          || (clk_phase > clk_high_ns - 0.08 && clk_phase < clk_high_ns + 0.08)
          || hclk_phase < 0.08 || hclk_phase > HCLK_PERIOD_NS - 0.08
          || (hclk_phase > HCLK_PERIOD_NS / 2.0 - 0.08 && hclk_phase < HCLK_PERIOD_NS / 2.0 + 0.08);
    endfunction

    static function void core_reset_assert();
      next_rst_n = 1'b0;
      drive();
      core_in_reset = 1'b1;
      void'(model.hash_history.note(RESET_HASH, $realtime));
      void'(timeout_history.note(RESET_TIMEOUT, $realtime));
      credit_due.delete();
      early_credit_pulses = 0;
    endfunction

    static function void core_reset_release();
      next_rst_n = 1'b1;
      drive();
      early_ready_seen = 1'b0;
      core_in_reset = 1'b0;
      model.core_reset_released();
      model.close_flushes($realtime);
      flush_hidden = 1'b0;
      credits_counted = 0;
      credits_used = 0;
      credit_arrivals.delete();
      first_credit_cycle = -1;
      credit_due.delete();
      give_credits(dispatcher_spaces);
      void'(model.hash_history.note(RESET_HASH, $realtime));
      config_note(1'b0, ahb_hash_value, $realtime, RESEND_SETTLE_NS);
      void'(timeout_history.note(RESET_TIMEOUT, $realtime));
      config_note(1'b1, ahb_timeout_value, $realtime, RESEND_SETTLE_NS);
    endfunction

    static function void fabric_reset_assert();
      next_hresetn = 1'b0;
      drive();
      fabric_in_reset = 1'b1;
      flush_windows_at_fabric_reset();
      ahb_hash_value = RESET_HASH;
      ahb_timeout_value = RESET_TIMEOUT;
      void'(model.hash_history.note(RESET_HASH, $realtime));
      void'(timeout_history.note(RESET_TIMEOUT, $realtime));
    endfunction

    static function void fabric_reset_release();
      next_hresetn = 1'b1;
      drive();
      fabric_in_reset = 1'b0;
      config_note(1'b0, RESET_HASH, $realtime, RESEND_SETTLE_NS);
      config_note(1'b1, RESET_TIMEOUT, $realtime, RESEND_SETTLE_NS);
    endfunction

    // Core reset pulse
    static task core_reset(real length_ns, real offset_ns = 0.1);
      @(negedge clk);
      #(offset_ns);
      while (near_edge($realtime)) #(0.05);
      core_reset_assert();
      #(length_ns);
      while (near_edge($realtime)) #(0.05);
      core_reset_release();
    endtask

    // Fabric reset pulse
    static task fabric_reset(int cycles);
      @(negedge hclk);
      fabric_reset_assert();
      repeat (cycles) @(posedge hclk);
      @(negedge hclk);
      fabric_reset_release();
    endtask

    static task both_resets(real core_length_ns, int fabric_cycles);
      real asserted_ns;
      @(negedge hclk);
      fabric_reset_assert();
      #(0.3);
      while (near_edge($realtime)) #(0.05);
      core_reset_assert();
      asserted_ns = $realtime;
      repeat (fabric_cycles) @(posedge hclk);
      @(negedge hclk);
      fabric_reset_release();
      if ($realtime < asserted_ns + core_length_ns) #(asserted_ns + core_length_ns - $realtime);
      while (near_edge($realtime)) #(0.05);
      core_reset_release();
    endtask

    static task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // Waits
    static task wait_lanes_idle(int limit);
      longint start;
      start = cycle;
      while (lane_queue[RASTER].size() > 0 || lane_queue[RAY].size() > 0
             || lane_offer[RASTER] || lane_offer[RAY]) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("west lanes still busy after %0d cycles (%0d and %0d quads queued)", limit,
                         lane_queue[RASTER].size(), lane_queue[RAY].size()));
          conclude();
        end
      end
    endtask

    static task wait_all_left(int limit);
      longint start;
      start = cycle;
      while (model.in_flight() > 0) begin
        wait_cycles(8);
        if (cycle - start > limit) begin
          fail($sformatf("%0d quads still in the block after %0d cycles", model.in_flight(), limit));
          model.report_lost(cycle, $realtime);
          conclude();
        end
      end
    endtask

    static task wait_left(int unsigned tag, int limit);
      longint start;
      start = cycle;
      while (model.wave_of(tag) == null) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("quad %0d did not leave within %0d cycles", tag, limit));
          return;
        end
      end
    endtask

    static task wait_all_of(int unsigned tags[$], int limit);
      longint start;
      int missing;
      start = cycle;
      do begin
        wait_cycles(8);
        missing = 0;
        foreach (tags[i]) begin
          if (model.wave_of(tags[i]) == null) missing++;
        end
      end while (missing > 0 && cycle - start <= limit);
      if (missing > 0) fail($sformatf("%0d of %0d quads did not leave within %0d cycles", missing, tags.size(), limit));
    endtask

    static task wait_config_settled();
      longint start;
      start = cycle;
      while (!config_settled()) begin
        @(negedge clk);
        if (cycle - start > 2000) begin
          fail("bench fault: configuration history never settles");
          return;
        end
      end
    endtask

    static function void ahb_add(bit write, logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0,
                                    int wait_limit = AHB_WAIT_LIMIT, logic [2:0] size = 3'b010,
                                    bit selected = 1'b1, int hold = 0);
      ahb_transfer_t transfer;
      transfer.write = write;
      transfer.address = address;
      transfer.size = size;
      transfer.data = data;
      transfer.selected = selected;
      transfer.expect_error = expect_error;
      transfer.wait_limit = wait_limit;
      transfer.hold = hold;
      transfer.error = 1'b0;
      transfer.waits = 0;
      transfer.address_ns = 0.0;
      ahb_list.push_back(transfer);
    endfunction

    static function void ahb_drive_address(int index);
      if (index < 0) begin
        next_hsel = rng.chance(50);
        next_htrans = rng.chance(20) ? 2'b01 : 2'b00;
        next_haddr = rng.next();
        next_hwrite = rng.chance(50);
        next_hsize = 3'b010;
        next_other_slave_wait = 1'b0;
        drive();
        return;
      end
      next_hsel = ahb_list[index].selected;
      next_htrans = 2'b10;
      next_haddr = ahb_list[index].address;
      next_hwrite = ahb_list[index].write;
      next_hsize = ahb_list[index].size;
      next_other_slave_wait = ahb_list[index].hold > 0;
      drive();
    endfunction

    static function void ahb_write_effect(ahb_transfer_t transfer);
      logic [31:0] value;
      value = transfer.data & register_read_mask(transfer.address);
      case (transfer.address)
        REGISTER_HASH: begin
          ahb_hash_value = value;
          config_note(1'b0, value, transfer.address_ns, core_in_reset ? 0.0 : CONFIG_SETTLE_NS);
        end
        REGISTER_TIMEOUT: begin
          ahb_timeout_value = value;
          config_note(1'b1, value, transfer.address_ns, core_in_reset ? 0.0 : CONFIG_SETTLE_NS);
        end
        REGISTER_FLUSH: begin
          if (transfer.data[0]) begin
            flush_window_open(transfer.address_ns);
            model.open_flush(transfer.address_ns);
          end
        end
        default: begin
        end
      endcase
    endfunction

    static function string ahb_kind(bit write);
      string kind;
      kind = "read";
      if (write) kind = "write";
      return kind;
    endfunction

    static function string ahb_response(bit error);
      string response;
      response = "OKAY";
      if (error) response = "ERROR";
      return response;
    endfunction

    static function void ahb_complete(int index, bit response, logic [31:0] read_data, bit error_first);
      ahb_transfer_t transfer;
      transfer = ahb_list[index];
      transfer.error = response;
      if (!transfer.write) transfer.data = read_data;
      if (transfer.selected) begin
        if (response && !error_first) begin
          fail($sformatf("AHB ERROR at %h without its first cycle", transfer.address));
        end
        if (!response && error_first) begin
          fail($sformatf("AHB ERROR first cycle at %h ended as OKAY", transfer.address));
        end
        if (response != transfer.expect_error) begin
          fail($sformatf("AHB %s of %h size %0d: %s, expected %s", ahb_kind(transfer.write), transfer.address,
                         transfer.size, ahb_response(response), ahb_response(transfer.expect_error)));
        end
        if (!response && transfer.waits > transfer.wait_limit) begin
          fail($sformatf("AHB %s of %h took %0d wait states, at most %0d allowed", ahb_kind(transfer.write),
                         transfer.address, transfer.waits, transfer.wait_limit));
        end
        if (transfer.waits > ahb_most_waits) ahb_most_waits = transfer.waits;
        if (transfer.write && !response && !fabric_in_reset) begin
          ahb_write_effect(transfer);
        end
      end else if (response) begin
        fail("AHB ERROR on a transfer to another slave");
      end
      ahb_list[index] = transfer;
    endfunction

    // AHB transfer sequence
    static task ahb_execute(bit at_falling_edge);
      int next_index;
      int address_index;
      int data_index;
      bit ready_seen;
      bit response_seen;
      logic [31:0] read_seen;
      bit error_first;
      next_index = 0;
      data_index = -1;
      error_first = 1'b0;
      if (!at_falling_edge) @(negedge hclk);
      address_index = (ahb_list.size() > 0) ? 0 : -1;
      next_index = (ahb_list.size() > 0) ? 1 : 0;
      ahb_drive_address(address_index);
      while (address_index >= 0 || data_index >= 0) begin
        @(negedge hclk);
        ready_seen = sampled_hready;
        response_seen = sampled_hresp;
        read_seen = sampled_hrdata;
        if (ready_seen) begin
          if (data_index >= 0) ahb_complete(data_index, response_seen, read_seen, error_first);
          data_index = address_index;
          error_first = 1'b0;
          if (data_index >= 0) begin
            ahb_addresses++;
            ahb_list[data_index].address_ns = $realtime - HCLK_PERIOD_NS / 2.0;
            next_hwdata = ahb_list[data_index].write ? ahb_list[data_index].data : rng.next();
          end else begin
            next_hwdata = rng.next();
          end
          drive();
          address_index = (next_index < ahb_list.size()) ? next_index : -1;
          if (address_index >= 0) next_index++;
          ahb_drive_address(address_index);
        end else begin
          if (data_index >= 0) begin
            ahb_list[data_index].waits++;
            if (response_seen) begin
              if (error_first) fail("AHB ERROR first cycle repeated");
              error_first = 1'b1;
            end
            if (ahb_list[data_index].waits > 20 * AHB_WAIT_LIMIT) begin
              fail($sformatf("AHB transfer to %h never ends", ahb_list[data_index].address));
              conclude();
            end
          end
          if (address_index >= 0 && ahb_list[address_index].hold > 0) begin
            ahb_list[address_index].hold--;
            next_other_slave_wait = ahb_list[address_index].hold > 0;
            drive();
          end else if (data_index < 0) begin
            fail("ahb_hreadyout is low outside a data phase");
          end
        end
      end
    endtask

    // at_falling_edge starts in the current hclk cycle
    static task ahb_run(bit at_falling_edge = 1'b0);
      if (ahb_busy) fail("bench fault: two AHB sequences at once");
      ahb_busy = 1'b1;
      ahb_execute(at_falling_edge);
      ahb_busy = 1'b0;
    endtask

    static task ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0,
                             int wait_limit = AHB_WAIT_LIMIT);
      ahb_list.delete();
      ahb_add(1'b1, address, data, expect_error, wait_limit);
      ahb_run();
    endtask

    static task ahb_read(logic [11:0] address, output logic [31:0] data, input int wait_limit = AHB_WAIT_LIMIT);
      ahb_list.delete();
      ahb_add(1'b0, address, 32'h0, 1'b0, wait_limit);
      ahb_run();
      data = ahb_list[0].data;
    endtask

    // Result of a read in the last sequence
    static function void expect_read(int index, logic [31:0] expected, string what);
      if (ahb_list[index].data !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, ahb_list[index].address, ahb_list[index].data,
                       expected));
      end
    endfunction

    static task ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      ahb_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
      end
    endtask

    static task write_hash(logic [31:0] value);
      ahb_write(REGISTER_HASH, value);
    endtask

    static task write_timeout(int slice_ticks, int merge_ticks);
      ahb_write(REGISTER_TIMEOUT, make_timeout(slice_ticks[7:0], merge_ticks[7:0]));
    endtask

    static task wait_core_reset_seen(bit in_reset);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        ahb_read(REGISTER_STATUS, status);
        polls++;
      end while (status[STATUS_CORE_RESET] != in_reset && polls < 50);
      if (status[STATUS_CORE_RESET] != in_reset) begin
        fail($sformatf("STATUS bit %0d reads %0b, expected %0b", STATUS_CORE_RESET, status[STATUS_CORE_RESET],
                       in_reset));
      end
    endtask

    static task wait_transfer_done();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        ahb_read(REGISTER_STATUS, status);
        polls++;
      end while (status[STATUS_TRANSFER] && polls < 50);
      if (status[STATUS_TRANSFER]) fail("STATUS shows a configuration transfer that never ends");
    endtask

    static task flush_start(bit expect_error = 1'b0);
      ahb_write(REGISTER_FLUSH, 32'h1, expect_error);
      flush_written_ns = ahb_list[0].address_ns;
    endtask

    // Flush completion
    static task flush_wait(int limit, real before_ns);
      logic [31:0] value;
      longint start;
      start = cycle;
      do begin
        ahb_read(REGISTER_FLUSH, value);
        if (cycle - start > limit) begin
          fail($sformatf("FLUSH.BUSY still set after %0d cycles", limit));
          model.report_lost(cycle, before_ns);
          conclude();
        end
      end while (value[0]);
      model.close_flushes($realtime);
      if (flush_window_from.size() > flush_hidden_windows) flush_hidden = 1'b0;
      if (model.in_flight_taken_before(before_ns) > 0) begin
        fail($sformatf("FLUSH.BUSY cleared with %0d quads of the flush still in the block",
                       model.in_flight_taken_before(before_ns)));
        model.report_lost(cycle, before_ns);
      end
    endtask

    static task flush_all(int limit = 20000);
      flush_start();
      flush_wait(limit, flush_written_ns);
    endtask

    static function quad_t fresh_quad(logic [9:0] shader, logic [13:0] tile, logic [9:0] position);
      logic [223:0] lanes;
      lanes = rng.lanes();
      lanes[31:0] = next_tag;
      next_tag++;
      return make_quad(shader, tile, position, 4'(rng.next()), lanes);
    endfunction

    static function logic [13:0] fresh_tile();
      logic [13:0] tile;
      tile = {next_tile[11:0], 2'b00};
      next_tile++;
      return tile;
    endfunction

    // Unused shaders
    static function logic [9:0] fresh_shader();
      next_shader++;
      return 10'(next_shader * 397);
    endfunction

    // Key for a slice
    static function void key_for_slice(int slice, logic [31:0] hash, inout logic [9:0] shader,
                                          output logic [13:0] tile, input bit keep_shader = 1'b0);
      logic [13:0] base;
      for (int attempt = 0; attempt < 256; attempt++) begin
        base = fresh_tile();
        for (int low = 0; low < 4; low++) begin
          if (slice_of(shader, base | 14'(low), 10'b0, hash) == slice) begin
            tile = base | 14'(low);
            return;
          end
        end
        if (!keep_shader) shader = 10'(rng.next());
      end
      fail($sformatf("bench fault: no key for slice %0d under hash %h", slice, hash));
    endfunction

    // Positions outside the mask
    static function logic [9:0] quiet_position(logic [31:0] hash);
      return 10'(rng.next()) & ~hash_position_mask(hash);
    endfunction

    static function void send_key(int lane, logic [9:0] shader, logic [13:0] tile, int count, bit full,
                                     logic [31:0] hash, ref int unsigned tags[$]);
      quad_t quad;
      for (int i = 0; i < count; i++) begin
        quad = fresh_quad(shader, tile, quiet_position(hash));
        tags.push_back(tag_of(quad));
        push_quad(lane, quad, full);
      end
    endfunction

    // Full buckets, lanes apart
    static function void queue_spread_buckets(int buckets, logic [31:0] hash, bit full);
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      for (int b = 0; b < buckets; b++) begin
        shader = 10'(rng.next());
        key_for_slice(b % 2, hash, shader, tile);
        send_key(RASTER, shader, tile, SLOTS, full, hash, tags);
        shader = 10'(rng.next());
        key_for_slice(2 + b % 2, hash, shader, tile);
        send_key(RAY, shader, tile, SLOTS, full, hash, tags);
      end
    endfunction

    static task wait_first_take();
      longint start;
      start = takes_total;
      while (takes_total == start) @(negedge clk);
    endtask

    static function int waves_seen();
      return model.waves.size();
    endfunction

    // Expected merge waves
    static function void compare_waves(expected_wave expected[$], int first_wave, int ordered, string what);
      wave_record wave;
      bit matched [$];
      bit found;
      for (int i = 0; i < expected.size(); i++) matched.push_back(1'b0);
      if (waves_seen() - first_wave != expected.size()) begin
        fail($sformatf("%s: %0d waves, expected %0d", what, waves_seen() - first_wave, expected.size()));
        return;
      end
      for (int w = 0; w < expected.size(); w++) begin
        wave = model.waves[first_wave + w];
        found = 1'b0;
        for (int e = 0; e < expected.size() && !found; e++) begin
          if (matched[e] || (w < ordered && e != w)) continue;
          if (wave.tags == expected[e].tags && header_shader(wave.header) == expected[e].shader
              && header_merged(wave.header) == expected[e].merged) begin
            if (expected[e].flush >= 0 && header_flush(wave.header) != expected[e].flush[0]) continue;
            matched[e] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("%s: wave %0d (shader %0d, %0d quads, flags %b) is not the one expected", what,
                         wave.number, header_shader(wave.header), wave.tags.size(), wave.header[20:18]));
        end
      end
    endfunction

    // Configuration in effect
    static task check_core_timeout(logic [31:0] timeout, string what);
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      quad_record record;
      wave_record wave;
      int slice_ticks;
      int merge_ticks;
      int elapsed;
      int low;
      int high;
      slice_ticks = timeout_slice(timeout);
      merge_ticks = timeout_merge(timeout);
      shader = fresh_shader();
      key_for_slice(rng.below(SLICES), model.hash_history.latest(), shader, tile, 1'b1);
      send_key(RASTER, shader, tile, 1, 1'b0, model.hash_history.latest(), tags);
      low = TICK_CYCLES * (slice_ticks - 1) + TICK_CYCLES * (merge_ticks - 1);
      high = TICK_CYCLES * (slice_ticks + merge_ticks) + 40;
      wait_left(tags[0], high + 100);
      wave = model.wave_of(tags[0]);
      if (wave == null) return;
      record = model.records[model.by_tag[tags[0]]];
      elapsed = int'(wave.first_cycle - record.taken_cycle);
      if (elapsed < low || elapsed > high) begin
        fail($sformatf("%s: a lone quad left %0d cycles after it was taken; TIMEOUT %h allows %0d to %0d",
                       what, elapsed, timeout, low, high));
      end
    endtask

    // Every quad of the list leaves between low and high cycles after it was taken
    static task check_left_within(int unsigned tags[$], int low, int high, string what);
      wave_record wave;
      quad_record record;
      int elapsed;
      int earliest;
      int latest;
      earliest = high + 1;
      latest = -1;
      wait_all_of(tags, high + 200);
      foreach (tags[i]) begin
        wave = model.wave_of(tags[i]);
        if (wave == null) continue;
        record = model.records[model.by_tag[tags[i]]];
        elapsed = int'(wave.first_cycle - record.taken_cycle);
        if (elapsed < earliest) earliest = elapsed;
        if (elapsed > latest) latest = elapsed;
      end
      if (latest < 0) return;
      $display("%s: %0d quads left %0d to %0d cycles after they were taken, %0d to %0d allowed", what, tags.size(),
               earliest, latest, low, high);
      if (earliest < low || latest > high) begin
        fail($sformatf("%s: quads left %0d to %0d cycles after they were taken, %0d to %0d allowed", what, earliest,
                       latest, low, high));
      end
    endtask

    // Hash in effect
    static task check_core_hash(logic [31:0] hash, string what);
      logic [9:0] shader;
      logic [13:0] tile;
      quad_t quad;
      int unsigned tags[$];
      logic [3:0] slices;
      wave_record wave;
      bit whole;
      shader = fresh_shader();
      tile = fresh_tile();
      slices = 4'b0;
      for (int i = 0; i < SLOTS; i++) begin
        quad = fresh_quad(shader, tile, 10'(i));
        slices[quad_slice(quad, hash)] = 1'b1;
        tags.push_back(tag_of(quad));
        push_quad(RASTER, quad, 1'b0);
      end
      whole = (slices & (slices - 4'b1)) == 4'b0;
      wait_left(tags[0], TICK_CYCLES * (timeout_slice(ahb_timeout_value) + timeout_merge(ahb_timeout_value)) + 200);
      foreach (tags[i]) wait_left(tags[i], 200);
      wave = model.wave_of(tags[0]);
      if (wave == null) return;
      if (whole && (wave.tags.size() != SLOTS || header_merged(wave.header))) begin
        fail($sformatf("%s: under HASH %h the key stays in one slice, but it left split (mask %b, merged %0b)",
                       what, hash, header_mask(wave.header), header_merged(wave.header)));
      end
      if (!whole && wave.tags.size() == SLOTS && !header_merged(wave.header)) begin
        fail($sformatf("%s: under HASH %h the key splits over slices %b, but it left as one bucket", what, hash,
                       slices));
      end
    endtask

    // End of run
    static task check_counters(bit empty);
      ahb_write(REGISTER_SNAPSHOT, 32'h0);
      ahb_expect(REGISTER_QUADS, model.taken_since_reset, "QUADS");
      ahb_expect(REGISTER_WAVES, model.waves_since_reset, "WAVES");
      ahb_expect(REGISTER_PARTIALS, model.partials_since_reset, "PARTIALS");
      ahb_expect(REGISTER_MERGES, model.merges_since_reset, "MERGES");
      if (empty) ahb_expect(REGISTER_COMPLETE, 32'h0, "COMPLETE with the block empty");
    endtask

    static task finish_run();
      lane_rate[RASTER] = 100;
      lane_rate[RAY] = 100;
      credit_hold = 1'b0;
      credit_return = 1'b1;
      credit_delay_min = 3;
      credit_delay_max = 6;
      wait_lanes_idle(40000);
      wait_cycles(20);
      flush_all();
      wait_cycles(20);
      if (model.in_flight() > 0) model.report_lost(cycle, $realtime);
      check_counters(1'b1);
      $display("%s: %0d quads taken, %0d waves, %0d partial, %0d merged, %0d with flush, %0d cycles",
               test_name, model.records.size(), model.waves.size(), model.partials_since_reset,
               model.merges_since_reset, model.flush_waves, cycle);
      $display("%s: longest AHB wait %0d hclk cycles", test_name, ahb_most_waits);
    endtask

    // Power-up
    // rst_n falls just after time zero rather than starting low, because the reset synchronizer
    // clears on its falling edge, which a reset low from time zero never gives in this simulator.
    static task power_up(real core_length_ns, int fabric_cycles);
      real asserted_ns;
      next_hresetn = 1'b0;
      drive();
      #(0.1);
      next_rst_n = 1'b0;
      drive();
      asserted_ns = $realtime;
      repeat (fabric_cycles) @(posedge hclk);
      @(negedge hclk);
      fabric_reset_release();
      while ($realtime < asserted_ns + core_length_ns || near_edge($realtime)) #(0.05);
      core_reset_release();
      wait_cycles(FIRST_EDGE_AFTER_RESET + 2);
    endtask

    // Mixed keys
    static function void queue_mixed_keys(int keys, logic [31:0] hash, int partial_percent);
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      int count;
      for (int k = 0; k < keys; k++) begin
        shader = 10'(rng.next());
        key_for_slice(rng.below(SLICES), hash, shader, tile);
        count = rng.chance(partial_percent) ? rng.between(1, SLOTS - 1) : SLOTS;
        send_key(k % 2, shader, tile, count, 1'b0, hash, tags);
      end
    endfunction

    // Closed partial bucket
    static task partial_bucket(logic [9:0] shader, int slice, int lane, int count, ref int unsigned tags[$]);
      logic [9:0] key_shader;
      logic [13:0] tile;
      key_shader = shader;
      tags.delete();
      key_for_slice(slice, model.hash_history.latest(), key_shader, tile, 1'b1);
      send_key(lane, key_shader, tile, count, 1'b0, model.hash_history.latest(), tags);
      wait_lanes_idle(200);
      wait_cycles(70);
    endtask

    static task wait_waves(int count, int limit);
      longint start;
      start = cycle;
      while (waves_seen() < count) begin
        @(negedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%0d waves after %0d cycles, expected %0d", waves_seen(), limit, count));
          return;
        end
      end
    endtask

    // Sustained workload
    static task run_workload();
      int warm_up;
      int window;
      longint window_takes;
      longint window_idle;
      int rate;
      warm_up = 2000;
      window = 6000;
      credit_delay_min = 3;
      credit_delay_max = 6;

      // Under the reset HASH the slice is fold(shader) ^ fold(tile), so the two low tile bits choose it.
      // Raster buckets go to slices 0 and 1 and ray buckets to slices 2 and 3: the lanes never meet in a
      // slice, and no slice gets more than one quad a cycle.
      queue_spread_buckets(1250, RESET_HASH, 1'b1);
      wait_first_take();
      wait_cycles(warm_up);
      window_takes = takes_total;
      window_idle = east_idle;
      wait_cycles(window);
      rate = int'((takes_total - window_takes) * 1000 / window);
      $display("FIGURE quads_per_kcycle %0d", rate);
      $display("workload: %0d idle east cycles in a window of %0d", east_idle - window_idle, window);
      if (lane_queue[RASTER].size() == 0 || lane_queue[RAY].size() == 0) begin
        fail("bench fault: the workload ran dry inside its window");
      end
      if (rate < 2000) begin
        fail($sformatf("the workload took %0d quads per 1000 cycles, the specification gives 2000", rate));
      end
      wait_lanes_idle(20000);
      wait_all_left(3000);
      if (model.partials_since_reset != 0) begin
        fail($sformatf("%0d partial waves in a workload of full buckets", model.partials_since_reset));
      end
    endtask

    // Uncontended latency
    static task latency_case(int slice, int fill_lane, int last_lane, output int latency);
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      int waves_before;
      wave_record wave;
      quad_record record;
      latency = 0;
      shader = 10'(rng.next());
      key_for_slice(slice, RESET_HASH, shader, tile);
      send_key(fill_lane, shader, tile, SLOTS - 1, 1'b0, RESET_HASH, tags);
      wait_lanes_idle(200);
      wait_cycles(30);
      if (model.in_flight() != SLOTS - 1) begin
        fail("quads of an earlier case are still in the block before a latency case");
      end
      waves_before = waves_seen();
      send_key(last_lane, shader, tile, 1, 1'b0, RESET_HASH, tags);
      wait_left(tags[SLOTS - 1], 200);
      wave = model.wave_of(tags[SLOTS - 1]);
      if (wave == null) return;
      record = model.records[model.by_tag[tags[SLOTS - 1]]];
      latency = int'(wave.first_cycle - record.taken_cycle) + 1;
      $display("latency: slice %0d, bucket filled on lane %0d and completed on lane %0d: %0d cycles",
               slice, fill_lane, last_lane, latency);
      if (latency != LATENCY_CYCLES) begin
        fail($sformatf("latency %0d cycles, the specification gives %0d (bound %0d)", latency, LATENCY_CYCLES,
                       LATENCY_BOUND));
      end
      if (waves_seen() != waves_before + 1 || wave.tags.size() != SLOTS) begin
        fail("the completing quad did not leave in one full wave on its own");
      end
      wait_cycles(20);
    endtask

    static task run_latency();
      int latency;
      int worst;
      worst = 0;
      for (int c = 0; c < 9; c++) begin
        latency_case(c % SLICES, (c < 4) ? RASTER : RAY, (c < 4 || c == 8) ? RASTER : RAY, latency);
        if (latency > worst) worst = latency;
      end
      $display("FIGURE latency_cycles %0d", worst);
    endtask

    // Edges from the one that takes a bucket's last quad to the one that launches its wave, both included
    static function int bucket_delay(int unsigned last_tag);
      wave_record wave;
      wave = model.wave_of(last_tag);
      if (wave == null) return -1;
      return int'(wave.first_cycle - model.records[model.by_tag[last_tag]].taken_cycle) + 1;
    endfunction

    // Bank collisions
    static task run_collisions();
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      longint start_takes;
      int rate;
      int floor_rate;
      int conflict_latency [4];
      write_timeout(6, 3);
      wait_config_settled();

      // Slice 0 written every cycle
      lane_rate[RAY] = 70;
      for (int group = 0; group < 80; group++) begin
        for (int k = 0; k < 5; k++) begin
          shader = 10'(rng.next());
          key_for_slice(0, RESET_HASH, shader, tile);
          send_key(RASTER, shader, tile, (k < 4) ? SLOTS : 3, k < 4, RESET_HASH, tags);
        end
      end
      for (int b = 0; b < 330; b++) begin
        shader = 10'(rng.next());
        key_for_slice(1 + b % 3, RESET_HASH, shader, tile);
        send_key(RAY, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
      end
      wait_first_take();
      wait_cycles(500);
      start_takes = lane_taken[RASTER];
      wait_cycles(2000);
      rate = int'((lane_taken[RASTER] - start_takes) * 1000 / 2000);

      // Each group is 35 writes and 9 half reads, and a read delays a write by one cycle at most
      floor_rate = 35 * 1000 / (35 + 9);
      $display("collisions: slice 0 took %0d quads per 1000 cycles, at least %0d expected", rate, floor_rate);
      if (lane_queue[RASTER].size() == 0) fail("bench fault: the collision stream ran dry inside its window");
      if (rate < floor_rate - 5) begin
        fail($sformatf("slice 0 took %0d quads per 1000 cycles; with writes waiting one cycle at most it takes %0d",
                       rate, floor_rate));
      end
      wait_lanes_idle(20000);

      // Both lanes into slice 0
      lane_rate[RAY] = 100;
      for (int b = 0; b < 60; b++) begin
        shader = 10'(rng.next());
        key_for_slice(0, RESET_HASH, shader, tile);
        send_key(RASTER, shader, tile, SLOTS, 1'b0, RESET_HASH, tags);
        shader = 10'(rng.next());
        key_for_slice(0, RESET_HASH, shader, tile);
        send_key(RAY, shader, tile, SLOTS, 1'b0, RESET_HASH, tags);
      end
      wait_lanes_idle(20000);

      // One bucket, both lanes. The lanes drift apart at random rates, by more than a slice timeout
      // at times, so the slice timeout is off and every bucket must fill.
      write_timeout(0, 3);
      wait_config_settled();
      lane_rate[RASTER] = 35;
      lane_rate[RAY] = 35;
      for (int b = 0; b < 60; b++) begin
        shader = 10'(rng.next());
        key_for_slice(0, RESET_HASH, shader, tile);
        send_key(RASTER, shader, tile, SLOTS / 2, 1'b1, RESET_HASH, tags);
        send_key(RAY, shader, tile, SLOTS / 2, 1'b1, RESET_HASH, tags);
      end
      wait_lanes_idle(20000);
      wait_all_left(3000);

      // Isolated conflicts. A bucket's eighth quad is followed at once by one quad of another key, whose write
      // meets the bucket's first half read. Rotating priority makes the read and the write win in turn, and a
      // read that loses delays its wave, so two conflicts in a row never give the same latency.
      lane_rate[RASTER] = 100;
      lane_rate[RAY] = 100;
      write_timeout(0, 0);
      wait_config_settled();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int k = 0; k < 4; k++) begin
          shader = 10'(rng.next());
          key_for_slice(slice, RESET_HASH, shader, tile);
          tags.delete();
          send_key(RASTER, shader, tile, SLOTS - 1, 1'b1, RESET_HASH, tags);
          wait_lanes_idle(200);
          wait_cycles(30);
          send_key(RASTER, shader, tile, 1, 1'b1, RESET_HASH, tags);
          shader = 10'(rng.next());
          key_for_slice(slice, RESET_HASH, shader, tile);
          send_key(RASTER, shader, tile, 1, 1'b0, RESET_HASH, tags);
          wait_left(tags[SLOTS - 1], 200);
          wait_cycles(30);
          conflict_latency[k] = bucket_delay(tags[SLOTS - 1]);
        end
        $display("collisions: slice %0d, latencies of four isolated conflicts %0d %0d %0d %0d", slice,
                 conflict_latency[0], conflict_latency[1], conflict_latency[2], conflict_latency[3]);
        for (int k = 1; k < 4; k++) begin
          if (conflict_latency[k] == conflict_latency[k - 1]) begin
            fail($sformatf("slice %0d: conflicts %0d and %0d between a first half read and a write had the same outcome",
                           slice, k - 1, k));
          end
        end
      end
      flush_all();
    endtask

    // Partial buckets and merging
    static task run_partials();
      logic [9:0] shader;
      logic [9:0] pair_shader [2];
      logic [13:0] tile;
      int unsigned tags[$];
      int unsigned first_halves[$][$];
      int unsigned second_halves[$][$];
      int unsigned pair_first[$];
      int unsigned pair_second[$];
      int unsigned joined[$];
      merge_buffer_model merge;
      expected_wave expected[$];
      expected_wave flushed[$];
      wave_record wave;
      longint window_takes;
      longint window_idle;
      longint busy_start;
      longint start;
      int rate;
      int first_wave;
      int counts [SLICES];
      int full_waves;
      int whole_buckets;
      logic [31:0] hash;
      quad_t quad;

      // Tile-end pairs at full rate
      write_timeout(2, 4);
      wait_config_settled();
      pair_shader[0] = fresh_shader();
      pair_shader[1] = fresh_shader();
      for (int p = 0; p < 170; p++) begin
        for (int k = 0; k < 3; k++) begin
          shader = 10'(rng.next());
          key_for_slice((p * 3 + k) % 2, RESET_HASH, shader, tile);
          send_key(RASTER, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
        end
        shader = 10'(rng.next());
        key_for_slice(2, RESET_HASH, shader, tile);
        send_key(RAY, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
        shader = pair_shader[p % 2];
        key_for_slice(3, RESET_HASH, shader, tile, 1'b1);
        tags.delete();
        send_key(RAY, shader, tile, SLOTS / 2, 1'b0, RESET_HASH, tags);
        first_halves.push_back(tags);
        key_for_slice(2, RESET_HASH, shader, tile, 1'b1);
        tags.delete();
        send_key(RAY, shader, tile, SLOTS / 2, 1'b0, RESET_HASH, tags);
        second_halves.push_back(tags);
        shader = 10'(rng.next());
        key_for_slice(3, RESET_HASH, shader, tile);
        send_key(RAY, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
      end
      wait_first_take();
      wait_cycles(1000);
      window_takes = takes_total;
      window_idle = east_idle;
      wait_cycles(2500);
      rate = int'((takes_total - window_takes) * 1000 / 2500);
      $display("partials: %0d quads per 1000 cycles and %0d idle east cycles while partials merge", rate,
               east_idle - window_idle);
      if (lane_queue[RAY].size() == 0 || lane_queue[RASTER].size() == 0) begin
        fail("bench fault: the partial stream ran dry");
      end
      if (rate < 2000 || east_idle != window_idle) begin
        fail($sformatf("merging cost east cycles: %0d quads per 1000 cycles, %0d idle east cycles", rate,
                       east_idle - window_idle));
      end
      wait_lanes_idle(20000);
      wait_all_left(3000);
      foreach (first_halves[p]) begin
        pair_first = first_halves[p];
        pair_second = second_halves[p];
        wave = model.wave_of(pair_first[0]);
        if (wave == null) continue;
        joined = pair_first;
        foreach (pair_second[i]) joined.push_back(pair_second[i]);
        if (wave.tags != joined) begin
          joined = pair_second;
          foreach (pair_first[i]) joined.push_back(pair_first[i]);
        end
        if (wave.tags != joined || !header_merged(wave.header) || header_partial(wave.header)) begin
          fail($sformatf("pair %0d of tile-end partials did not leave as one merged full wave", p));
        end
      end

      // Merge passing eight
      write_timeout(2, 60);
      wait_config_settled();
      merge = new();
      first_wave = waves_seen();
      shader = fresh_shader();
      partial_bucket(shader, 0, RASTER, 5, tags);
      merge.add_bucket(shader, tags, expected);
      partial_bucket(shader, 1, RASTER, 5, tags);
      merge.add_bucket(shader, tags, expected);
      partial_bucket(shader, 2, RAY, 3, tags);
      merge.add_bucket(shader, tags, expected);
      compare_waves(expected, first_wave, expected.size(), "merge passing eight");

      // Full merge buffer
      expected.delete();
      first_wave = waves_seen();
      for (int s = 0; s < 6; s++) begin
        shader = fresh_shader();
        partial_bucket(shader, s % SLICES, s % 2, 2, tags);
        merge.add_bucket(shader, tags, expected);
      end
      compare_waves(expected, first_wave, expected.size(), "full merge buffer");
      first_wave = waves_seen();
      flush_all();
      merge.flush(flushed);
      compare_waves(flushed, first_wave, 0, "merge entries at a flush");

      // Joins in every entry from every slice. Three buckets of three, three and two quads fill an entry, the
      // middle one joining from each slice in turn and the last from another, and with the merge timeout off
      // the entry must leave once, when it reaches eight. Holders of other shaders take one more entry after
      // each round, so the joins move through the entries.
      write_timeout(2, 0);
      wait_config_settled();
      merge = new();
      for (int entry = 0; entry < MERGE_ENTRIES; entry++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          expected.delete();
          first_wave = waves_seen();
          shader = fresh_shader();
          partial_bucket(shader, (slice + 1) % SLICES, RASTER, 3, tags);
          merge.add_bucket(shader, tags, expected);
          partial_bucket(shader, slice, RAY, 3, tags);
          merge.add_bucket(shader, tags, expected);
          partial_bucket(shader, (slice + 2) % SLICES, RASTER, 2, tags);
          merge.add_bucket(shader, tags, expected);
          compare_waves(expected, first_wave, expected.size(),
                        $sformatf("joins with %0d holders, the middle one from slice %0d", entry, slice));
        end
        if (entry < MERGE_ENTRIES - 1) begin
          expected.delete();
          shader = fresh_shader();
          partial_bucket(shader, entry, RASTER, 1, tags);
          merge.add_bucket(shader, tags, expected);
        end
      end
      flushed.delete();
      first_wave = waves_seen();
      flush_all();
      merge.flush(flushed);
      compare_waves(flushed, first_wave, 0, "merge holders at a flush");

      // Merge timeout
      write_timeout(2, 3);
      wait_config_settled();
      check_core_timeout(make_timeout(2, 3), "merge timeout");
      shader = fresh_shader();
      key_for_slice(1, RESET_HASH, shader, tile, 1'b1);
      tags.delete();
      send_key(RASTER, shader, tile, 2, 1'b0, RESET_HASH, tags);
      pair_first = tags;
      key_for_slice(3, RESET_HASH, shader, tile, 1'b1);
      tags.delete();
      send_key(RAY, shader, tile, 3, 1'b0, RESET_HASH, tags);
      wait_left(pair_first[0], 400);
      wait_left(tags[0], 100);
      wave = model.wave_of(pair_first[0]);
      if (wave != null
          && (wave.tags.size() != 5 || !header_merged(wave.header) || !header_partial(wave.header))) begin
        fail("two partials of one shader from two slices did not leave as one merged partial wave");
      end

      // Merge timeouts in every entry. Four lone partial buckets of four shaders take the four merge entries,
      // and each must leave on its own age. TIMEOUT.MERGE of 130 ticks takes the age through every bit.
      write_timeout(1, 130);
      wait_config_settled();
      tags.delete();
      for (int s = 0; s < SLICES; s++) begin
        shader = fresh_shader();
        key_for_slice(s, RESET_HASH, shader, tile, 1'b1);
        send_key(s % 2, shader, tile, 1 + s, 1'b0, RESET_HASH, tags);
      end
      check_left_within(tags, TICK_CYCLES * 129, TICK_CYCLES * 131 + 40, "merge timeout in every entry");

      // Merge timeout behind queued complete buckets. Held credits fill the skid buffer and every directory
      // with complete buckets, and both lanes then keep that queue standing at full rate. A merge entry is
      // sent east at its timeout, so a lone partial bucket taken in the middle of the queue may wait behind
      // a few waves granted before it, but not until the queue runs out. The 100 cycles beyond the two
      // timeouts cover its turn in the slice and at the east port.
      wait_all_left(3000);
      write_timeout(3, 2);
      wait_config_settled();
      credit_hold = 1'b1;
      queue_spread_buckets(100, RESET_HASH, 1'b0);
      shader = fresh_shader();
      key_for_slice(2, RESET_HASH, shader, tile, 1'b1);
      tags.delete();
      send_key(RAY, shader, tile, 1, 1'b0, RESET_HASH, tags);
      queue_spread_buckets(150, RESET_HASH, 1'b0);
      start = cycle;
      while (lanes_blocked < 100 && cycle - start < 3000) @(negedge clk);
      if (lanes_blocked < 100) fail("bench fault: the lanes never stopped with credits held");
      credit_hold = 1'b0;
      start = cycle;
      while (!model.by_tag.exists(tags[0]) && cycle - start < 5000) @(negedge clk);
      if (!model.by_tag.exists(tags[0])) fail("the lone partial quad behind the queue was never taken");
      check_left_within(tags, TICK_CYCLES * 3, TICK_CYCLES * 5 + 100,
                        "merge timeout behind queued complete buckets");
      if (lane_queue[RAY].size() == 0) fail("bench fault: the queue of complete buckets ran dry");
      wait_lanes_idle(20000);

      // One key over four slices
      wait_all_left(3000);
      hash = make_hash(14'h0, 10'h3FF, 2'b00);
      write_hash(hash);
      write_timeout(0, 0);
      wait_config_settled();
      first_wave = waves_seen();
      busy_start = east_busy;
      shader = fresh_shader();
      tile = fresh_tile();
      for (int s = 0; s < SLICES; s++) counts[s] = 0;
      for (int i = 0; i < 104; i++) begin
        quad = fresh_quad(shader, tile, 10'(i));
        counts[quad_slice(quad, hash)]++;
        push_quad(i % 2, quad, 1'b0);
      end
      wait_lanes_idle(1000);
      wait_cycles(150);
      whole_buckets = 0;
      for (int s = 0; s < SLICES; s++) whole_buckets += counts[s] / SLOTS;
      full_waves = 0;
      for (int w = first_wave; w < waves_seen(); w++) begin
        if (header_mask(model.waves[w].header) == 8'hFF && !header_merged(model.waves[w].header)) full_waves++;
      end
      if (full_waves != whole_buckets || waves_seen() - first_wave != whole_buckets) begin
        fail($sformatf("104 quads of one key: %0d full waves before the flush, %0d expected", full_waves,
                       whole_buckets));
      end
      flush_all();
      $display("partials: 104 quads of one key over slices %0d/%0d/%0d/%0d left in %0d waves and %0d east cycles",
               counts[0], counts[1], counts[2], counts[3], waves_seen() - first_wave, east_busy - busy_start);
      if (east_busy - busy_start != 4 * (waves_seen() - first_wave)) begin
        fail("east busy cycles differ from four per wave");
      end
      write_hash(RESET_HASH);
      write_timeout(16, 32);
    endtask

    // Credits and skid buffer
    static task run_credits();
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      int unsigned firsts[$];
      int unsigned first_tags[$];
      int first_wave;
      longint restart;
      longint idle_start;
      wave_record wave;

      // Skid buffer filled in order
      dispatcher_spaces = 0;
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      first_wave = waves_seen();
      for (int b = 0; b < SKID_WAVES; b++) begin
        shader = 10'(rng.next());
        key_for_slice(b % SLICES, RESET_HASH, shader, tile);
        tags.delete();
        send_key(RASTER, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
        first_tags.push_back(tags[0]);
        wait_lanes_idle(200);
        wait_cycles(14);
      end
      queue_spread_buckets(4, RESET_HASH, 1'b1);
      wait_lanes_idle(500);
      wait_cycles(200);
      if (waves_seen() != first_wave) fail("waves left with no credit");

      // Credit burst at full rate
      dispatcher_spaces = DISPATCHER_WAVES;
      queue_spread_buckets(300, RESET_HASH, 1'b1);
      give_credits(DISPATCHER_WAVES);
      wait_waves(first_wave + 1, 300);
      restart = model.waves[first_wave].first_cycle - first_credit_cycle;
      idle_start = east_idle;
      wait_lanes_idle(20000);
      $display("credits: the first skid wave left %0d cycles after the first credit, then %0d idle east cycles",
               restart, east_idle - idle_start);
      if (east_idle != idle_start) fail($sformatf("%0d east bubbles while credits and waves were there",
                                                  east_idle - idle_start));
      for (int b = 0; b < SKID_WAVES; b++) begin
        wave = model.wave_of(first_tags[b]);
        if (wave != null && wave.number != first_wave + b) begin
          fail($sformatf("skid buffer wave %0d left as wave %0d", b, wave.number - first_wave));
        end
      end

      // With credits returned late and in gaps, an idle east cycle counts as a bubble once the oldest
      // credit in hand has waited longer than a restart from the skid buffer plus one wave still being
      // written
      bubble_allowance = int'(restart) + 4;
      credit_delay_min = 20;
      credit_delay_max = 120;
      queue_spread_buckets(200, RESET_HASH, 1'b1);
      east_bubbles = 0;
      bubble_count_on = 1'b1;
      wait_lanes_idle(30000);
      bubble_count_on = 1'b0;
      $display("credits: %0d east bubbles with a credit in hand for more than %0d cycles", east_bubbles,
               bubble_allowance);
      if (east_bubbles != 0) fail($sformatf("%0d east bubbles after credit gaps", east_bubbles));
      wait_all_left(5000);
      credit_delay_min = 3;
      credit_delay_max = 6;

      // Grant order with credits one at a time. With no credit and the skid buffer full, closed buckets wait in
      // the slices with their first halves loaded, and each credit lets one skid wave out and one more wave
      // in, so the waves leave in the order of the grants. Under rotating priority, four slices that all wait
      // are served once each in every four grants. The credits come 60 and 61 cycles apart in turn, so that
      // grants fall on both even and odd cycles.
      write_timeout(3, 0);

      // Complete buckets
      block_east();
      firsts.delete();
      for (int b = 0; b < 2; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          shader = 10'(rng.next());
          key_for_slice(slice, RESET_HASH, shader, tile);
          tags.delete();
          send_key(slice % 2, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
          firsts.push_back(tags[0]);
        end
      end
      wait_lanes_idle(500);
      wait_cycles(100);
      credits_one_by_one(firsts.size());
      wait_all_of(firsts, 1000);
      check_rounds(firsts, "complete buckets");

      // Partial buckets. Holders fill the merge entries, so every partial bucket waits for the oldest entry to
      // leave, and four more buckets then push out the rest in the order they went in.
      block_east();
      for (int h = 0; h < MERGE_ENTRIES; h++) partial_bucket(fresh_shader(), h, RASTER, 1, tags);
      firsts.delete();
      for (int b = 0; b < 2; b++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          shader = fresh_shader();
          key_for_slice(slice, RESET_HASH, shader, tile, 1'b1);
          tags.delete();
          send_key(slice % 2, shader, tile, 1, 1'b0, RESET_HASH, tags);
          firsts.push_back(tags[0]);
        end
      end
      wait_lanes_idle(500);
      wait_cycles(100);
      credits_one_by_one(firsts.size());
      for (int k = 0; k < MERGE_ENTRIES; k++) partial_bucket(fresh_shader(), k, RASTER, 1, tags);
      wait_all_of(firsts, 1000);
      check_rounds(firsts, "partial buckets");
      flush_all();

      // Complete and partial buckets of each slice alternate. The first complete bucket waits alone, and two
      // partial buckets and a second complete bucket queue behind it. Each partial bucket needs a holder to
      // leave first, so one holder wave must come between the two complete buckets.
      for (int slice = 0; slice < SLICES; slice++) begin
        block_east();
        for (int h = 0; h < MERGE_ENTRIES; h++) partial_bucket(fresh_shader(), (slice + 1) % SLICES, RASTER, 1, tags);
        firsts.delete();
        shader = 10'(rng.next());
        key_for_slice(slice, RESET_HASH, shader, tile);
        tags.delete();
        send_key(RASTER, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
        firsts.push_back(tags[0]);
        wait_lanes_idle(200);
        wait_cycles(20);
        for (int p = 0; p < 2; p++) begin
          shader = fresh_shader();
          key_for_slice(slice, RESET_HASH, shader, tile, 1'b1);
          send_key(RAY, shader, tile, 1, 1'b0, RESET_HASH, tags);
        end
        shader = 10'(rng.next());
        key_for_slice(slice, RESET_HASH, shader, tile);
        tags.delete();
        send_key(RASTER, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
        firsts.push_back(tags[0]);
        wait_lanes_idle(200);
        wait_cycles(100);
        credits_one_by_one(4);
        wait_all_of(firsts, 1000);
        check_alternation(slice, firsts[0], firsts[1]);
        flush_all();
      end
    endtask

    // No credit and a full skid buffer
    static task block_east();
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      credit_return = 1'b0;
      dispatcher_spaces = 0;
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      for (int b = 0; b < SKID_WAVES; b++) begin
        shader = 10'(rng.next());
        key_for_slice(b % SLICES, RESET_HASH, shader, tile);
        send_key(RASTER, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
        wait_lanes_idle(200);
        wait_cycles(14);
      end
      wait_cycles(50);
    endtask

    // Credits 60 and 61 cycles apart, then the dispatcher's usual return
    static task credits_one_by_one(int count);
      for (int c = 0; c < count; c++) begin
        give_credits(1);
        wait_cycles(60 + c % 2);
      end
      credit_return = 1'b1;
      dispatcher_spaces = DISPATCHER_WAVES;
      give_credits(DISPATCHER_WAVES);
    endtask

    // Every four waves in a row holding these quads come from four slices
    static function void check_rounds(int unsigned firsts[$], string what);
      wave_record wave;
      int order[$];
      int slices[$];
      bit [SLICES-1:0] served;
      string seen;
      foreach (firsts[i]) begin
        wave = model.wave_of(firsts[i]);
        if (wave == null) return;
        order.push_back(wave.number * 8 + quad_slice(model.records[model.by_tag[firsts[i]]].quad, RESET_HASH));
      end
      order.sort();
      seen = "";
      foreach (order[i]) begin
        slices.push_back(order[i] % 8);
        seen = {seen, $sformatf(" %0d", order[i] % 8)};
      end
      $display("credits: %s granted from slices%s", what, seen);
      for (int i = 0; i + SLICES <= slices.size(); i++) begin
        served = '0;
        for (int k = i; k < i + SLICES; k++) served[slices[k]] = 1'b1;
        if (served != '1) begin
          fail($sformatf("%s: a slice was passed over while all four waited (slices%s)", what, seen));
          return;
        end
      end
    endfunction

    // One partial wave between the waves of two complete buckets
    static function void check_alternation(int slice, int unsigned first, int unsigned second);
      wave_record earlier;
      wave_record later;
      int between;
      earlier = model.wave_of(first);
      later = model.wave_of(second);
      if (earlier == null || later == null) return;
      between = 0;
      for (int w = earlier.number + 1; w < later.number; w++) begin
        if (header_partial(model.waves[w].header)) between++;
      end
      $display("credits: %0d holder waves between the two complete buckets of slice %0d", between, slice);
      if (between != 1) begin
        fail($sformatf("slice %0d: %0d partial grants between two complete grants while both kinds waited", slice,
                       between));
      end
    endfunction

    // Flush
    static task run_flush();
      logic [9:0] shader;
      logic [13:0] tile;
      logic [9:0] shaders[$];
      int counts[$];
      int unsigned tags[$];
      logic [31:0] value;
      real second_ns;
      longint start;
      int first_wave;
      int count;
      int slice;
      int entry;
      logic [9:0] below [MERGE_ENTRIES];
      write_timeout(0, 0);
      wait_config_settled();

      // Flush of a full block
      dispatcher_spaces = 0;
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      queue_mixed_keys(160, RESET_HASH, 30);
      start = cycle;
      while (lanes_blocked < 100 && cycle - start < 3000) @(negedge clk);
      if (lanes_blocked < 100) fail("bench fault: the lanes never stopped with no credits");
      flush_start();
      for (int i = 0; i < 3; i++) begin
        wait_cycles(100);
        ahb_read(REGISTER_FLUSH, value);
        if (!value[0]) fail("FLUSH.BUSY cleared while no credit let its waves leave");
      end
      flush_start();
      second_ns = flush_written_ns;
      wait_cycles(100);
      ahb_read(REGISTER_FLUSH, value);
      if (!value[0]) fail("FLUSH.BUSY cleared during the second flush with no credits");
      dispatcher_spaces = DISPATCHER_WAVES;
      give_credits(DISPATCHER_WAVES);
      flush_wait(30000, second_ns);
      wait_lanes_idle(30000);
      flush_all();

      // More partials than entries
      for (int k = 0; k < 10; k++) shaders.push_back(fresh_shader());
      shaders.push_back(shaders[0]);
      shaders.push_back(shaders[1]);
      first_wave = waves_seen();
      for (int k = 0; k < 12; k++) begin
        shader = shaders[k];

        // A repeated shader's two buckets stay under eight quads, so that every wave is partial
        counts.push_back((k < 10) ? rng.between(1, 6) : rng.between(1, SLOTS - 1 - counts[k - 10]));
        key_for_slice(k % SLICES, RESET_HASH, shader, tile, 1'b1);
        send_key(k % 2, shader, tile, counts[k], 1'b0, RESET_HASH, tags);
      end
      wait_lanes_idle(500);
      wait_cycles(50);
      if (waves_seen() != first_wave) fail("partial buckets left with both timeouts off");
      flush_all();
      count = waves_seen() - first_wave;
      if (count < 10 || count > 12) fail($sformatf("12 partial buckets of 10 shaders left in %0d waves", count));
      for (int w = first_wave; w < waves_seen(); w++) begin
        if (!header_partial(model.waves[w].header)) fail("a flushed partial bucket left as a full wave");
        if (w >= waves_seen() - MERGE_ENTRIES && !header_flush(model.waves[w].header)) begin
          fail($sformatf("wave %0d, one of the last merge entries of a flush, lacks the flush flag", w));
        end
      end

      // Flush of an empty block
      first_wave = waves_seen();
      flush_all(2000);
      if (waves_seen() != first_wave) fail("a flush of an empty block sent waves");

      // Flushes in traffic
      write_timeout(3, 3);
      lane_rate[RASTER] = 70;
      lane_rate[RAY] = 70;
      queue_mixed_keys(400, RESET_HASH, 30);
      for (int f = 0; f < 3; f++) begin
        wait_cycles(300 + rng.below(200));
        flush_start();
        flush_wait(20000, flush_written_ns);
      end
      wait_lanes_idle(20000);
      flush_all();

      // One bucket held at a flush, in each directory entry of each slice. The buckets below it
      // open first and time out before the flush, while it stays open, and they drain into the merge entries
      // and fill them. The flushed bucket must then wait for a merge entry to leave while its slice still owes
      // the flush. The four shaders below it stay under eight quads an entry, and further buckets take shaders
      // of their own.
      lane_rate[RASTER] = 100;
      lane_rate[RAY] = 100;
      write_timeout(24, 0);
      wait_config_settled();
      for (int round = 0; round < SLICES * BUCKETS; round++) begin
        entry = BUCKETS - 1 - round / SLICES;
        slice = (entry + round) % SLICES;
        for (int k = 0; k < MERGE_ENTRIES; k++) below[k] = fresh_shader();
        start = cycle;
        for (int k = 0; k < entry; k++) begin
          shader = (k < 7 * MERGE_ENTRIES) ? below[k % MERGE_ENTRIES] : fresh_shader();
          key_for_slice(slice, RESET_HASH, shader, tile, 1'b1);
          send_key(k % 2, shader, tile, 1, 1'b0, RESET_HASH, tags);
        end
        for (int k = entry; k < MERGE_ENTRIES; k++) begin
          shader = fresh_shader();
          key_for_slice((slice + 1) % SLICES, RESET_HASH, shader, tile, 1'b1);
          send_key(k % 2, shader, tile, 1, 1'b0, RESET_HASH, tags);
        end
        wait_lanes_idle(200);
        wait_cycles(int'(start + 5 * entry + 150 - cycle));
        shader = fresh_shader();
        key_for_slice(slice, RESET_HASH, shader, tile, 1'b1);
        send_key(RASTER, shader, tile, 1, 1'b0, RESET_HASH, tags);
        wait_lanes_idle(200);
        wait_cycles(int'(start + TICK_CYCLES * 24 + 5 * entry + 60 - cycle));
        flush_all();
      end

      // Flushes behind back-pressure, first with one key in slice 2 and slice 0 clogged, then at random
      write_timeout(0, 0);
      wait_config_settled();
      flush_behind_back_pressure(1'b0);
      for (int round = 0; round < 6; round++) flush_behind_back_pressure(1'b1);
      wait_all_left(3000);
    endtask

    static function string tag_text(int unsigned tags[$]);
      string text;
      text = "";
      foreach (tags[i]) text = {text, $sformatf(" %0d", tags[i])};
      return text;
    endfunction

    // The quads of the list left together, in one wave that holds no other quad
    static function void check_one_wave(int unsigned tags[$], string what);
      wave_record wave;
      int unsigned expected[$];
      int unsigned seen[$];
      foreach (tags[i]) begin
        if (model.wave_of(tags[i]) == null) begin
          fail($sformatf("%s: quad %0d did not leave", what, tags[i]));
          return;
        end
      end
      wave = model.wave_of(tags[0]);
      expected = tags;
      expected.sort();
      seen = wave.tags;
      seen.sort();
      if (seen != expected) begin
        fail($sformatf("%s: wave %0d holds quads%s, expected%s", what, wave.number, tag_text(seen),
                       tag_text(expected)));
      end
    endfunction

    // Flush behind back-pressure. The east is blocked and the skid buffer full, and the clogged slice holds a
    // full directory of complete buckets and a full input FIFO. Each credit then drains one of its buckets and
    // returns one slice credit, which only one lane's marker can take. Keys with quads on both sides of the
    // flush must leave in two buckets, the first one with the flush.
    static task flush_behind_back_pressure(bit randomized);
      logic [9:0] shader;
      logic [13:0] tile;
      logic [9:0] key_shaders[$];
      logic [13:0] key_tiles[$];
      int unsigned tags[$];
      int unsigned earlier[$][$];
      int unsigned later[$][$];
      int clogged;
      int clog_lane;
      int ahead;
      int keys;
      int spacing;
      int pulses;
      int slice;
      int lane;
      int count;
      real point_by;
      wave_record wave;
      string what;
      if (randomized) begin
        clogged = rng.below(SLICES);
        clog_lane = rng.below(2);
        ahead = rng.below(3) - 1;
        keys = rng.between(2, 4);
        spacing = rng.between(20, 50);
        pulses = rng.between(3, 6);
      end else begin
        clogged = 0;
        clog_lane = RAY;
        ahead = -1;
        keys = 1;
        spacing = 30;
        pulses = 4;
      end
      what = $sformatf("flush behind back-pressure with slice %0d clogged", clogged);
      if (ahead >= 0) what = {what, $sformatf(" and a quad for it ahead of lane %0d's marker", ahead)};

      // East blocked, skid buffer full
      credit_return = 1'b0;
      dispatcher_spaces = 0;
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      wait_config_settled();
      for (int b = 0; b < SKID_WAVES; b++) begin
        shader = 10'(rng.next());
        slice = randomized ? (clogged + 1 + b % 3) % SLICES : 1 + 2 * (b % 2);
        key_for_slice(slice, RESET_HASH, shader, tile);
        send_key(b % 2, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
      end
      wait_lanes_idle(500);
      wait_cycles(100);

      // Directory and input FIFO of the clogged slice. The directory's buckets come from one lane so that each
      // completes. Each FIFO entry is a key of its own, which waits for a free entry, so that the slice
      // returns one credit for each bucket that it drains.
      for (int b = 0; b < BUCKETS; b++) begin
        shader = 10'(rng.next());
        key_for_slice(clogged, RESET_HASH, shader, tile);
        send_key(clog_lane, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
      end
      shader = fresh_shader();
      for (int q = 0; q < SLOTS; q++) begin
        key_for_slice(clogged, RESET_HASH, shader, tile, 1'b1);
        send_key(clog_lane, shader, tile, 1, 1'b0, RESET_HASH, tags);
      end
      wait_lanes_idle(1000);
      wait_cycles(50);
      ahb_write(REGISTER_SNAPSHOT, 32'h0);
      ahb_expect(REGISTER_COMPLETE, 32'(BUCKETS) << (8 * clogged), {what, ": COMPLETE before the flush"});

      // Buckets open at the flush
      for (int k = 0; k < keys; k++) begin
        shader = fresh_shader();
        slice = randomized ? (clogged + 1 + rng.below(SLICES - 1)) % SLICES : 2;
        key_for_slice(slice, RESET_HASH, shader, tile, 1'b1);
        key_shaders.push_back(shader);
        key_tiles.push_back(tile);
        lane = randomized ? rng.below(2) : RASTER;
        count = randomized ? rng.between(1, 3) : 1;
        tags.delete();
        send_key(lane, shader, tile, count, 1'b0, RESET_HASH, tags);
        earlier.push_back(tags);
      end
      if (ahead >= 0) begin
        shader = fresh_shader();
        key_for_slice(clogged, RESET_HASH, shader, tile, 1'b1);
        send_key(ahead, shader, tile, 1, 1'b0, RESET_HASH, tags);
      end
      wait_lanes_idle(200);
      wait_cycles(30);

      // Flush, then quads of the same keys on both lanes once the flush has reached clk
      flush_start();
      point_by = flush_window_to[flush_window_to.size() - 1];
      if (point_by < 0.0) fail({"bench fault: ", what, ": the flush point has no bound"});
      while ($realtime <= point_by) @(negedge clk);
      wait_cycles(20);
      for (int k = 0; k < keys; k++) begin
        tags.delete();
        for (int l = 0; l < 2; l++) begin
          count = randomized ? rng.below(3) : 2;
          if (l == RAY && tags.size() == 0) count = 1 + rng.below(2);
          send_key(l, key_shaders[k], key_tiles[k], count, 1'b0, RESET_HASH, tags);
        end
        later.push_back(tags);
      end
      wait_cycles(20);

      // Credits one at a time, then the dispatcher's usual return
      for (int p = 0; p < pulses; p++) begin
        give_credits(1);
        wait_cycles(spacing);
      end
      credit_return = 1'b1;
      dispatcher_spaces = DISPATCHER_WAVES;
      give_credits(DISPATCHER_WAVES);
      flush_wait(20000, flush_written_ns);
      wait_lanes_idle(2000);
      flush_all();
      wait_all_left(3000);

      // Two buckets of each key. Where the partial buckets of the flush hold more shaders than there are merge
      // entries, an entry is sent for room, with or without the flush flag.
      for (int k = 0; k < keys; k++) begin
        check_one_wave(earlier[k], $sformatf("%s: shader %0d, bucket open at the flush", what, key_shaders[k]));
        wave = model.wave_of(earlier[k][0]);
        if (wave != null && !header_flush(wave.header) && keys + (ahead >= 0) < MERGE_ENTRIES) begin
          fail($sformatf("%s: shader %0d, the bucket open at the flush left without the flush flag", what,
                         key_shaders[k]));
        end
        check_one_wave(later[k], $sformatf("%s: shader %0d, quads taken after the flush point", what,
                                           key_shaders[k]));
      end
    endtask

    // Directory and timeouts
    static task run_directory();
      logic [9:0] shader;
      logic [13:0] tile;
      logic [9:0] key_shaders[$];
      logic [13:0] key_tiles[$];
      logic [9:0] shaders[$];
      int unsigned tags[$];
      int unsigned oldest[$];
      logic [31:0] hash;
      logic [31:0] value;
      logic [31:0] hashes[$];
      int waiting [SLICES];
      int first_wave;
      wave_record wave;

      // Full directory in slice 0
      hash = make_hash(14'h0, 10'h0, 2'b00);
      write_hash(hash);
      write_timeout(0, 2);
      wait_config_settled();
      while (shaders.size() < 120) begin
        shader = fresh_shader();
        if (slice_of(shader, 14'h0, 10'h0, hash) == 0) shaders.push_back(shader);
      end
      first_wave = waves_seen();
      send_key(RASTER, shaders[0], fresh_tile(), 1, 1'b0, hash, oldest);
      wait_lanes_idle(100);
      wait_cycles(40);
      for (int k = 1; k < BUCKETS; k++) send_key(RASTER, shaders[k], fresh_tile(), 1, 1'b0, hash, tags);
      wait_lanes_idle(500);
      wait_cycles(20);
      if (waves_seen() != first_wave) fail("a bucket left before the directory was full");
      send_key(RASTER, shaders[BUCKETS], fresh_tile(), 1, 1'b0, hash, tags);
      wait_waves(first_wave + 1, 300);
      if (waves_seen() > first_wave) begin
        wave = model.waves[first_wave];
        if (wave.tags.size() != 1 || wave.tags[0] != oldest[0] || header_merged(wave.header)) begin
          fail("the first bucket closed for room is not the oldest one");
        end
      end
      for (int k = 33; k < 120; k++) begin
        send_key(k % 2, shaders[k], fresh_tile(), rng.between(1, 3), 1'b0, hash, tags);
      end
      wait_lanes_idle(8000);
      flush_all();

      // Oldest bucket above a younger one. The first key completes after the second key has aged three ticks,
      // and new keys then fill the directory, so a younger bucket may take the freed entry below the oldest.
      first_wave = waves_seen();
      tags.delete();
      oldest.delete();
      tile = fresh_tile();
      send_key(RASTER, shaders[0], tile, 1, 1'b1, hash, tags);
      send_key(RASTER, shaders[1], fresh_tile(), 1, 1'b0, hash, oldest);
      wait_lanes_idle(100);
      wait_cycles(3 * TICK_CYCLES);
      send_key(RASTER, shaders[0], tile, SLOTS - 1, 1'b1, hash, tags);
      wait_left(tags[SLOTS - 1], 200);
      for (int k = 2; k <= BUCKETS; k++) send_key(k % 2, shaders[k], fresh_tile(), 1, 1'b0, hash, tags);
      wait_lanes_idle(500);
      wait_cycles(20);
      if (waves_seen() != first_wave + 1) fail("a bucket left before the directory was full");
      send_key(RASTER, shaders[BUCKETS + 1], fresh_tile(), 1, 1'b0, hash, tags);
      wait_waves(first_wave + 2, 300);
      if (waves_seen() > first_wave + 1) begin
        wave = model.waves[first_wave + 1];
        if (wave.tags.size() != 1 || wave.tags[0] != oldest[0]) begin
          fail("the bucket closed for room is not the oldest open one");
        end
      end
      flush_all();

      // Slice timeouts in every entry. Each slice opens all of its entries with one quad each, and every bucket
      // must close on its own age. TIMEOUT.SLICE of 130 ticks takes the age through every bit, and a merge
      // timeout of one tick sends on at once a bucket that closed early. The buckets close together and drain
      // one at a time, so the last may wait behind all the others.
      write_hash(RESET_HASH);
      write_timeout(130, 1);
      wait_config_settled();
      tags.delete();
      for (int s = 0; s < SLICES; s++) begin
        shader = fresh_shader();
        for (int b = 0; b < BUCKETS; b++) begin
          key_for_slice(s, RESET_HASH, shader, tile, 1'b1);
          send_key(b % 2, shader, tile, 1, 1'b0, RESET_HASH, tags);
        end
      end
      check_left_within(tags, TICK_CYCLES * 129, TICK_CYCLES * 131 + 8 * SLICES * BUCKETS,
                        "slice timeout in every entry");

      // Complete buckets in every entry. Each slice opens all of its entries with one quad each, and a second
      // pass then completes every bucket, which must leave as a full wave.
      write_timeout(0, 1);
      wait_config_settled();
      key_shaders.delete();
      key_tiles.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          shader = 10'(rng.next());
          key_for_slice(s, RESET_HASH, shader, tile);
          key_shaders.push_back(shader);
          key_tiles.push_back(tile);
          send_key(b % 2, shader, tile, 1, 1'b1, RESET_HASH, tags);
        end
      end
      wait_lanes_idle(1000);
      wait_cycles(20);
      foreach (key_shaders[k]) send_key(k % 2, key_shaders[k], key_tiles[k], SLOTS - 1, 1'b1, RESET_HASH, tags);
      wait_lanes_idle(5000);
      wait_all_left(3000);

      // Slice timeouts
      write_hash(RESET_HASH);
      write_timeout(3, 2);
      wait_config_settled();
      check_core_timeout(make_timeout(3, 2), "slice timeout 3, merge timeout 2");
      write_timeout(5, 1);
      wait_config_settled();
      check_core_timeout(make_timeout(5, 1), "slice timeout 5, merge timeout 1");

      // Zero timeouts
      write_timeout(0, 1);
      wait_config_settled();
      shader = fresh_shader();
      key_for_slice(2, RESET_HASH, shader, tile, 1'b1);
      oldest.delete();
      send_key(RAY, shader, tile, 2, 1'b0, RESET_HASH, oldest);
      write_timeout(1, 0);
      wait_config_settled();
      shader = fresh_shader();
      key_for_slice(1, RESET_HASH, shader, tile, 1'b1);
      tags.delete();
      send_key(RASTER, shader, tile, 3, 1'b0, RESET_HASH, tags);
      wait_cycles(700);
      if (model.wave_of(oldest[0]) != null) fail("a bucket left with TIMEOUT.SLICE zero");
      if (model.wave_of(tags[0]) != null) fail("a merge entry left with TIMEOUT.MERGE zero");
      flush_all();
      wave = model.wave_of(tags[0]);
      if (wave != null && !header_flush(wave.header)) fail("a merge entry held by a zero timeout left without flush");

      // Complete buckets waiting
      write_timeout(16, 32);
      dispatcher_spaces = 0;
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      for (int b = 0; b < SKID_WAVES; b++) begin
        shader = 10'(rng.next());
        key_for_slice(b % SLICES, RESET_HASH, shader, tile);
        send_key(RASTER, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
        wait_lanes_idle(200);
        wait_cycles(14);
      end
      waiting[0] = 3;
      waiting[1] = 1;
      waiting[2] = 2;
      waiting[3] = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < waiting[s]; b++) begin
          shader = 10'(rng.next());
          key_for_slice(s, RESET_HASH, shader, tile);
          send_key(RAY, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
        end
      end
      wait_lanes_idle(500);
      wait_cycles(100);
      ahb_write(REGISTER_SNAPSHOT, 32'h0);
      ahb_expect(REGISTER_COMPLETE, {2'b0, 6'(waiting[3]), 2'b0, 6'(waiting[2]), 2'b0, 6'(waiting[1]), 2'b0,
                                     6'(waiting[0])}, "COMPLETE with the skid buffer full and no credit");
      dispatcher_spaces = DISPATCHER_WAVES;
      give_credits(DISPATCHER_WAVES);
      wait_all_left(3000);
      ahb_write(REGISTER_SNAPSHOT, 32'h0);
      ahb_expect(REGISTER_COMPLETE, 32'h0, "COMPLETE once every bucket has left");

      // HASH changes in flight
      write_timeout(4, 2);
      hashes.push_back(make_hash(14'h3FFF, 10'h0, 2'b01));
      hashes.push_back(make_hash(14'h0, 10'h3FF, 2'b00));
      hashes.push_back(make_hash(14'h0155, 10'h2AA, 2'b11));
      hashes.push_back(make_hash(14'h0, 10'h0, 2'b10));
      hashes.push_back(RESET_HASH);
      for (int k = 0; k < 300; k++) begin
        send_key(k % 2, 10'(rng.next()), fresh_tile(), SLOTS, 1'b0, 32'h0, tags);
      end
      foreach (hashes[i]) begin
        wait_cycles(250);
        write_hash(hashes[i]);
      end
      wait_lanes_idle(20000);
    endtask

    // AHB registers
    static task run_registers();
      logic [31:0] value;
      logic [11:0] mapped[$];
      logic [11:0] unmapped[$];
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      logic [31:0] split;
      int hold_waits;
      split = make_hash(14'h3FFF, 10'h3FF, 2'b01);
      mapped = '{REGISTER_HASH, REGISTER_TIMEOUT, REGISTER_FLUSH, REGISTER_STATUS, REGISTER_SNAPSHOT,
                 REGISTER_QUADS, REGISTER_WAVES, REGISTER_PARTIALS, REGISTER_MERGES, REGISTER_COMPLETE};
      unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h100, 12'hFFC};

      // Reset values and unmapped addresses
      foreach (mapped[i]) ahb_expect(mapped[i], register_reset(mapped[i]), "reset value");
      foreach (unmapped[i]) ahb_expect(unmapped[i], 32'h0, "unmapped address");

      // Bits not named read zero
      ahb_write(REGISTER_HASH, 32'hFFFF_FFFF);
      ahb_expect(REGISTER_HASH, 32'h03FF_FFFF, "HASH written with ones");
      ahb_write(REGISTER_TIMEOUT, 32'hFFFF_FFFF);
      ahb_expect(REGISTER_TIMEOUT, 32'h00FF_00FF, "TIMEOUT written with ones");
      wait_transfer_done();

      // Back-to-back transfers
      ahb_list.delete();
      ahb_add(1'b1, REGISTER_HASH, 32'h0123_4567);
      ahb_add(1'b0, REGISTER_STATUS, 32'h0);
      ahb_add(1'b1, REGISTER_TIMEOUT, 32'h0011_0022);
      ahb_add(1'b0, REGISTER_HASH, 32'h0);
      ahb_add(1'b0, REGISTER_TIMEOUT, 32'h0);
      ahb_add(1'b0, 12'h014, 32'h0);
      ahb_add(1'b1, 12'h100, 32'hDEAD_BEEF);
      ahb_add(1'b0, REGISTER_QUADS, 32'h0);
      ahb_add(1'b0, 12'h100, 32'h0);
      ahb_run();
      if (!ahb_list[1].data[STATUS_TRANSFER]) fail("STATUS does not show the transfer of a HASH write just taken");
      expect_read(3, 32'h0123_4567 & 32'h03FF_FFFF, "HASH read back to back after writes");
      expect_read(4, 32'h0011_0022, "TIMEOUT read back to back after writes");
      expect_read(5, 32'h0, "unmapped address");
      expect_read(8, 32'h0, "unmapped address after a write to it");
      if (ahb_list[2].waits == 0) fail("a TIMEOUT write during a HASH transfer took no wait state");
      $display("registers: a configuration write waited %0d hclk cycles behind another", ahb_list[2].waits);
      wait_transfer_done();
      ahb_expect(REGISTER_STATUS, 32'h0, "STATUS with nothing in flight");

      // Sizes and alignment
      ahb_list.delete();
      ahb_add(1'b1, REGISTER_HASH, 32'h0000_0155, 1'b1, AHB_WAIT_LIMIT, 3'b000);
      ahb_add(1'b1, REGISTER_HASH, 32'h0000_0155, 1'b1, AHB_WAIT_LIMIT, 3'b001);
      ahb_add(1'b0, REGISTER_HASH, 32'h0, 1'b1, AHB_WAIT_LIMIT, 3'b000);
      ahb_add(1'b1, REGISTER_TIMEOUT, 32'h0000_0001, 1'b1, AHB_WAIT_LIMIT, 3'b011);
      ahb_add(1'b1, REGISTER_HASH | 12'h1, 32'h0000_0155, 1'b1);
      ahb_add(1'b1, REGISTER_HASH | 12'h2, 32'h0000_0155, 1'b1);
      ahb_add(1'b1, REGISTER_TIMEOUT | 12'h3, 32'h0000_0101, 1'b1);
      ahb_add(1'b0, REGISTER_STATUS | 12'h2, 32'h0, 1'b1);
      ahb_add(1'b1, REGISTER_FLUSH | 12'h1, 32'h1, 1'b1);
      ahb_add(1'b1, REGISTER_FLUSH, 32'h1, 1'b1, AHB_WAIT_LIMIT, 3'b000);
      ahb_add(1'b0, REGISTER_HASH, 32'h0);
      ahb_run();
      expect_read(10, 32'h0123_4567 & 32'h03FF_FFFF, "HASH after ERROR transfers");
      ahb_expect(REGISTER_TIMEOUT, 32'h0011_0022, "TIMEOUT after ERROR transfers");
      ahb_expect(REGISTER_FLUSH, 32'h0, "FLUSH after ERROR transfers");

      // Read-only registers ignore writes
      ahb_write(REGISTER_STATUS, 32'hFFFF_FFFF);
      ahb_write(REGISTER_QUADS, 32'h0000_1234);
      ahb_write(REGISTER_COMPLETE, 32'h3F3F_3F3F);
      ahb_expect(REGISTER_STATUS, 32'h0, "STATUS after a write");
      ahb_expect(REGISTER_QUADS, 32'h0, "QUADS after a write");
      ahb_expect(REGISTER_COMPLETE, 32'h0, "COMPLETE after a write");
      ahb_expect(REGISTER_SNAPSHOT, 32'h0, "SNAPSHOT read");

      // Other slaves' transfers
      ahb_list.delete();
      ahb_add(1'b1, REGISTER_HASH, 32'h0000_0001, 1'b0, AHB_WAIT_LIMIT, 3'b010, 1'b0);
      ahb_add(1'b1, REGISTER_TIMEOUT, 32'h0003_0002, 1'b0, AHB_WAIT_LIMIT, 3'b010, 1'b1, 2);
      ahb_run();
      wait_transfer_done();
      ahb_expect(REGISTER_HASH, 32'h0123_4567 & 32'h03FF_FFFF, "HASH after a transfer to another slave");
      ahb_expect(REGISTER_TIMEOUT, 32'h0003_0002, "TIMEOUT written behind another slave's wait");

      // FLUSH start bit
      ahb_write(REGISTER_FLUSH, 32'hFFFF_FFFE);
      ahb_expect(REGISTER_FLUSH, 32'h0, "FLUSH after writing 0 to START");
      ahb_write(REGISTER_FLUSH, 32'hFFFF_FFFF);
      flush_wait(2000, $realtime);

      // Counters by snapshot
      write_hash(RESET_HASH);
      write_timeout(16, 32);
      wait_config_settled();
      for (int b = 0; b < 3; b++) begin
        shader = 10'(rng.next());
        key_for_slice(b, RESET_HASH, shader, tile);
        send_key(b % 2, shader, tile, SLOTS, 1'b1, RESET_HASH, tags);
      end
      wait_lanes_idle(200);
      wait_all_left(500);
      check_counters(1'b1);
      ahb_expect(REGISTER_STATUS, 32'h0, "STATUS after a snapshot");
      send_key(RAY, shader, fresh_tile(), 1, 1'b0, RESET_HASH, tags);
      wait_lanes_idle(200);
      wait_cycles(20);
      ahb_expect(REGISTER_QUADS, 32'd24, "QUADS keeps the last snapshot");
      check_counters(1'b0);

      // Core in reset
      @(negedge clk);
      #(0.1);
      while (near_edge($realtime)) #(0.05);
      core_reset_assert();
      wait_core_reset_seen(1'b1);
      ahb_write(REGISTER_TIMEOUT, make_timeout(8'd2, 8'd1), 1'b0, 0);
      ahb_list.delete();
      ahb_add(1'b1, REGISTER_HASH, make_hash(14'h0, 10'h0, 2'b10), 1'b0, 0);
      ahb_add(1'b1, REGISTER_HASH, split, 1'b0, 0);
      ahb_add(1'b1, REGISTER_FLUSH, 32'h1, 1'b1);
      ahb_add(1'b1, REGISTER_SNAPSHOT, 32'h0, 1'b0, 0);
      ahb_add(1'b0, REGISTER_QUADS, 32'h0);
      ahb_add(1'b0, REGISTER_WAVES, 32'h0);
      ahb_add(1'b0, REGISTER_FLUSH, 32'h0);
      ahb_run();
      expect_read(4, 32'h0, "QUADS after a snapshot in reset");
      expect_read(5, 32'h0, "WAVES after a snapshot in reset");
      expect_read(6, 32'h0, "FLUSH after a FLUSH write in reset");
      while (near_edge($realtime)) #(0.05);
      core_reset_release();
      wait_cycles(20);
      wait_core_reset_seen(1'b0);
      ahb_expect(REGISTER_HASH, split, "HASH written while the core was in reset");
      ahb_expect(REGISTER_TIMEOUT, make_timeout(8'd2, 8'd1), "TIMEOUT written while the core was in reset");
      wait_config_settled();
      check_core_hash(split, "HASH written while the core was in reset");
      check_core_timeout(make_timeout(8'd2, 8'd1), "TIMEOUT written while the core was in reset");

      // Waiting write across rst_n
      ahb_list.delete();
      ahb_add(1'b1, REGISTER_HASH, RESET_HASH);
      ahb_add(1'b1, REGISTER_TIMEOUT, make_timeout(8'd3, 8'd2));
      fork
        ahb_run();
        begin
          repeat (2) @(negedge hclk);
          #(0.3);
          while (near_edge($realtime)) #(0.05);
          core_reset_assert();
          #(CORE_RESET_MIN_NS);
          while (near_edge($realtime)) #(0.05);
          core_reset_release();
        end
      join
      wait_cycles(20);
      ahb_expect(REGISTER_HASH, RESET_HASH, "HASH written just before rst_n");
      ahb_expect(REGISTER_TIMEOUT, make_timeout(8'd3, 8'd2), "TIMEOUT written across rst_n");
      wait_transfer_done();
      wait_config_settled();
      check_core_hash(RESET_HASH, "HASH written just before rst_n");
      check_core_timeout(make_timeout(8'd3, 8'd2), "TIMEOUT written across rst_n");

      // Around hresetn
      fabric_reset(FABRIC_RESET_MIN_CYCLES);
      ahb_list.delete();
      ahb_add(1'b1, REGISTER_TIMEOUT, make_timeout(8'd2, 8'd1));
      ahb_add(1'b0, REGISTER_TIMEOUT, 32'h0);
      ahb_add(1'b0, REGISTER_HASH, 32'h0);
      ahb_run(1'b1);
      expect_read(1, make_timeout(8'd2, 8'd1), "TIMEOUT written in the first cycle after hresetn");
      expect_read(2, RESET_HASH, "HASH after hresetn");
      wait_transfer_done();
      foreach (mapped[i]) begin
        if (mapped[i] != REGISTER_HASH && mapped[i] != REGISTER_TIMEOUT) begin
          ahb_expect(mapped[i], register_reset(mapped[i]), "reset value after hresetn");
        end
      end
      @(negedge hclk);
      fabric_reset_assert();
      ahb_write(REGISTER_HASH, split);
      @(negedge hclk);
      fabric_reset_release();
      ahb_list.delete();
      ahb_add(1'b0, REGISTER_HASH, 32'h0);
      ahb_run(1'b1);
      expect_read(0, RESET_HASH, "HASH after a write while hresetn was low");
      wait_transfer_done();
    endtask

    // Merge entries across rst_n. Four partial buckets of four shaders hold the four merge entries when rst_n
    // falls, either filling with the merge timeout off or waiting behind a blocked east port. No wave of those
    // entries may leave after the reset, and new buckets of the same shaders must merge as into empty entries.
    static task merge_entries_across_reset(bit waiting);
      logic [9:0] shaders[$];
      int unsigned tags[$];
      merge_buffer_model merge;
      expected_wave expected[$];
      expected_wave flushed[$];
      int first_wave;
      string what;
      what = waiting ? "merge entries waiting at rst_n" : "merge entries filling at rst_n";
      wait_all_left(3000);
      if (waiting) begin
        block_east();
        write_timeout(2, 2);
      end else begin
        write_timeout(2, 0);
      end
      wait_config_settled();

      // Entries before the reset, two buckets in each while filling
      merge = new();
      first_wave = waves_seen();
      for (int s = 0; s < MERGE_ENTRIES; s++) begin
        shaders.push_back(fresh_shader());
        partial_bucket(shaders[s], s, s % 2, 2 + s % 2, tags);
        merge.add_bucket(shaders[s], tags, expected);
        if (!waiting) begin
          partial_bucket(shaders[s], (s + 2) % SLICES, RAY - s % 2, 1 + s % 3, tags);
          merge.add_bucket(shaders[s], tags, expected);
        end
      end
      compare_waves(expected, first_wave, 0, {what, ", before the reset"});

      // Reset, with the dispatcher's credits back
      credit_return = 1'b1;
      dispatcher_spaces = DISPATCHER_WAVES;
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      write_timeout(2, 0);
      wait_config_settled();

      // New buckets of the same shaders, two for the first two
      merge = new();
      expected.delete();
      first_wave = waves_seen();
      for (int s = 0; s < MERGE_ENTRIES; s++) begin
        partial_bucket(shaders[s], (s + 1) % SLICES, s % 2, 1 + s % 2, tags);
        merge.add_bucket(shaders[s], tags, expected);
        if (s < 2) begin
          partial_bucket(shaders[s], (s + 3) % SLICES, RAY - s % 2, 3, tags);
          merge.add_bucket(shaders[s], tags, expected);
        end
      end
      compare_waves(expected, first_wave, 0, {what, ", new buckets after the reset"});
      flush_all();
      merge.flush(flushed);
      compare_waves(flushed, first_wave, 0, {what, ", new buckets at a flush after the reset"});
    endtask

    // rst_n alone
    static task run_core_reset();
      logic [31:0] split;
      logic [31:0] value;
      int unsigned tags[$];
      logic [9:0] shader;
      logic [13:0] tile;
      split = make_hash(14'h3FFF, 10'h3FF, 2'b01);

      // Quads offered across rst_n. Both lanes offer at full rate with ready high when rst_n falls, before or
      // after a rising edge, so each takes a quad at the first edge, which the reset drops, and none from the
      // second. The lanes offer through power-up too.
      write_timeout(2, 2);
      wait_config_settled();
      for (int r = 0; r < 4; r++) begin
        queue_spread_buckets(6, RESET_HASH, 1'b0);
        wait_cycles(40);
        edge_one_takes = 0;
        core_reset(CORE_RESET_MIN_NS, 0.1 + 0.2 * r);
        if (edge_one_takes != 2) begin
          fail($sformatf("bench fault: %0d quads taken at the first edge after rst_n fell, with both lanes offering",
                         edge_one_takes));
        end
      end
      wait_lanes_idle(2000);
      wait_all_left(3000);
      check_counters(1'b1);
      if (takes_in_reset > 0) fail($sformatf("%0d quads were taken while the core was in reset", takes_in_reset));

      // Merge entries filling, then waiting, when rst_n falls
      merge_entries_across_reset(1'b0);
      merge_entries_across_reset(1'b1);

      // Mid-traffic, credits from zero
      write_timeout(2, 2);
      wait_config_settled();
      queue_mixed_keys(300, RESET_HASH, 25);
      wait_first_take();
      wait_cycles(600 + rng.below(200));
      credit_return = 1'b0;
      core_reset(CORE_RESET_MIN_NS);
      early_credit_pulses = FIRST_EDGE_AFTER_RESET - 1;
      queue_spread_buckets(12, RESET_HASH, 1'b0);
      wait_cycles(800);
      if (model.waves_since_reset != DISPATCHER_WAVES) begin
        fail($sformatf("%0d waves after rst_n on 16 credits", model.waves_since_reset));
      end
      credit_return = 1'b1;
      give_credits(DISPATCHER_WAVES);
      wait_lanes_idle(20000);
      wait_all_left(5000);

      // Odd and even writes
      write_timeout(9, 9);
      write_timeout(5, 5);
      write_timeout(2, 1);
      wait_transfer_done();
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      ahb_expect(REGISTER_TIMEOUT, make_timeout(8'd2, 8'd1), "TIMEOUT after three writes and rst_n");
      wait_config_settled();
      check_core_timeout(make_timeout(8'd2, 8'd1), "rst_n after three TIMEOUT writes");
      write_timeout(7, 7);
      write_timeout(6, 6);
      write_timeout(5, 5);
      write_timeout(3, 2);
      wait_transfer_done();
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      ahb_expect(REGISTER_TIMEOUT, make_timeout(8'd3, 8'd2), "TIMEOUT after four writes and rst_n");
      wait_config_settled();
      check_core_timeout(make_timeout(8'd3, 8'd2), "rst_n after four TIMEOUT writes");
      write_hash(make_hash(14'h0, 10'h0, 2'b01));
      write_hash(RESET_HASH);
      write_hash(split);
      wait_transfer_done();
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      ahb_expect(REGISTER_HASH, split, "HASH after three writes and rst_n");
      wait_config_settled();
      check_core_hash(split, "rst_n after three HASH writes");
      write_hash(make_hash(14'h0F0F, 10'h3FF, 2'b10));
      write_hash(RESET_HASH);
      wait_transfer_done();
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      ahb_expect(REGISTER_HASH, RESET_HASH, "HASH after two writes and rst_n");
      wait_config_settled();
      check_core_hash(RESET_HASH, "rst_n after two HASH writes");

      // Flush ended by reset
      write_timeout(0, 0);
      dispatcher_spaces = 0;
      core_reset(CORE_RESET_MIN_NS);
      wait_cycles(20);
      for (int k = 0; k < 6; k++) begin
        shader = fresh_shader();
        key_for_slice(k % SLICES, RESET_HASH, shader, tile, 1'b1);
        send_key(k % 2, shader, tile, 3, 1'b0, RESET_HASH, tags);
      end
      wait_lanes_idle(200);
      wait_cycles(30);
      flush_start();
      wait_cycles(100);
      ahb_expect(REGISTER_FLUSH, 32'h1, "FLUSH.BUSY with no credits");
      dispatcher_spaces = DISPATCHER_WAVES;
      @(negedge clk);
      #(0.1);
      while (near_edge($realtime)) #(0.05);
      core_reset_assert();
      wait_core_reset_seen(1'b1);
      while (near_edge($realtime)) #(0.05);
      core_reset_release();
      wait_cycles(20);
      ahb_expect(REGISTER_FLUSH, 32'h0, "FLUSH.BUSY after rst_n ended the flush");
      check_counters(1'b1);
      write_timeout(16, 32);
    endtask

    // hresetn alone
    static task run_fabric_reset();
      logic [31:0] split;
      logic [31:0] seeded;
      logic [9:0] shader;
      logic [13:0] tile;
      int unsigned tags[$];
      real flush_ns;
      split = make_hash(14'h3FFF, 10'h3FF, 2'b01);
      seeded = make_hash(14'h3FFF, 10'h0, 2'b10);

      // Mid-traffic
      write_hash(seeded);
      write_timeout(4, 2);
      wait_config_settled();
      queue_mixed_keys(250, seeded, 25);
      wait_first_take();
      wait_cycles(500);
      fabric_reset(FABRIC_RESET_MIN_CYCLES);
      ahb_list.delete();
      ahb_add(1'b0, REGISTER_HASH, 32'h0);
      ahb_add(1'b0, REGISTER_TIMEOUT, 32'h0);
      ahb_run(1'b1);
      expect_read(0, RESET_HASH, "HASH in the first cycle after hresetn in traffic");
      expect_read(1, RESET_TIMEOUT, "TIMEOUT in the first cycle after hresetn in traffic");
      wait_lanes_idle(20000);
      flush_all();

      // Odd and even writes
      write_timeout(5, 5);
      write_timeout(2, 1);
      write_hash(split);
      wait_transfer_done();
      fabric_reset(FABRIC_RESET_MIN_CYCLES);
      ahb_expect(REGISTER_HASH, RESET_HASH, "HASH after three writes and hresetn");
      ahb_expect(REGISTER_TIMEOUT, RESET_TIMEOUT, "TIMEOUT after three writes and hresetn");
      wait_config_settled();
      check_core_hash(RESET_HASH, "hresetn after three writes");
      write_hash(split);
      write_hash(make_hash(14'h0F0F, 10'h3FF, 2'b10));
      write_timeout(2, 1);
      write_timeout(1, 1);
      wait_transfer_done();
      fabric_reset(FABRIC_RESET_MIN_CYCLES);
      ahb_expect(REGISTER_HASH, RESET_HASH, "HASH after four writes and hresetn");
      ahb_expect(REGISTER_TIMEOUT, RESET_TIMEOUT, "TIMEOUT after four writes and hresetn");
      wait_config_settled();
      check_core_hash(RESET_HASH, "hresetn after four writes");
      check_core_timeout(RESET_TIMEOUT, "hresetn after four writes");

      // Around hresetn
      @(negedge hclk);
      fabric_reset_assert();
      ahb_write(REGISTER_HASH, split);
      @(negedge hclk);
      fabric_reset_release();
      ahb_list.delete();
      ahb_add(1'b1, REGISTER_TIMEOUT, make_timeout(8'd2, 8'd1));
      ahb_add(1'b0, REGISTER_HASH, 32'h0);
      ahb_add(1'b0, REGISTER_TIMEOUT, 32'h0);
      ahb_run(1'b1);
      expect_read(1, RESET_HASH, "HASH after a write while hresetn was low");
      expect_read(2, make_timeout(8'd2, 8'd1), "TIMEOUT written in the first cycle after hresetn");
      wait_transfer_done();
      wait_config_settled();
      check_core_timeout(make_timeout(8'd2, 8'd1), "TIMEOUT written in the first cycle after hresetn");

      // Flush across hresetn
      write_timeout(0, 0);
      wait_config_settled();
      for (int k = 0; k < 6; k++) begin
        shader = fresh_shader();
        key_for_slice(k % SLICES, RESET_HASH, shader, tile, 1'b1);
        send_key(k % 2, shader, tile, 3, 1'b0, RESET_HASH, tags);
      end
      wait_lanes_idle(200);
      wait_cycles(30);
      flush_start();
      flush_ns = flush_written_ns;
      repeat (20) @(negedge hclk);
      fabric_reset(FABRIC_RESET_MIN_CYCLES);
      ahb_expect(REGISTER_FLUSH, 32'h0, "FLUSH after hresetn");
      wait_cycles(300);
      if (model.in_flight_taken_before(flush_ns) > 0) begin
        fail("a flush in the core did not complete after hresetn");
        model.report_lost(cycle, flush_ns);
      end
    endtask

    // Reset sweep
    static task run_reset_sweep();
      logic [31:0] whole;
      logic [31:0] split;
      logic [31:0] other;
      logic [31:0] value;
      longint addresses;
      whole = RESET_HASH;
      split = make_hash(14'h3FFF, 10'h3FF, 2'b00);
      other = make_hash(14'h0F0F, 10'h3FF, 2'b01);

      // Power-up already gave both resets at minimum length from the random start state
      write_timeout(2, 1);
      wait_config_settled();
      check_core_hash(whole, "after both resets at minimum length from power-up");

      // rst_n during a transfer
      for (int offset = 0; offset < 16; offset++) begin
        value = (offset % 2 == 0) ? split : whole;
        addresses = ahb_addresses;
        fork
          write_hash(value);
          begin
            wait (ahb_addresses != addresses);
            repeat (offset) @(negedge clk);
            #(0.1);
            while (near_edge($realtime)) #(0.05);
            core_reset_assert();
            #(CORE_RESET_MIN_NS);
            while (near_edge($realtime)) #(0.05);
            core_reset_release();
          end
        join
        wait_cycles(20);
        ahb_expect(REGISTER_HASH, value, $sformatf("HASH after rst_n %0d cycles into its transfer", offset));
        wait_transfer_done();
        wait_config_settled();
        check_core_hash(value, $sformatf("rst_n %0d cycles into a HASH transfer", offset));
      end

      // hresetn during a transfer
      for (int offset = 0; offset < 8; offset++) begin
        write_hash(split);
        wait_transfer_done();
        addresses = ahb_addresses;
        fork
          write_hash(other);
          begin
            wait (ahb_addresses != addresses);
            repeat (offset) @(posedge hclk);
            @(negedge hclk);
            fabric_reset_assert();
            repeat (FABRIC_RESET_MIN_CYCLES) @(posedge hclk);
            @(negedge hclk);
            fabric_reset_release();
          end
        join
        wait_cycles(20);
        ahb_expect(REGISTER_HASH, RESET_HASH, $sformatf("HASH after hresetn %0d cycles into its transfer", offset));
        wait_transfer_done();
        wait_config_settled();
        check_core_hash(whole, $sformatf("hresetn %0d cycles into a HASH transfer", offset));
      end

      // Both during a transfer
      for (int offset = 0; offset < 8; offset++) begin
        write_timeout(2, 1);
        write_hash(split);
        wait_transfer_done();
        addresses = ahb_addresses;
        fork
          write_hash(other);
          begin
            wait (ahb_addresses != addresses);
            repeat (offset) @(posedge hclk);
            both_resets(CORE_RESET_MIN_NS, FABRIC_RESET_MIN_CYCLES);
          end
        join
        wait_cycles(20);
        ahb_expect(REGISTER_HASH, RESET_HASH, $sformatf("HASH after both resets %0d cycles into a transfer", offset));
        wait_transfer_done();
        wait_config_settled();
        check_core_hash(whole, $sformatf("both resets %0d cycles into a HASH transfer", offset));
      end

      // Resets in random traffic
      for (int k = 0; k < 6; k++) begin
        write_timeout(2, 1);
        queue_mixed_keys(60, RESET_HASH, 30);
        wait_cycles(100 + rng.below(300));
        #(rng.below(900) / 1000.0);
        while (near_edge($realtime)) #(0.05);
        case (k % 3)
          0: both_resets(CORE_RESET_MIN_NS, FABRIC_RESET_MIN_CYCLES);
          1: core_reset(CORE_RESET_MIN_NS, 0.1 + rng.below(400) / 1000.0);
          default: fabric_reset(FABRIC_RESET_MIN_CYCLES);
        endcase
        wait_cycles(20);
      end
      wait_lanes_idle(20000);
    endtask

    // Random mixed traffic
    static task run_random();
      logic [9:0] shaders[$];
      logic [13:0] tiles[$];
      logic [31:0] hashes[$];
      int unsigned tags[$];
      bit reset_done;
      bit fabric_done;
      for (int i = 0; i < 6; i++) shaders.push_back(10'(rng.next()));
      for (int i = 0; i < 8; i++) tiles.push_back(fresh_tile());
      hashes.push_back(RESET_HASH);
      hashes.push_back(make_hash(14'h0, 10'h0, 2'b01));
      hashes.push_back(make_hash(14'h3FFF, 10'h3FF, 2'b10));
      hashes.push_back(make_hash(14'h0F0F, 10'h0C3, 2'b11));
      reset_done = 1'b0;
      fabric_done = 1'b0;
      write_timeout(2, 2);
      for (int step = 0; step < 60; step++) begin
        for (int k = rng.between(4, 12); k > 0; k--) begin
          send_key(rng.below(2), shaders[rng.below(shaders.size())], tiles[rng.below(tiles.size())],
                   rng.between(1, 12), 1'b0, 32'h0, tags);
        end
        lane_rate[RASTER] = rng.between(40, 100);
        lane_rate[RAY] = rng.between(40, 100);
        credit_delay_min = rng.between(0, 10);
        credit_delay_max = credit_delay_min + rng.between(0, 60);
        case (rng.below(10))
          0, 1: write_hash(hashes[rng.below(hashes.size())]);
          2, 3: write_timeout(rng.chance(20) ? 0 : rng.between(1, 5), rng.chance(20) ? 0 : rng.between(1, 5));
          4, 5: flush_start();
          6: begin
            credit_hold = 1'b1;
            wait_cycles(rng.between(20, 200));
            credit_hold = 1'b0;
          end
          7: begin
            if (!reset_done && step > 20) begin
              core_reset(CORE_RESET_MIN_NS + rng.below(20), 0.1 + rng.below(300) / 1000.0);
              reset_done = 1'b1;
            end
          end
          8: begin
            if (!fabric_done && step > 10) begin
              fabric_reset(FABRIC_RESET_MIN_CYCLES + rng.below(3));
              fabric_done = 1'b1;
            end
          end
          default: begin
          end
        endcase
        wait_cycles(rng.between(50, 200));
      end
    endtask


    // Core domain
    static function void clk_rise();
      if (cycle > 0 && $realtime - last_clk_rise > 1.5 * period_ns) begin
        fail($sformatf("bench fault: no rising clk edge seen between %0.3f and %0.3f ns", last_clk_rise, $realtime));
      end
      cycle = cycle + 1;
      last_clk_rise = $realtime;
      if (!rst_n) begin
        edges_since_assert++;
        edges_since_release = 0;
      end else begin
        edges_since_release++;
        edges_since_assert = 0;
      end
      west_edge();
      credit_edge();
    endfunction

    static function void clk_fall();
      east_sample();
      west_drive();
      credit_drive();
      config_settle();
      if (total_errors() >= ERROR_LIMIT) begin
        conclude();
      end
    endfunction

    static task main();
      int seed;
      model = new();
      timeout_history = new(RESET_TIMEOUT);
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      rng = new(seed);
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

      // Quads offered through power-up
      if (test_name == "core_reset") queue_spread_buckets(2, RESET_HASH, 1'b0);
      if (test_name == "reset_sweep") begin
        power_up(CORE_RESET_MIN_NS, FABRIC_RESET_MIN_CYCLES);
      end else begin
        power_up(20.0, 4);
      end
      case (test_name)
        "workload":     run_workload();
        "latency":      run_latency();
        "collisions":   run_collisions();
        "partials":     run_partials();
        "credits":      run_credits();
        "flush":        run_flush();
        "directory":    run_directory();
        "registers":    run_registers();
        "core_reset":   run_core_reset();
        "fabric_reset": run_fabric_reset();
        "reset_sweep":  run_reset_sweep();
        "random":       run_random();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
      conclude();
    endtask

  endclass

  // The delay keeps ahb_hready off the hclk edge, as a gated clock lags its source by a delta
  always @(ahb_hreadyout or other_slave_wait) begin
    ahb_hready <= #(0.1) (ahb_hreadyout && !other_slave_wait);
  end

  always @(posedge hclk) begin
    if (last_hclk_rise > 0.0 && $realtime - last_hclk_rise > 1.5 * HCLK_PERIOD_NS) begin
      steps::fail($sformatf("bench fault: no rising hclk edge seen between %0.3f and %0.3f ns", last_hclk_rise,
                            $realtime));
    end
    last_hclk_rise = $realtime;
    steps::sampled_hready = ahb_hready;
    steps::sampled_hresp = ahb_hresp;
    steps::sampled_hrdata = ahb_hrdata;
  end

  // The bench's state is read and written only in class methods: a method called from an
  // always block does not see what that same block has just assigned
  always @(posedge clk) begin
    steps::clk_rise();
  end

  // West lanes and credits
  always @(negedge clk) begin
    steps::clk_fall();
    rast_valid <= steps::next_rast_valid;
    rast_quad <= steps::next_rast_quad;
    ray_valid <= steps::next_ray_valid;
    ray_quad <= steps::next_ray_quad;
    wave_credit <= steps::next_wave_credit;
  end

  // Resets and AHB inputs
  int unsigned drive_serial_seen = 0;

  initial begin
    forever begin
      wait (steps::drive_serial != drive_serial_seen);
      drive_serial_seen = steps::drive_serial;
      rst_n = steps::next_rst_n;
      hresetn = steps::next_hresetn;
      ahb_hsel = steps::next_hsel;
      ahb_haddr = steps::next_haddr;
      ahb_htrans = steps::next_htrans;
      ahb_hwrite = steps::next_hwrite;
      ahb_hsize = steps::next_hsize;
      ahb_hwdata = steps::next_hwdata;
      other_slave_wait = steps::next_other_slave_wait;
    end
  end

  initial begin
    steps::main();
  end

  initial begin
    #(WATCHDOG_NS);
    steps::fail("watchdog: the run did not finish");
    steps::conclude();
  end

endmodule
