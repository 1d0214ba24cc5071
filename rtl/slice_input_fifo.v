// Sorter slice input FIFO
//
// The two pin registers capture both lanes every cycle and hand their entries
// to an eight-entry ring on the next edge, raster first, so the FIFO holds at
// most eight entries counted from the pin registers. While the ring is empty
// the head is taken straight from the pin registers. The key of the ring's
// head is kept in its own register, computed a cycle ahead, so the directory
// compares against flops and not against the ring's read mux.
module slice_input_fifo (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          rast_valid,
  input          rast_marker,
  input  [261:0] rast_quad,
  input          ray_valid,
  input          ray_marker,
  input  [261:0] ray_quad,
  input          read,
  output         head_valid,
  output         head_marker,
  output         head_source,
  output [9:0]   head_shader,
  output [13:0]  head_tile,
  output [251:0] head_payload,
  output reg     credit
);

  // Entry layout
  localparam ENTRY_WIDTH = 264;
  localparam KEY_LOW = 238;
  localparam KEY_WIDTH = 26;

  // Pin registers
  reg         rast_pin_valid;
  reg         rast_pin_marker;
  reg [261:0] rast_pin_quad;
  reg         ray_pin_valid;
  reg         ray_pin_marker;
  reg [261:0] ray_pin_quad;
  wire        rast_pin_clock;
  wire        ray_pin_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      rast_pin_valid <= 1'b0;
      rast_pin_marker <= 1'b0;
      ray_pin_valid <= 1'b0;
      ray_pin_marker <= 1'b0;
    end else begin
      rast_pin_valid <= rast_valid | rast_marker;
      rast_pin_marker <= rast_marker;
      ray_pin_valid <= ray_valid | ray_marker;
      ray_pin_marker <= ray_marker;
    end
  end

  clock_gate u_rast_pin_gate (
    .clk         (clk),
    .enable      (rast_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rast_pin_clock)
  );

  always @(posedge rast_pin_clock) begin
    rast_pin_quad <= rast_quad;
  end

  clock_gate u_ray_pin_gate (
    .clk         (clk),
    .enable      (ray_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ray_pin_clock)
  );

  always @(posedge ray_pin_clock) begin
    ray_pin_quad <= ray_quad;
  end

  wire [ENTRY_WIDTH-1:0] rast_entry = {rast_pin_marker, 1'b0, rast_pin_quad};
  wire [ENTRY_WIDTH-1:0] ray_entry = {ray_pin_marker, 1'b1, ray_pin_quad};

  // Ring
  reg  [2:0]               write_pointer;
  reg  [2:0]               read_pointer;
  reg  [3:0]               ring_count;
  reg                      ring_empty;
  reg  [KEY_WIDTH-1:0]     ring_head_key;
  wire [8*ENTRY_WIDTH-1:0] ring_data;
  wire [2:0]               ray_position = write_pointer + {2'b00, rast_pin_valid};
  wire [1:0]               arrivals = {1'b0, rast_pin_valid} + {1'b0, ray_pin_valid};

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : gen_ring
      reg  [ENTRY_WIDTH-1:0] data;
      wire                   entry_clock;
      wire                   rast_here = rast_pin_valid & (write_pointer == entry);
      wire                   ray_here = ray_pin_valid & (ray_position == entry);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rast_here | ray_here | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= rast_here ? rast_entry : ray_entry;
      end

      assign ring_data[entry*ENTRY_WIDTH +: ENTRY_WIDTH] = data;
    end
  endgenerate

  wire [3:0] ring_count_next = ring_count + {2'b00, arrivals} - {3'b000, read};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      ring_count <= 4'd0;
      ring_empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {1'b0, arrivals};
      read_pointer <= read_pointer + {2'b00, read};
      ring_count <= ring_count_next;
      ring_empty <= (ring_count_next == 4'd0);
    end
  end

  // Head
  wire [251:0]           ring_payload = ring_data[read_pointer*ENTRY_WIDTH +: 252];
  wire [ENTRY_WIDTH-1:0] pin_head = rast_pin_valid ? rast_entry : ray_entry;
  wire [KEY_WIDTH-1:0]   pin_key = pin_head[KEY_LOW +: KEY_WIDTH];
  wire [KEY_WIDTH-1:0]   head_key = ring_empty ? pin_key : ring_head_key;

  assign head_valid = !ring_empty | rast_pin_valid | ray_pin_valid;
  assign head_marker = head_key[25];
  assign head_source = head_key[24];
  assign head_shader = head_key[23:14];
  assign head_tile = head_key[13:0];
  assign head_payload = ring_empty ? pin_head[251:0] : ring_payload;

  // Next head key
  wire [2:0]           second_pointer = read_pointer + 3'd1;
  wire [KEY_WIDTH-1:0] ring_second_key = ring_data[second_pointer*ENTRY_WIDTH+KEY_LOW +: KEY_WIDTH];
  reg  [KEY_WIDTH-1:0] next_head_key;

  always @(*) begin
    if (read) begin
      if (ring_count >= 4'd2) begin
        next_head_key = ring_second_key;
      end else if (!ring_empty) begin
        next_head_key = pin_key;
      end else begin
        next_head_key = ray_entry[KEY_LOW +: KEY_WIDTH];
      end
    end else begin
      if (ring_empty) begin
        next_head_key = pin_key;
      end else begin
        next_head_key = ring_head_key;
      end
    end
  end

  always @(posedge clk) begin
    ring_head_key <= next_head_key;
  end

  // Credit return
  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= read;
    end
  end

  // The top's credits bound the occupancy, so an overflow is a protocol fault.
  wire [4:0] occupancy = {1'b0, ring_count} + {3'b000, arrivals};

  // The checks wait for a first reset, since the registers hold arbitrary
  // values before it in a simulation that fills them at random.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (occupancy <= 5'd8);
      assert (!read || head_valid);
    end
  end

endmodule
