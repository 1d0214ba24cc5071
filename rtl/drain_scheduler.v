// Drain grants and east path scheduling
//
// Each cycle we may grant one complete bucket, which cuts through to the east
// path, and one partial bucket, which goes into the merge buffer, both decided
// from the pin registers. Every wave on the east path (cut-through, merge entry
// or skid read) is launched with its first beat due four cycles later, or later
// for a slice whose first half was not loaded, and a launch waits until the
// waves already scheduled leave room for it. A wave goes east on a credit
// reserved at launch, or into the skid buffer while credits are missing or
// older waves still wait there.
module drain_scheduler (
  input              clk,
  input              rst_n,

  input      [3:0]   request,
  input      [3:0]   loaded,
  input      [3:0]   partial,
  input      [39:0]  shader,
  input      [3:0]   slice_valid,
  input      [3:0]   slice_first,
  input      [3:0]   slice_last,
  input      [3:0]   flush,
  input              credit,
  output reg [3:0]   grant,

  input              merge_ready,
  input              merge_accept,
  output             merge_candidate,
  output     [3:0]   merge_slice,
  input              send_ready,
  input      [20:0]  send_header,
  output             send_launch,
  output             merge_read_start,

  input              flush_pending,
  output             flush_mark,
  output reg         flush_done,

  input      [20:0]  skid_header,
  output             skid_read_launch,
  output             skid_read_start,
  output             skid_write,

  input      [4:0]   departed,
  output reg [3:0]   select_slice,
  output reg         select_skid,
  output reg         select_merge,
  output             east_load,
  output             first_beat,
  output             last_beat,
  output     [20:0]  beat_header
);

  // Rotating pick, loaded slices first
  function [3:0] pick;
    input [3:0] eligible;
    input [3:0] preferred;
    input [1:0] pointer;
    reg   [3:0] pool;
    reg   [1:0] index;
    integer i;
    begin
      pool = eligible;
      if (|(eligible & preferred))
        pool = eligible & preferred;
      pick = 4'b0000;
      for (i = 3; i >= 0; i = i - 1) begin
        index = pointer + i[1:0];
        if (pool[index])
          pick = 4'b0001 << index;
      end
    end
  endfunction

  function [1:0] next_pointer;
    input [3:0] chosen;
    integer n;
    begin
      next_pointer = 2'd0;
      for (n = 0; n < 4; n = n + 1)
        if (chosen[n])
          next_pointer = n[1:0] + 2'd1;
    end
  endfunction

  function [9:0] select_shader;
    input [3:0]  chosen;
    input [39:0] shaders;
    integer n;
    begin
      select_shader = 10'd0;
      for (n = 0; n < 4; n = n + 1)
        select_shader = select_shader | ({10{chosen[n]}} & shaders[10*n +: 10]);
    end
  endfunction

  // Slices free for a grant
  reg  [3:0] busy;
  wire [3:0] slice_done = slice_valid & slice_last;
  wire [3:0] cut_eligible = request & ~partial & ~busy;
  wire [3:0] merge_eligible = request & partial & ~busy;

  // Channel arbiters
  reg  [1:0] cut_pointer;
  reg  [1:0] merge_pointer;
  wire [3:0] cut_pick = pick(cut_eligible, loaded, cut_pointer);
  wire [3:0] merge_pick = pick(merge_eligible, loaded, merge_pointer);

  // Merge channel
  assign merge_candidate = merge_ready & (|merge_eligible);
  assign merge_slice = merge_pick;
  wire merge_take = merge_candidate & merge_accept;

  // East path reservation
  reg  [2:0]  east_reserved;
  reg         pending;
  reg         last_to_skid;
  reg  [3:0]  next_slice;
  reg         next_merge;
  reg         next_skid;
  reg         next_to_skid;
  reg  [20:0] next_header;

  // An unloaded grant holds the schedule until its first beat arrives. The
  // reserved count has by then run down to four or less, so the next wave
  // can be launched in that same cycle and follow without a gap.
  wire arrival = pending & (|(next_slice & slice_valid & slice_first));
  wire path_open = pending ? arrival : (east_reserved <= 3'd4);

  // A skid read keeps one cycle clear of the last write before it, since the
  // macro reads a cycle ahead of the beat and has a single port.
  wire read_open = last_to_skid ? (!pending & (east_reserved <= 3'd3)) : path_open;

  // Credits and skid occupancy
  reg  [4:0] credits;
  reg  [4:0] skid_waves;
  wire credit_free = (credits != 5'd0) | credit;
  wire skid_empty = skid_waves == 5'd0;
  wire skid_room = skid_waves != 5'd16;

  // Launch choice
  reg  merge_first;
  wire cut_candidate = |cut_eligible;
  wire launch_read = read_open & !skid_empty & credit_free;

  // While the skid holds waves a free credit belongs to the oldest of them,
  // and a new wave may only follow them into the skid.
  wire other_open = path_open & (skid_empty | (!credit_free & skid_room));
  wire to_skid = !credit_free;
  wire launch_merge = other_open & send_ready & (merge_first | !cut_candidate);
  wire launch_cut = other_open & cut_candidate & !launch_merge;
  wire launch_wave = launch_merge | launch_cut;
  wire launch = launch_wave | launch_read;
  wire reserve_credit = launch_read | (launch_wave & !to_skid);
  wire reserve_skid = launch_wave & to_skid;

  assign send_launch = launch_merge;
  assign skid_read_launch = launch_read;

  // Grants
  wire [3:0] grant_next = ({4{launch_cut}} & cut_pick) | ({4{merge_take}} & merge_pick);

  always @(posedge clk) begin
    if (!rst_n) begin
      grant <= 4'b0000;
      busy <= 4'b0000;
      cut_pointer <= 2'd0;
      merge_pointer <= 2'd0;
    end else begin
      grant <= grant_next;
      busy <= (busy & ~slice_done) | grant_next;
      if (launch_cut)
        cut_pointer <= next_pointer(cut_pick);
      if (merge_take)
        merge_pointer <= next_pointer(merge_pick);
    end
  end

  // Reservations
  always @(posedge clk) begin
    if (!rst_n) begin
      east_reserved <= 3'd0;
      pending <= 1'b0;
      last_to_skid <= 1'b0;
      merge_first <= 1'b0;
      credits <= 5'd0;
      skid_waves <= 5'd0;
    end else begin
      if (launch)
        east_reserved <= 3'd7;
      else if (east_reserved != 3'd0)
        east_reserved <= east_reserved - 3'd1;

      pending <= (launch_cut & !(|(cut_pick & loaded))) | (pending & !arrival);

      if (launch_wave)
        last_to_skid <= to_skid;
      else if (launch_read)
        last_to_skid <= 1'b0;

      if (other_open & send_ready & cut_candidate)
        merge_first <= !merge_first;

      credits <= credits + {4'd0, credit} - {4'd0, reserve_credit};
      skid_waves <= skid_waves + {4'd0, reserve_skid} - {4'd0, launch_read};
    end
  end

  // Launched wave
  always @(posedge clk) begin
    if (!rst_n) begin
      next_slice <= 4'b0000;
      next_merge <= 1'b0;
      next_skid <= 1'b0;
      next_to_skid <= 1'b0;
    end else if (launch) begin
      next_slice <= {4{launch_cut}} & cut_pick;
      next_merge <= launch_merge;
      next_skid <= launch_read;
      next_to_skid <= reserve_skid;
    end
  end

  always @(posedge clk) begin
    if (launch_cut)
      next_header <= {3'b000, 8'hFF, select_shader(cut_pick, shader)};
    else if (launch_merge)
      next_header <= send_header;
    else if (launch_read)
      next_header <= skid_header;
  end

  // Current wave
  reg        current_to_skid;
  reg        active;
  reg  [1:0] beat;
  wire start_beats = east_reserved == 3'd5;
  wire beat_pass = active & (select_skid | select_merge | (|(select_slice & slice_valid)));

  always @(posedge clk) begin
    if (!rst_n) begin
      select_slice <= 4'b0000;
      select_skid <= 1'b0;
      select_merge <= 1'b0;
      current_to_skid <= 1'b0;
      active <= 1'b0;
      beat <= 2'd0;
    end else if (start_beats) begin
      select_slice <= next_slice;
      select_skid <= next_skid;
      select_merge <= next_merge;
      current_to_skid <= next_to_skid;
      active <= 1'b1;
      beat <= 2'd0;
    end else if (beat_pass) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3)
        active <= 1'b0;
    end
  end

  assign merge_read_start = start_beats & next_merge;
  assign skid_read_start = (east_reserved == 3'd6) & next_skid;
  assign east_load = beat_pass & !current_to_skid;
  assign skid_write = beat_pass & current_to_skid;
  assign first_beat = beat == 2'd0;
  assign last_beat = beat == 2'd3;
  assign beat_header = next_header;

  // Flush tracking
  reg  [3:0] flush_seen;
  reg        flush_wait;
  reg  [4:0] launched;
  reg  [4:0] flush_target;
  assign flush_mark = (&flush_seen) & !flush_wait;
  wire flush_clear = flush_wait & !flush_pending & (departed == flush_target);

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 4'b0000;
      flush_wait <= 1'b0;
      launched <= 5'd0;
      flush_target <= 5'd0;
      flush_done <= 1'b0;
    end else begin
      launched <= launched + {4'd0, launch_wave};
      if (flush_mark)
        flush_target <= launched + {4'd0, launch_wave};
      else if (launch_merge & send_header[20])
        flush_target <= launched + 5'd1;
      flush_wait <= flush_mark | (flush_wait & !flush_clear);
      flush_seen <= (flush_seen & ~{4{flush_clear}}) | flush;
      flush_done <= flush_clear;
    end
  end

  // The checks wait for a first reset, since the registers hold arbitrary
  // values before it in a simulation that fills them at random.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Protocol checks
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(|(slice_valid & ~busy)));
      assert (!(start_beats & active & !(beat_pass & (beat == 2'd3))));
    end
  end

endmodule
