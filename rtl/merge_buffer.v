// Merge buffer: four entries of eight quad slots
//
// A partial bucket joins the filling entry of its shader when its quads fit,
// or else starts a free entry, and its beats are written into consecutive
// slots as they arrive. An entry is marked to send when it is full, times out,
// has no room for the next bucket of its shader, is the oldest when a bucket
// finds no free entry, or at a flush. The scheduler launches marked entries
// like any other wave, and we read them out of the slots as four beats.
module merge_buffer (
  input               clk,
  input               rst_n,
  input               scan_en,
  input      [7:0]    timeout,

  input               candidate,
  input      [3:0]    candidate_slice,
  input      [39:0]   shader,
  input      [15:0]   count,
  output              accept,
  output              ready,

  input      [3:0]    slice_valid,
  input      [3:0]    slice_last,
  input      [2047:0] slice_data,

  input               flush_mark,
  output              flush_pending,

  output              send_ready,
  output     [20:0]   send_header,
  input               send_launch,
  input               read_start,
  output reg [511:0]  read_data
);

  localparam FREE    = 2'd0;
  localparam FILLING = 2'd1;
  localparam WAITING = 2'd2;
  localparam SENDING = 2'd3;

  // Entry state
  reg [1:0] state [0:3];
  reg [9:0] entry_shader [0:3];
  reg [3:0] entry_count [0:3];
  reg [7:0] age [0:3];
  reg [3:0] older [0:3];
  reg [3:0] merged;
  reg [3:0] flushed;

  // Write channel
  reg       write_busy;
  reg [3:0] write_slice;
  reg [3:0] write_entry;
  reg [2:0] write_position;

  // Read channel
  reg [3:0] launched;
  reg [3:0] read_entry;
  reg [3:0] read_beat;

  // Entry decode
  reg [3:0] is_free;
  reg [3:0] is_filling;
  reg [3:0] is_waiting;
  reg [3:0] oldest;
  reg [3:0] eligible;
  reg [3:0] send_pick;
  reg [3:0] expired;

  always @* begin : decode
    integer e;
    integer j;
    for (e = 0; e < 4; e = e + 1) begin
      is_free[e] = state[e] == FREE;
      is_filling[e] = state[e] == FILLING;
      is_waiting[e] = state[e] == WAITING;
      expired[e] = is_filling[e] & (timeout != 8'd0) & (age[e] >= timeout);
      eligible[e] = is_waiting[e] & !(write_busy & write_entry[e]);
    end

    // Oldest by allocation order
    for (e = 0; e < 4; e = e + 1) begin
      oldest[e] = is_filling[e];
      send_pick[e] = eligible[e];
      for (j = 0; j < 4; j = j + 1) begin
        if (j != e) begin
          oldest[e] = oldest[e] & (!is_filling[j] | older[e][j]);
          send_pick[e] = send_pick[e] & (!eligible[j] | older[e][j]);
        end
      end
    end
  end

  wire       free_any = |is_free;
  wire [3:0] free_pick = is_free & ~{is_free[2:0], 1'b0} & ~{is_free[1:0], 2'b00} & ~{is_free[0], 3'b000};
  wire       leaving = |(~is_free & ~is_filling);

  // Placement, decided for every slice and then selected by the arbiter's
  // pick, which keeps the shader compare off the grant path.
  reg [3:0] slice_match [0:3];
  reg [3:0] slice_fit [0:3];
  reg [3:0] slice_target [0:3];
  reg [3:0] slice_joins;
  reg [3:0] match;
  reg [3:0] fit;
  reg [3:0] target;
  reg [3:0] candidate_count;
  reg [9:0] candidate_shader;

  always @* begin : placement
    integer n;
    integer e;
    for (n = 0; n < 4; n = n + 1) begin
      for (e = 0; e < 4; e = e + 1) begin
        slice_match[n][e] = is_filling[e] & (entry_shader[e] == shader[10*n +: 10]);
        slice_fit[n][e] = ({1'b0, entry_count[e]} + {1'b0, count[4*n +: 4]}) <= 5'd8;
      end
      slice_joins[n] = |(slice_match[n] & slice_fit[n]);
      slice_target[n] = slice_joins[n] ? slice_match[n] : free_pick;
    end

    match = 4'b0000;
    fit = 4'b0000;
    target = 4'b0000;
    candidate_count = 4'd0;
    candidate_shader = 10'd0;
    for (n = 0; n < 4; n = n + 1) begin
      match = match | ({4{candidate_slice[n]}} & slice_match[n]);
      fit = fit | ({4{candidate_slice[n]}} & slice_fit[n]);
      target = target | ({4{candidate_slice[n]}} & slice_target[n]);
      candidate_count = candidate_count | ({4{candidate_slice[n]}} & count[4*n +: 4]);
      candidate_shader = candidate_shader | ({10{candidate_slice[n]}} & shader[10*n +: 10]);
    end
  end

  wire       match_any = |match;
  wire       joins = |(candidate_slice & slice_joins);
  assign accept = joins | free_any;
  wire       take = candidate & accept;
  wire [3:0] allocate = {4{take & !joins}} & free_pick;

  // Counts after the bucket goes in
  reg [3:0] new_count [0:3];
  reg [2:0] start_position;

  always @* begin : counts
    integer e;
    start_position = 3'd0;
    for (e = 0; e < 4; e = e + 1) begin
      new_count[e] = (is_free[e] ? 4'd0 : entry_count[e]) + candidate_count;
      start_position = start_position | ({3{joins & match[e]}} & entry_count[e][2:0]);
    end
  end

  // Reasons to send
  reg [3:0] slice_full [0:3];
  reg [3:0] full;
  always @* begin : reasons
    integer n;
    integer e;
    for (n = 0; n < 4; n = n + 1)
      for (e = 0; e < 4; e = e + 1)
        slice_full[n][e] = ((is_free[e] ? 4'd0 : entry_count[e]) + count[4*n +: 4]) == 4'd8;
    full = 4'b0000;
    for (n = 0; n < 4; n = n + 1)
      full = full | ({4{take & candidate_slice[n]}} & target & slice_full[n]);
  end

  wire [3:0] overflow = {4{candidate}} & match & ~fit;
  wire [3:0] evict = {4{candidate & !accept & !match_any & !leaving}} & oldest;
  wire [3:0] mark = overflow | evict | full | expired | ({4{flush_mark}} & is_filling);

  // Age ticks
  reg  [3:0] prescale;
  wire tick = prescale == 4'd15;

  // Slot write
  wire       write_beat = write_busy & (|(write_slice & slice_valid));
  wire       write_end = write_busy & (|(write_slice & slice_valid & slice_last));
  wire [3:0] read_done = read_entry & {4{read_beat[3]}};
  assign ready = !write_busy | write_end;

  always @(posedge clk) begin : entries
    integer e;
    integer j;
    if (!rst_n) begin
      prescale <= 4'd0;
      merged <= 4'b0000;
      flushed <= 4'b0000;
      write_busy <= 1'b0;
      write_slice <= 4'b0000;
      write_entry <= 4'b0000;
      write_position <= 3'd0;
      launched <= 4'b0000;
      read_entry <= 4'b0000;
      read_beat <= 4'b0000;
      for (e = 0; e < 4; e = e + 1) begin
        state[e] <= FREE;
        entry_count[e] <= 4'd0;
        age[e] <= 8'd0;
        older[e] <= 4'b0000;
      end
    end else begin
      prescale <= prescale + 4'd1;

      for (e = 0; e < 4; e = e + 1) begin
        case (state[e])
          FREE:
            if (take & target[e])
              state[e] <= mark[e] ? WAITING : FILLING;
          FILLING:
            if (mark[e])
              state[e] <= WAITING;
          WAITING:
            if (send_launch & send_pick[e])
              state[e] <= SENDING;
          default:
            if (read_done[e])
              state[e] <= FREE;
        endcase

        if (take & target[e])
          entry_count[e] <= new_count[e];

        if (allocate[e])
          age[e] <= 8'd0;
        else if (tick & is_filling[e] & (age[e] != 8'hFF))
          age[e] <= age[e] + 8'd1;

        if (take & target[e])
          merged[e] <= joins;

        if (flush_mark & (is_filling[e] | is_waiting[e]))
          flushed[e] <= 1'b1;
        else if (allocate[e])
          flushed[e] <= 1'b0;

        for (j = 0; j < 4; j = j + 1) begin
          if (allocate[e])
            older[e][j] <= 1'b0;
          else if (allocate[j] & (j != e))
            older[e][j] <= 1'b1;
        end
      end

      if (take) begin
        write_busy <= 1'b1;
        write_slice <= candidate_slice;
        write_entry <= target;
        write_position <= start_position;
      end else begin
        if (write_end)
          write_busy <= 1'b0;
        if (write_beat)
          write_position <= write_position + 3'd2;
      end

      if (send_launch)
        launched <= send_pick;
      if (read_start) begin
        read_entry <= launched;
        read_beat <= 4'b0001;
      end else begin
        read_beat <= {read_beat[2:0], 1'b0};
      end
    end
  end

  always @(posedge clk) begin : shaders
    integer e;
    for (e = 0; e < 4; e = e + 1) begin
      if (allocate[e])
        entry_shader[e] <= candidate_shader;
    end
  end

  // Slot data by parity
  reg  [511:0] write_beat_data;
  always @* begin : slice_select
    integer k;
    write_beat_data = 512'd0;
    for (k = 0; k < 4; k = k + 1)
      write_beat_data = write_beat_data | ({512{write_slice[k]}} & slice_data[512*k +: 512]);
  end

  wire         swap = write_position[0];
  wire [255:0] even_word = swap ? write_beat_data[511:256] : write_beat_data[255:0];
  wire [255:0] odd_word = swap ? write_beat_data[255:0] : write_beat_data[511:256];
  wire [7:0]   at_position = 8'b0000_0001 << write_position;
  wire [7:0]   slot_write = {8{write_beat}} & (at_position | {at_position[6:0], 1'b0});

  // Slots
  wire [8191:0] slots;
  genvar ge;
  genvar gs;
  generate
    for (ge = 0; ge < 4; ge = ge + 1) begin : g_entry
      for (gs = 0; gs < 8; gs = gs + 1) begin : g_slot
        wire         slot_clock;
        reg  [255:0] word;

        clock_gate u_gate (
          .clk         (clk),
          .enable      ((slot_write[gs] & write_entry[ge]) | !rst_n),
          .test_enable (scan_en),
          .gated_clk   (slot_clock)
        );

        always @(posedge slot_clock)
          word <= (gs % 2 == 1) ? odd_word : even_word;

        assign slots[256*(8*ge + gs) +: 256] = word;
      end
    end
  endgenerate

  // Read out, two slots a beat
  always @* begin : read_select
    integer e;
    integer k;
    read_data = 512'd0;
    for (e = 0; e < 4; e = e + 1)
      for (k = 0; k < 4; k = k + 1)
        read_data = read_data | ({512{read_entry[e] & read_beat[k]}} & slots[256*(8*e + 2*k) +: 512]);
  end

  // Header of the entry to send
  reg [20:0] header;
  always @* begin : header_select
    integer e;
    integer j;
    header = 21'd0;
    for (e = 0; e < 4; e = e + 1) begin
      if (send_pick[e]) begin
        header[9:0] = entry_shader[e];
        for (j = 0; j < 8; j = j + 1)
          header[10 + j] = {28'd0, entry_count[e]} > j;
        header[18] = entry_count[e] != 4'd8;
        header[19] = merged[e];
        header[20] = flushed[e];
      end
    end
  end

  assign send_ready = |eligible;
  assign send_header = header;
  assign flush_pending = |(flushed & is_waiting);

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
      assert (!(write_beat & !(|write_entry)));
      assert (!(read_start & !(|(launched & ~is_free & ~is_filling & ~is_waiting))));
    end
  end

endmodule
