// Bucket directory
//
// Each entry holds one bucket's shader, tile, quad count and age, and is free,
// open or closed. In one cycle the FIFO head is compared with every open entry
// and either joins the matching bucket or opens the next free entry, which is
// chosen a cycle ahead, and the quad's bank write is registered. A bucket
// closes on its eighth quad, on timeout, at a flush point, or when a full
// directory gives up its oldest open bucket.
module bucket_directory #(
  parameter BUCKETS = 32
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input  [7:0]            timeout,
  input                   head_valid,
  input                   head_marker,
  input                   head_source,
  input  [9:0]            head_shader,
  input  [13:0]           head_tile,
  input  [251:0]          head_payload,
  output                  head_read,
  input                   write_go,
  output reg              write_valid,
  output reg [4:0]        write_bucket,
  output reg [1:0]        write_bank,
  output reg [5:0]        write_word,
  output [255:0]          write_data,
  output [BUCKETS-1:0]    complete_close,
  output [4:0]            hit_bucket,
  output                  completing,
  output [BUCKETS-1:0]    partial_close,
  output [BUCKETS-1:0]    entry_held,
  output [BUCKETS*10-1:0] row_shader,
  output [BUCKETS*4-1:0]  row_count,
  input                   free_valid,
  input  [4:0]            free_bucket,
  input                   flush_busy,
  output                  flush_point
);

  function [BUCKETS-1:0] lowest_set;
    input [BUCKETS-1:0] bits;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < BUCKETS; i = i + 1) begin
        lowest_set[i] = bits[i] & !seen;
        seen = seen | bits[i];
      end
    end
  endfunction

  function [4:0] index_of;
    input [BUCKETS-1:0] one_hot;
    integer i;
    begin
      index_of = 5'd0;
      for (i = 0; i < BUCKETS; i = i + 1) begin
        if (one_hot[i]) begin
          index_of = index_of | i[4:0];
        end
      end
    end
  endfunction

  reg [BUCKETS-1:0] next_free;
  reg               next_free_valid;
  reg [4:0]         next_free_index;

  // Flush markers
  // Markers are counted per lane rather than flagged, so a lane's next marker
  // never waits behind the other lane's marker of the flush before.
  reg  [1:0] rast_markers;
  reg  [1:0] ray_markers;
  wire       flush_hold = (rast_markers != 2'd0) & (ray_markers != 2'd0);
  wire       lane_markers_full = head_source ? (ray_markers == 2'd3) : (rast_markers == 2'd3);
  wire       marker_take = head_valid & head_marker & !flush_hold & !lane_markers_full;
  wire       rast_marker_take = marker_take & !head_source;
  wire       ray_marker_take = marker_take & head_source;

  assign flush_point = flush_hold & !flush_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      rast_markers <= 2'd0;
      ray_markers <= 2'd0;
    end else begin
      rast_markers <= rast_markers + {1'b0, rast_marker_take} - {1'b0, flush_point};
      ray_markers <= ray_markers + {1'b0, ray_marker_take} - {1'b0, flush_point};
    end
  end

  // Lookup
  // An entry's own updates use its match and the early accept term, never the
  // global hit, which only steers allocation and the FIFO read.
  wire [BUCKETS-1:0] match;
  wire [BUCKETS-1:0] eighth_entries;
  wire               hit = |match;
  wire               head_quad = head_valid & !head_marker & !flush_hold;
  wire               write_blocked = write_valid & !write_go;
  wire               accept = head_quad & !write_blocked;
  wire               take = accept & (hit | next_free_valid);
  wire               allocate = accept & !hit & next_free_valid;

  assign completing = accept & (|(match & eighth_entries));
  assign head_read = take | marker_take;

  // Age prescaler
  reg  [3:0] prescaler;
  wire       tick = (prescaler == 4'hf);
  wire       timeout_enabled = (timeout != 8'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= 4'd0;
    end else begin
      prescaler <= prescaler + 4'd1;
    end
  end

  // Entries
  reg  [2:0]         search_bit;
  wire [BUCKETS-1:0] open_entries;
  wire [BUCKETS-1:0] closed_entries;
  wire [BUCKETS-1:0] age_bits;
  wire [BUCKETS-1:0] evict;
  wire [BUCKETS*2-1:0] entry_bank;

  genvar index;
  generate
    for (index = 0; index < BUCKETS; index = index + 1) begin : gen_entry
      localparam integer FIRST_BANK = index % 4;
      reg        open;
      reg        closed;
      reg        late;
      reg [3:0]  count;
      reg [7:0]  age;
      reg [9:0]  shader;
      reg [13:0] tile;
      wire       row_clock;
      wire       claimed = accept & next_free[index];
      wire       allocated = claimed & !hit;
      wire       hit_take = match[index] & accept;
      wire       eighth = (count == 4'd7);
      wire       expired = timeout_enabled & (age >= timeout);
      wire       completes = hit_take & eighth;
      wire       times_out = late | (expired & !hit_take);
      wire       closes = open & !completes & (times_out | flush_point | evict[index]);
      wire       freed = free_valid & (free_bucket == index);

      assign match[index] = open & (shader == head_shader) & (tile == head_tile);

      // A quad that meets its bucket's timeout joins it, and the bucket closes next cycle.
      always @(posedge clk) begin
        if (!rst_n) begin
          open <= 1'b0;
          closed <= 1'b0;
          late <= 1'b0;
        end else begin
          open <= allocated | (open & !completes & !closes);
          closed <= completes | closes | (closed & !freed);
          late <= open & expired & hit_take & !eighth & !late;
        end
      end

      // The next free entry is set up whenever a quad is accepted, as it stays
      // free on a hit.
      always @(posedge clk) begin
        if (claimed) begin
          count <= 4'd1;
        end else if (hit_take) begin
          count <= count + 4'd1;
        end
      end

      always @(posedge clk) begin
        if (claimed) begin
          age <= 8'd0;
        end else if (tick & open & (age != 8'hff)) begin
          age <= age + 8'd1;
        end
      end

      // Key row
      clock_gate u_row_gate (
        .clk         (clk),
        .enable      ((next_free[index] & head_quad) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always @(posedge row_clock) begin
        shader <= head_shader;
        tile <= head_tile;
      end

      assign entry_bank[index*2 +: 2] = FIRST_BANK[1:0] + count[1:0];
      assign eighth_entries[index] = eighth;
      assign complete_close[index] = completes;
      assign partial_close[index] = closes;
      assign open_entries[index] = open;
      assign closed_entries[index] = closed;
      assign row_shader[index*10 +: 10] = shader;
      assign row_count[index*4 +: 4] = count;
      assign age_bits[index] = age[search_bit];
    end
  endgenerate

  assign entry_held = open_entries | closed_entries;

  // Next free entry
  wire [BUCKETS-1:0] free_entries = ~entry_held;
  wire [BUCKETS-1:0] spare_entries = free_entries & ~next_free;
  wire [BUCKETS-1:0] first_free = lowest_set(free_entries);
  wire [BUCKETS-1:0] first_spare = lowest_set(spare_entries);

  always @(posedge clk) begin
    if (!rst_n) begin
      next_free <= {{(BUCKETS-1){1'b0}}, 1'b1};
      next_free_valid <= 1'b1;
      next_free_index <= 5'd0;
    end else if (allocate) begin
      next_free <= first_spare;
      next_free_valid <= |spare_entries;
      next_free_index <= index_of(first_spare);
    end else begin
      next_free <= first_free;
      next_free_valid <= |free_entries;
      next_free_index <= index_of(first_free);
    end
  end

  // Write register
  reg  [1:0]   hit_bank;
  reg          hit_half;
  reg          write_source;
  reg  [251:0] write_payload;
  wire         write_clock;

  assign hit_bucket = index_of(match);

  integer entry;
  always @(*) begin
    hit_bank = 2'd0;
    hit_half = 1'b0;
    for (entry = 0; entry < BUCKETS; entry = entry + 1) begin
      hit_bank = hit_bank | ({2{match[entry]}} & entry_bank[entry*2 +: 2]);
      hit_half = hit_half | (match[entry] & row_count[entry*4 + 2]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take | write_blocked;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always @(posedge write_clock) begin
    if (hit) begin
      write_bucket <= hit_bucket;
      write_bank <= hit_bank;
      write_word <= {hit_bucket, hit_half};
    end else begin
      write_bucket <= next_free_index;
      write_bank <= next_free_index[1:0];
      write_word <= {next_free_index, 1'b0};
    end
    write_source <= head_source;
    write_payload <= head_payload;
  end

  assign write_data = {3'b000, write_source, write_payload};

  // Oldest open bucket
  // Ages only change at the edge after a tick, so a search starts in the first
  // half of a prescaler period and reads the eight age bits, most significant
  // first, while they hold still.
  reg                search_active;
  reg                search_done;
  reg                search_needed_last;
  reg  [BUCKETS-1:0] candidates;
  wire               closed_any = |closed_entries;
  wire               search_needed = head_quad & !hit & !next_free_valid & !closed_any;
  wire               search_start = search_needed & !search_active & !search_done & !prescaler[3];
  wire [BUCKETS-1:0] older = candidates & age_bits;

  always @(posedge clk) begin
    if (!rst_n) begin
      search_active <= 1'b0;
      search_done <= 1'b0;
      search_needed_last <= 1'b0;
    end else begin
      search_active <= search_start | (search_active & (search_bit != 3'd0));
      search_done <= search_active & (search_bit == 3'd0);
      search_needed_last <= search_needed;
    end
  end

  always @(posedge clk) begin
    if (search_start) begin
      search_bit <= 3'd7;
      candidates <= open_entries;
    end else if (search_active) begin
      search_bit <= search_bit - 3'd1;
      if (|older) begin
        candidates <= older;
      end
    end
  end

  // A head that missed with no free entry last cycle has not moved, since no
  // entry can free while none is closed.
  assign evict = lowest_set(candidates) & open_entries & {BUCKETS{search_done & search_needed_last & !closed_any}};

endmodule
