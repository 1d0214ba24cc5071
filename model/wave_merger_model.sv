// Reference model of the wave merger
package wave_merger_model;

  // Formats
  typedef logic [261:0] quad_t;
  typedef logic [255:0] word_t;
  typedef logic [511:0] beat_t;
  typedef logic [63:0]  header_t;

  localparam int RASTER = 0;
  localparam int RAY = 1;
  localparam int SLICES = 4;
  localparam int SLOTS = 8;
  localparam int MERGE_ENTRIES = 4;
  localparam int BUCKETS = 20;
  localparam int SKID_WAVES = 16;
  localparam int DISPATCHER_WAVES = 16;
  localparam int TICK_CYCLES = 16;
  localparam int LATENCY_CYCLES = 10;
  localparam int LATENCY_BOUND = 11;
  localparam int FIRST_EDGE_AFTER_RESET = 8;

  // Register map
  localparam logic [11:0] REGISTER_HASH = 12'h000;
  localparam logic [11:0] REGISTER_TIMEOUT = 12'h004;
  localparam logic [11:0] REGISTER_FLUSH = 12'h008;
  localparam logic [11:0] REGISTER_STATUS = 12'h00C;
  localparam logic [11:0] REGISTER_SNAPSHOT = 12'h010;
  localparam logic [11:0] REGISTER_QUADS = 12'h020;
  localparam logic [11:0] REGISTER_WAVES = 12'h024;
  localparam logic [11:0] REGISTER_PARTIALS = 12'h028;
  localparam logic [11:0] REGISTER_MERGES = 12'h02C;
  localparam logic [11:0] REGISTER_COMPLETE = 12'h030;

  localparam logic [31:0] RESET_HASH = 32'h0000_3FFF;
  localparam logic [31:0] RESET_TIMEOUT = 32'h0020_0010;

  localparam int STATUS_FLUSH_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_TRANSFER = 2;
  localparam int STATUS_SNAPSHOT = 3;

  // Quad fields
  function automatic logic [9:0] shader_of(quad_t quad);
    return quad[261:252];
  endfunction

  function automatic logic [13:0] tile_of(quad_t quad);
    return quad[251:238];
  endfunction

  function automatic logic [9:0] position_of(quad_t quad);
    return quad[237:228];
  endfunction

  // The bench keeps a serial number in the low lane bits of every quad
  function automatic int unsigned tag_of(quad_t quad);
    return quad[31:0];
  endfunction

  function automatic quad_t make_quad(logic [9:0] shader, logic [13:0] tile, logic [9:0] position,
                                      logic [3:0] coverage, logic [223:0] lanes);
    return {shader, tile, position, coverage, lanes};
  endfunction

  // Stored word
  function automatic word_t stored_word(quad_t quad, int lane);
    return {3'b000, lane[0], quad[251:0]};
  endfunction

  // Hash
  function automatic logic [1:0] fold(logic [31:0] value);
    logic [1:0] result;
    result = 2'b00;
    for (int i = 0; i < 16; i++) begin
      result = result ^ value[2*i +: 2];
    end
    return result;
  endfunction

  function automatic logic [13:0] hash_tile_mask(logic [31:0] hash);
    return hash[13:0];
  endfunction

  function automatic logic [9:0] hash_position_mask(logic [31:0] hash);
    return hash[23:14];
  endfunction

  function automatic logic [1:0] hash_seed(logic [31:0] hash);
    return hash[25:24];
  endfunction

  function automatic logic [31:0] make_hash(logic [13:0] tile_mask, logic [9:0] position_mask, logic [1:0] seed);
    return {6'b0, seed, position_mask, tile_mask};
  endfunction

  function automatic int slice_of(logic [9:0] shader, logic [13:0] tile, logic [9:0] position, logic [31:0] hash);
    logic [1:0] slice;
    slice = fold({22'b0, shader}) ^ fold({18'b0, tile & hash_tile_mask(hash)})
          ^ fold({22'b0, position & hash_position_mask(hash)}) ^ hash_seed(hash);
    return int'(slice);
  endfunction

  function automatic int quad_slice(quad_t quad, logic [31:0] hash);
    return slice_of(shader_of(quad), tile_of(quad), position_of(quad), hash);
  endfunction

  // Timeout register
  function automatic logic [31:0] make_timeout(logic [7:0] slice_ticks, logic [7:0] merge_ticks);
    return {8'b0, merge_ticks, 8'b0, slice_ticks};
  endfunction

  function automatic int timeout_slice(logic [31:0] timeout);
    return int'(timeout[7:0]);
  endfunction

  function automatic int timeout_merge(logic [31:0] timeout);
    return int'(timeout[23:16]);
  endfunction

  // Header
  function automatic logic [9:0] header_shader(header_t header);
    return header[9:0];
  endfunction

  function automatic logic [7:0] header_mask(header_t header);
    return header[17:10];
  endfunction

  function automatic bit header_partial(header_t header);
    return header[18];
  endfunction

  function automatic bit header_merged(header_t header);
    return header[19];
  endfunction

  function automatic bit header_flush(header_t header);
    return header[20];
  endfunction

  // Slots of a mask
  function automatic int mask_count(logic [7:0] mask);
    int count;
    count = 0;
    while (count < SLOTS && mask[count]) begin
      count++;
    end
    if (mask != 8'((9'h1 << count) - 1)) begin
      return -1;
    end
    return count;
  endfunction

  function automatic word_t slot_word(beat_t beats [4], int slot);
    beat_t beat;
    beat = beats[slot / 2];
    return (slot % 2 == 1) ? beat[511:256] : beat[255:0];
  endfunction

  // Registers
  function automatic bit register_mapped(logic [11:0] address);
    case (address)
      REGISTER_HASH, REGISTER_TIMEOUT, REGISTER_FLUSH, REGISTER_STATUS, REGISTER_SNAPSHOT,
      REGISTER_QUADS, REGISTER_WAVES, REGISTER_PARTIALS, REGISTER_MERGES, REGISTER_COMPLETE:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [11:0] address);
    case (address)
      REGISTER_HASH:    return RESET_HASH;
      REGISTER_TIMEOUT: return RESET_TIMEOUT;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_read_mask(logic [11:0] address);
    case (address)
      REGISTER_HASH:     return 32'h03FF_FFFF;
      REGISTER_TIMEOUT:  return 32'h00FF_00FF;
      REGISTER_FLUSH:    return 32'h0000_0001;
      REGISTER_STATUS:   return 32'h0000_000F;
      REGISTER_SNAPSHOT: return 32'h0;
      REGISTER_QUADS, REGISTER_WAVES, REGISTER_PARTIALS, REGISTER_MERGES:
        return 32'hFFFF_FFFF;
      REGISTER_COMPLETE: return 32'h3F3F_3F3F;
      default:           return 32'h0;
    endcase
  endfunction

  // Small generator, so runs repeat whatever the simulator's seed
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [223:0] lanes();
      logic [223:0] value;
      for (int i = 0; i < 7; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // Configuration history
  class setting_entry;
    logic [31:0] value;
    real from_ns;
    real to_ns;
  endclass

  class setting_history;
    setting_entry entries[$];

    function new(logic [31:0] value);
      void'(note(value, 0.0));
    endfunction

    function int note(logic [31:0] value, real from_ns);
      setting_entry entry;
      entry = new();
      entry.value = value;
      entry.from_ns = from_ns;
      entry.to_ns = -1.0;
      entries.push_back(entry);
      return entries.size() - 1;
    endfunction

    // Entries before index can no longer be in use after now
    function void settle(int index, real now);
      for (int i = 0; i < index && i < entries.size(); i++) begin
        if (entries[i].to_ns < 0.0) begin
          entries[i].to_ns = now;
        end
      end
    endfunction

    function logic [31:0] latest();
      return entries[entries.size() - 1].value;
    endfunction

    function bit settled();
      int open_entries;
      open_entries = 0;
      foreach (entries[i]) begin
        if (entries[i].to_ns < 0.0) open_entries++;
      end
      return open_entries == 1;
    endfunction

    function void values_between(real from_ns, real to_ns, ref logic [31:0] values[$]);
      values.delete();
      foreach (entries[i]) begin
        if (entries[i].from_ns <= to_ns && (entries[i].to_ns < 0.0 || entries[i].to_ns >= from_ns)) begin
          values.push_back(entries[i].value);
        end
      end
    endfunction
  endclass

  // Quad taken
  class quad_record;
    int id;
    int lane;
    quad_t quad;
    real taken_ns;
    longint taken_cycle;
    int stream;
    int order;
    bit expect_full;
    bit left;
    bit dropped;
    longint left_cycle;
    int wave;
  endclass

  class quad_stream;
    int ids[$];
  endclass

  // Wave seen
  class wave_record;
    int number;
    longint first_cycle;
    real first_ns;
    header_t header;
    int unsigned tags[$];
  endclass

  // Expected content of a wave from the merge buffer; flush -1 leaves the flag free
  class expected_wave;
    logic [9:0] shader;
    int unsigned tags[$];
    bit merged;
    int flush;
  endclass

  // Merge buffer
  class merge_entry;
    logic [9:0] shader;
    int unsigned tags[$];
    int buckets;
  endclass

  class merge_buffer_model;
    merge_entry entries[$];

    function void send(int index, int flush, ref expected_wave waves[$]);
      expected_wave wave;
      wave = new();
      wave.shader = entries[index].shader;
      wave.tags = entries[index].tags;
      wave.merged = entries[index].buckets > 1;
      wave.flush = flush;
      waves.push_back(wave);
      entries.delete(index);
    endfunction

    // Room made during a flush may or may not carry the flush flag, so evict_flush can be -1
    function void add_bucket(logic [9:0] shader, int unsigned tags[$], ref expected_wave waves[$],
                             input int evict_flush = 0);
      merge_entry entry;
      int index;
      index = -1;
      foreach (entries[i]) begin
        if (entries[i].shader == shader) index = i;
      end
      if (index >= 0 && entries[index].tags.size() + tags.size() > SLOTS) begin
        send(index, evict_flush, waves);
        index = -1;
      end
      if (index < 0) begin
        if (entries.size() == MERGE_ENTRIES) begin
          send(0, evict_flush, waves);
        end
        entry = new();
        entry.shader = shader;
        entry.buckets = 0;
        entries.push_back(entry);
        index = entries.size() - 1;
      end
      foreach (tags[i]) begin
        entries[index].tags.push_back(tags[i]);
      end
      entries[index].buckets++;
      if (entries[index].tags.size() == SLOTS) begin
        send(index, 0, waves);
      end
    endfunction

    function void flush(ref expected_wave waves[$]);
      while (entries.size() > 0) begin
        send(0, 1, waves);
      end
    endfunction
  endclass

  // Scoreboard
  class wave_scoreboard;
    quad_record records[$];
    int by_tag[int unsigned];
    quad_stream streams[int];
    wave_record waves[$];
    setting_history hash_history;
    real flush_from[$];
    real flush_to[$];
    int errors;
    int taken_since_reset;
    int waves_since_reset;
    int partials_since_reset;
    int merges_since_reset;
    int flush_waves;

    function new();
      hash_history = new(RESET_HASH);
      errors = 0;
      taken_since_reset = 0;
      waves_since_reset = 0;
      partials_since_reset = 0;
      merges_since_reset = 0;
      flush_waves = 0;
    endfunction

    function void error(longint cycle, string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function int stream_key(int lane, quad_t quad);
      return (lane << 24) | (int'(shader_of(quad)) << 14) | int'(tile_of(quad));
    endfunction

    function int take(int lane, quad_t quad, real now, longint cycle);
      quad_record record;
      int key;
      if (by_tag.exists(tag_of(quad))) begin
        error(cycle, $sformatf("bench fault: quad tag %0d taken twice", tag_of(quad)));
      end
      record = new();
      record.id = records.size();
      record.lane = lane;
      record.quad = quad;
      record.taken_ns = now;
      record.taken_cycle = cycle;
      record.expect_full = 1'b0;
      record.left = 1'b0;
      record.dropped = 1'b0;
      record.left_cycle = -1;
      record.wave = -1;
      key = stream_key(lane, quad);
      if (!streams.exists(key)) begin
        streams[key] = new();
      end
      record.stream = key;
      record.order = streams[key].ids.size();
      streams[key].ids.push_back(record.id);
      records.push_back(record);
      by_tag[tag_of(quad)] = record.id;
      taken_since_reset++;
      return record.id;
    endfunction

    function void expect_full(int unsigned tag);
      if (by_tag.exists(tag)) begin
        records[by_tag[tag]].expect_full = 1'b1;
      end
    endfunction

    // Possible slices
    function logic [3:0] slice_mask(quad_record record, real now);
      logic [31:0] values[$];
      logic [3:0] mask;
      mask = 4'b0;
      hash_history.values_between(record.taken_ns, now, values);
      foreach (values[i]) begin
        mask[quad_slice(record.quad, values[i])] = 1'b1;
      end
      return mask;
    endfunction

    function bit single_slice(logic [3:0] mask);
      return mask != 4'b0 && (mask & (mask - 4'b1)) == 4'b0;
    endfunction

    // Skipped quad
    function bit skips_quad(quad_record first, quad_record later, logic [3:0] mask, real now);
      quad_stream stream;
      quad_record between;
      if (!single_slice(mask)) return 1'b0;
      stream = streams[first.stream];
      for (int s = first.order + 1; s < later.order; s++) begin
        between = records[stream.ids[s]];
        if (!between.dropped && slice_mask(between, now) == mask) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void open_flush(real now);
      flush_from.push_back(now);
      flush_to.push_back(-1.0);
    endfunction

    function void close_flushes(real now);
      foreach (flush_to[i]) begin
        if (flush_to[i] < 0.0) flush_to[i] = now;
      end
    endfunction

    function bit in_flush(real now);
      foreach (flush_from[i]) begin
        if (flush_from[i] <= now && (flush_to[i] < 0.0 || flush_to[i] >= now)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void check_wave(header_t header, beat_t beats [4], real now, longint cycle);
      wave_record wave;
      quad_record record;
      quad_record segment[$];
      quad_record last_of_lane [2];
      logic [3:0] segment_mask;
      logic [3:0] mask;
      int count;
      int segments;
      int unsigned tag;
      word_t word;
      bit extend;

      wave = new();
      wave.number = waves.size();
      wave.first_cycle = cycle;
      wave.first_ns = now;
      wave.header = header;
      waves_since_reset++;

      // Header
      if (header[63:21] != 43'b0) begin
        error(cycle, $sformatf("wave %0d header bits [63:21] not zero: %h", wave.number, header));
      end
      count = mask_count(header_mask(header));
      if (count <= 0) begin
        error(cycle, $sformatf("wave %0d mask %b does not fill from slot 0", wave.number, header_mask(header)));
        waves.push_back(wave);
        return;
      end
      if (header_partial(header) != (count < SLOTS)) begin
        error(cycle, $sformatf("wave %0d holds %0d quads but partial is %0b", wave.number, count,
                               header_partial(header)));
      end
      if (header_merged(header) && count < 2) begin
        error(cycle, $sformatf("wave %0d is merged but holds one quad", wave.number));
      end
      if (header_flush(header) && !in_flush(now)) begin
        error(cycle, $sformatf("wave %0d has the flush flag outside a flush", wave.number));
      end
      if (header_partial(header)) partials_since_reset++;
      if (header_merged(header)) merges_since_reset++;
      if (header_flush(header)) flush_waves++;

      // Slots
      for (int slot = 0; slot < count; slot++) begin
        word = slot_word(beats, slot);
        tag = word[31:0];
        if (!by_tag.exists(tag)) begin
          error(cycle, $sformatf("wave %0d slot %0d holds a quad never taken (word %h)", wave.number, slot, word));
          continue;
        end
        record = records[by_tag[tag]];
        if (word != stored_word(record.quad, record.lane)) begin
          error(cycle, $sformatf("wave %0d slot %0d: stored word %h, expected %h", wave.number, slot, word,
                                 stored_word(record.quad, record.lane)));
        end
        if (header_shader(header) != shader_of(record.quad)) begin
          error(cycle, $sformatf("wave %0d shader %0d holds quad %0d of shader %0d", wave.number,
                                 header_shader(header), tag, shader_of(record.quad)));
        end
        if (record.left) begin
          error(cycle, $sformatf("wave %0d repeats quad %0d, already sent in wave %0d", wave.number, tag,
                                 record.wave));
          continue;
        end
        if (record.dropped) begin
          error(cycle, $sformatf("wave %0d holds quad %0d, which a core reset dropped", wave.number, tag));
          continue;
        end
        record.left = 1'b1;
        record.left_cycle = cycle;
        record.wave = wave.number;
        wave.tags.push_back(tag);
        segment.push_back(record);
      end

      // A bucket is one key in one slice, and takes each lane's quads in order without a gap
      segments = 0;
      segment_mask = 4'b0;
      last_of_lane[0] = null;
      last_of_lane[1] = null;
      for (int i = 0; i < segment.size(); i++) begin
        record = segment[i];
        mask = slice_mask(record, now);
        extend = (i > 0);
        if (extend) begin
          extend = shader_of(record.quad) == shader_of(segment[i-1].quad)
                && tile_of(record.quad) == tile_of(segment[i-1].quad)
                && (segment_mask & mask) != 4'b0;
        end
        if (extend && last_of_lane[record.lane] != null) begin
          extend = record.order > last_of_lane[record.lane].order
                && !skips_quad(last_of_lane[record.lane], record, segment_mask & mask, now);
        end
        if (extend) begin
          segment_mask = segment_mask & mask;
        end else begin
          segments++;
          segment_mask = mask;
          last_of_lane[0] = null;
          last_of_lane[1] = null;
        end
        last_of_lane[record.lane] = record;
      end
      if (!header_merged(header) && segments > 1) begin
        error(cycle, $sformatf("wave %0d is not merged but its quads are not one bucket in take order (%0d parts)",
                               wave.number, segments));
      end
      if (count == SLOTS && !header_merged(header) && header_flush(header)) begin
        error(cycle, $sformatf("wave %0d is a full bucket with the flush flag", wave.number));
      end
      foreach (segment[i]) begin
        if (segment[i].expect_full && (count != SLOTS || header[20:18] != 3'b000)) begin
          error(cycle, $sformatf("wave %0d: quad %0d belongs to a full bucket but the wave has mask %b and flags %b",
                                 wave.number, tag_of(segment[i].quad), header_mask(header), header[20:18]));
          break;
        end
      end
      waves.push_back(wave);
    endfunction

    // Drops at core reset
    function void core_reset_released();
      foreach (records[i]) begin
        if (!records[i].left) records[i].dropped = 1'b1;
      end
      taken_since_reset = 0;
      waves_since_reset = 0;
      partials_since_reset = 0;
      merges_since_reset = 0;
    endfunction

    function int in_flight();
      int count;
      count = 0;
      foreach (records[i]) begin
        if (!records[i].left && !records[i].dropped) count++;
      end
      return count;
    endfunction

    function int in_flight_taken_before(real time_ns);
      int count;
      count = 0;
      foreach (records[i]) begin
        if (!records[i].left && !records[i].dropped && records[i].taken_ns < time_ns) count++;
      end
      return count;
    endfunction

    function void report_lost(longint cycle, real before_ns);
      int shown;
      shown = 0;
      foreach (records[i]) begin
        if (!records[i].left && !records[i].dropped && records[i].taken_ns < before_ns) begin
          if (shown < 8) begin
            error(cycle, $sformatf("quad %0d (lane %0d, shader %0d, tile %0d) taken at cycle %0d never left",
                                   tag_of(records[i].quad), records[i].lane, shader_of(records[i].quad),
                                   tile_of(records[i].quad), records[i].taken_cycle));
          end
          shown++;
        end
      end
      if (shown > 8) begin
        error(cycle, $sformatf("%0d quads lost in all", shown));
      end
    endfunction

    function wave_record wave_of(int unsigned tag);
      if (!by_tag.exists(tag) || !records[by_tag[tag]].left) return null;
      return waves[records[by_tag[tag]].wave];
    endfunction
  endclass

endpackage
