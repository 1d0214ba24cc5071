// Two-entry input skid of one west lane, with its flush marker.
// Quads are written straight from the port into one of two entries and read
// in order, so ready is a register computed from the occupancy. A flush start
// leaves the marker behind the entries already held: it goes out once those
// have left, and quads taken from then on wait behind it.
module input_skid (
  input              clk,
  input              reset_n,
  input              scan_en,
  input              lane_open,
  input              valid,
  output reg         ready,
  input      [261:0] quad,
  input              flush_start,
  input              take,
  output             head_quad,
  output             head_marker,
  output     [261:0] head,
  output     [67:0]  entry_keys,
  output reg         read_pointer,
  output reg         accepted
);

  reg  [261:0] entry_0;
  reg  [261:0] entry_1;
  reg          write_pointer;
  reg  [1:0]   occupancy;
  reg          marker_pending;
  reg  [1:0]   marker_ahead;

  wire         push;
  wire         pop;
  wire         marker_sent;
  wire [1:0]   occupancy_next;
  wire         entry_0_clock;
  wire         entry_1_clock;

  // Head of the lane
  assign head_marker = marker_pending & (marker_ahead == 2'd0);
  assign head_quad = (occupancy != 2'd0) & ~head_marker;
  assign head = read_pointer ? entry_1 : entry_0;
  assign entry_keys = {entry_1[261:228], entry_0[261:228]};

  assign push = valid & ready;
  assign pop = take & head_quad;
  assign marker_sent = take & head_marker;
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  // Entries, written from the port
  clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      ((push & ~write_pointer) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (entry_0_clock)
  );

  clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      ((push & write_pointer) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (entry_1_clock)
  );

  always @(posedge entry_0_clock) begin
    entry_0 <= quad;
  end

  always @(posedge entry_1_clock) begin
    entry_1 <= quad;
  end

  // Pointers, occupancy and ready
  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
      ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      occupancy <= occupancy_next;
      ready <= lane_open & ~occupancy_next[1];
      accepted <= push;
    end
  end

  // Flush marker
  always @(posedge clk) begin
    if (!reset_n) begin
      marker_pending <= 1'b0;
      marker_ahead <= 2'd0;
    end else if (flush_start) begin
      marker_pending <= 1'b1;
      marker_ahead <= occupancy - {1'b0, pop};
    end else if (marker_sent) begin
      marker_pending <= 1'b0;
    end else if (pop && marker_pending) begin
      marker_ahead <= marker_ahead - 2'd1;
    end
  end

  // The checks wait for a first reset, since the registers hold arbitrary
  // values before it in a simulation that fills them at random.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // A flush starts only after the markers of the previous one have left
  always @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(flush_start && marker_pending));
    end
  end

endmodule
