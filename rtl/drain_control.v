// Sorter slice drain control
//
// Closed buckets wait as bits in a complete and a partial mask, each served
// from a rotating pointer, and the two kinds alternate while both wait. One
// bucket at a time is presented to the assembler, and its first half is read
// into the read register while it waits for the grant. Once the grant is taken
// it becomes the active bucket, whose beats leave on consecutive cycles from
// the cycle after both the grant and the first half are in, with the second
// half read in the cycle of beat 0.
module drain_control #(
  parameter BUCKETS = 32
) (
  input                      clk,
  input                      rst_n,
  input                      scan_en,
  input  [BUCKETS-1:0]       complete_close,
  input                      completing,
  input  [4:0]               complete_bucket,
  input  [9:0]               complete_shader,
  input  [BUCKETS-1:0]       partial_close,
  input  [BUCKETS-1:0]       entry_held,
  input  [BUCKETS*10-1:0]    row_shader,
  input  [BUCKETS*4-1:0]     row_count,
  input                      flush_point,
  output                     flush_busy,
  output                     free_valid,
  output [4:0]               free_bucket,
  input                      write_valid,
  input  [4:0]               write_bucket,
  output                     first_half_request,
  output                     second_half_request,
  input                      first_half_go,
  output [4:0]               read_bucket,
  output                     read_half,
  output                     complete_granted,
  input  [1023:0]            read_register,
  input                      grant_taken,
  output reg                 drain_request,
  output reg                 drain_loaded,
  output reg                 drain_partial,
  output reg [9:0]           drain_shader,
  output reg [3:0]           drain_count,
  output reg                 drain_valid,
  output reg                 drain_first,
  output reg                 drain_last,
  output reg [511:0]         drain_data,
  output reg                 drain_flush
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

  // Round-robin pick
  function [BUCKETS-1:0] rotate_pick;
    input [BUCKETS-1:0] bits;
    input [4:0]         pointer;
    integer i;
    reg [BUCKETS-1:0] upper;
    begin
      for (i = 0; i < BUCKETS; i = i + 1) begin
        upper[i] = (i[4:0] >= pointer);
      end
      if (|(bits & upper)) begin
        rotate_pick = lowest_set(bits & upper);
      end else begin
        rotate_pick = lowest_set(bits);
      end
    end
  endfunction

  // Request stage
  reg  [4:0] request_bucket;
  reg        request_first_sent;
  reg        request_flush;
  wire       grant_move = grant_taken & drain_request;

  // Last beat, (count - 1) / 2
  wire [1:0] request_last_beat = drain_count[2:1] - {1'b0, !drain_count[0]};

  // Active stage
  reg        active_valid;
  reg  [4:0] active_bucket;
  reg  [1:0] active_last_beat;
  reg        active_first_sent;
  reg        active_loaded;
  reg        active_launched;
  reg  [1:0] active_beat;
  reg        active_flush;

  // Read history
  reg        read_last;
  reg        first_half_in_flight;

  // Beats
  wire       launch_request = grant_move & drain_loaded;
  wire       launch_active = active_valid & active_loaded & !active_launched;
  wire       launch = launch_request | launch_active;
  wire       sending = active_valid & active_launched;
  wire       beat_load = launch | sending;
  wire [1:0] beat_index = sending ? active_beat : 2'd0;
  wire [4:0] beat_bucket = launch_request ? request_bucket : active_bucket;
  wire [1:0] beat_last = launch_request ? request_last_beat : active_last_beat;
  wire       beat_final = (beat_index == beat_last);
  wire [2:0] beat_following = {1'b0, beat_index} + 3'd1;

  // The read register stays with the active bucket until the beat loaded next
  // cycle is its last, so the next first half may land on that same edge.
  wire       register_held = active_valid & !(beat_load & (beat_following >= {1'b0, beat_last}));

  // Half reads
  wire       active_wants_first_half = active_valid & !active_first_sent;
  wire       request_wants_first_half = drain_request & !request_first_sent & !register_held;
  wire [4:0] first_half_bucket = active_wants_first_half ? active_bucket : request_bucket;
  wire       first_half_frees = active_wants_first_half ? !active_last_beat[1] : !request_last_beat[1];
  wire       first_half_write_pending = write_valid & (write_bucket == first_half_bucket);

  assign first_half_request = (active_wants_first_half | request_wants_first_half) & !read_last & !first_half_write_pending;
  assign second_half_request = launch & beat_last[1];
  assign read_bucket = second_half_request ? beat_bucket : first_half_bucket;
  assign read_half = second_half_request;

  // An entry is free once its last half read has gone to the banks.
  assign free_valid = second_half_request | (first_half_go & first_half_frees);
  assign free_bucket = read_bucket;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      first_half_in_flight <= 1'b0;
    end else begin
      read_last <= first_half_go | second_half_request;
      first_half_in_flight <= first_half_go;
    end
  end

  // Waiting buckets
  reg  [BUCKETS-1:0] complete_mask;
  reg  [BUCKETS-1:0] partial_mask;
  reg  [4:0]         complete_pointer;
  reg  [4:0]         partial_pointer;
  reg                last_partial;
  reg  [BUCKETS-1:0] entry_flush;
  reg  [9:0]         pick_shader;
  reg  [3:0]         pick_count;
  wire               complete_waiting = |complete_mask;
  wire               partial_waiting = |partial_mask;
  wire               request_open = !drain_request | grant_move;
  wire               choose_partial = partial_waiting & (!complete_waiting | !last_partial);
  wire               present = request_open & (complete_waiting | partial_waiting);
  wire               fast = request_open & !complete_waiting & !partial_waiting & completing;
  wire [BUCKETS-1:0] complete_pick = rotate_pick(complete_mask, complete_pointer);
  wire [BUCKETS-1:0] partial_pick = rotate_pick(partial_mask, partial_pointer);
  wire [BUCKETS-1:0] pick = choose_partial ? partial_pick : complete_pick;
  wire [4:0]         pick_index = index_of(pick);
  wire [BUCKETS-1:0] complete_taken = complete_pick & {BUCKETS{present & !choose_partial}};
  wire [BUCKETS-1:0] partial_taken = partial_pick & {BUCKETS{present & choose_partial}};

  integer entry;
  always @(*) begin
    pick_shader = 10'd0;
    pick_count = 4'd0;
    for (entry = 0; entry < BUCKETS; entry = entry + 1) begin
      pick_shader = pick_shader | ({10{pick[entry]}} & row_shader[entry*10 +: 10]);
      pick_count = pick_count | ({4{pick[entry]}} & row_count[entry*4 +: 4]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      complete_mask <= {BUCKETS{1'b0}};
      partial_mask <= {BUCKETS{1'b0}};
      complete_pointer <= 5'd0;
      partial_pointer <= 5'd0;
      last_partial <= 1'b0;
    end else begin
      complete_mask <= (complete_mask & ~complete_taken) | (complete_close & {BUCKETS{!fast}});
      partial_mask <= (partial_mask & ~partial_taken) | partial_close;
      if (present & !choose_partial) begin
        complete_pointer <= pick_index + 5'd1;
      end
      if (present & choose_partial) begin
        partial_pointer <= pick_index + 5'd1;
      end
      if (present) begin
        last_partial <= choose_partial;
      end else if (fast) begin
        last_partial <= 1'b0;
      end
    end
  end

  // Presented bucket
  // A bucket that completes with nothing waiting goes straight to the request
  // registers, so the request leaves on the edge that registers the eighth quad.
  always @(posedge clk) begin
    if (!rst_n) begin
      drain_request <= 1'b0;
      drain_loaded <= 1'b0;
      drain_partial <= 1'b0;
      drain_shader <= 10'd0;
      drain_count <= 4'd0;
      request_bucket <= 5'd0;
      request_first_sent <= 1'b0;
      request_flush <= 1'b0;
    end else if (present) begin
      drain_request <= 1'b1;
      drain_loaded <= 1'b0;
      drain_partial <= choose_partial;
      drain_shader <= pick_shader;
      drain_count <= pick_count;
      request_bucket <= pick_index;
      request_first_sent <= 1'b0;
      request_flush <= (|(pick & entry_flush)) | flush_point;
    end else if (fast) begin
      drain_request <= 1'b1;
      drain_loaded <= 1'b0;
      drain_partial <= 1'b0;
      drain_shader <= complete_shader;
      drain_count <= 4'd8;
      request_bucket <= complete_bucket;
      request_first_sent <= 1'b0;
      request_flush <= flush_point;
    end else if (grant_move) begin
      drain_request <= 1'b0;
      drain_loaded <= 1'b0;
      request_first_sent <= 1'b0;
      request_flush <= 1'b0;
    end else begin
      drain_loaded <= drain_loaded | (request_first_sent & first_half_in_flight);
      request_first_sent <= request_first_sent | (first_half_go & !active_wants_first_half);
      request_flush <= drain_request & (request_flush | flush_point);
    end
  end

  // Granted bucket
  always @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_first_sent <= 1'b0;
      active_loaded <= 1'b0;
      active_launched <= 1'b0;
      active_beat <= 2'd0;
      active_flush <= 1'b0;
    end else if (grant_move) begin
      active_valid <= !(launch_request & (request_last_beat == 2'd0));
      active_first_sent <= request_first_sent | first_half_go;
      active_loaded <= drain_loaded | (request_first_sent & first_half_in_flight);
      active_launched <= launch_request;
      active_beat <= 2'd1;
      active_flush <= request_flush | flush_point;
    end else begin
      if (beat_load & beat_final) begin
        active_valid <= 1'b0;
      end
      if (launch_active) begin
        active_launched <= 1'b1;
      end
      if (beat_load) begin
        active_beat <= beat_following[1:0];
      end
      active_first_sent <= active_first_sent | (first_half_go & active_wants_first_half);
      active_loaded <= active_loaded | (active_first_sent & first_half_in_flight);
      active_flush <= active_valid & (active_flush | flush_point);
    end
  end

  always @(posedge clk) begin
    if (grant_move) begin
      active_bucket <= request_bucket;
      active_last_beat <= request_last_beat;
    end
  end

  assign complete_granted = grant_move & !drain_partial;

  // Bank mux
  wire [1:0] lower_bank = beat_bucket[1:0] + {beat_index[0], 1'b0};
  wire [1:0] upper_bank = lower_bank + 2'd1;
  wire       data_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_first <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      drain_valid <= beat_load;
      drain_first <= launch;
      drain_last <= beat_load & beat_final;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // The beat is gathered along a chain from bank 0 eastwards, so that each
  // bank's read bits join it beside that bank and no more than one beat of
  // wires crosses the south band anywhere. A single 4:1 mux drew all 1,024
  // read bits to one spot under bank 2, where the global route overflowed.
  // The kept wires stop synthesis from rebalancing the chain into a tree.
  wire [3:0] lower_select = 4'b0001 << lower_bank;
  wire [3:0] upper_select = 4'b0001 << upper_bank;

  function [511:0] bank_beat;
    input [255:0] data;
    input         lower;
    input         upper;
    begin
      bank_beat = {data & {256{upper}}, data & {256{lower}}};
    end
  endfunction

  (* keep *) wire [511:0] beat_banks_01 =
    bank_beat(read_register[255:0], lower_select[0], upper_select[0]) |
    bank_beat(read_register[511:256], lower_select[1], upper_select[1]);
  (* keep *) wire [511:0] beat_banks_012 =
    beat_banks_01 | bank_beat(read_register[767:512], lower_select[2], upper_select[2]);
  wire [511:0] beat_data =
    beat_banks_012 | bank_beat(read_register[1023:768], lower_select[3], upper_select[3]);

  always @(posedge data_clock) begin
    drain_data <= beat_data;
  end

  // Flush
  // Every bucket held at the flush point carries a mark, by entry while it
  // waits and then in the request or active stage, until its last beat is loaded.
  reg  flush_active;
  wire flush_remaining = (|entry_flush) | (drain_request & request_flush) | (active_valid & active_flush);
  wire flush_finished = flush_active & !flush_remaining;

  assign flush_busy = flush_active;

  genvar index;
  generate
    for (index = 0; index < BUCKETS; index = index + 1) begin : gen_flush
      wire leaves = (present & pick[index]) | (free_valid & (free_bucket == index));

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_flush[index] <= 1'b0;
        end else begin
          entry_flush[index] <= (entry_flush[index] | (flush_point & entry_held[index])) & !leaves;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      drain_flush <= 1'b0;
    end else begin
      flush_active <= flush_point | (flush_active & !flush_finished);
      drain_flush <= flush_finished;
    end
  end

  // The checks wait for a first reset, since the registers hold arbitrary
  // values before it in a simulation that fills them at random.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The assembler grants again only after the last beat of its previous grant.
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!grant_taken || (drain_request && !active_valid));
    end
  end

endmodule
