// Skid buffer: 16 waves in two 64x256 macros, headers in flops
//
// Waves are written one beat a cycle as they pass the east mux and read back
// in the same order, so the buffer is a circular queue of whole waves. The
// macros are single-port, and the scheduler keeps reads and writes apart.
module skid_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          write,
  input          write_first,
  input  [20:0]  write_header,
  input  [511:0] write_data,

  input          read_launch,
  output [20:0]  read_header,
  input          read_start,
  output [511:0] read_data
);

  reg  [5:0] write_address;
  reg  [5:0] read_address;
  reg  [3:0] read_head;
  reg        reading;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 6'd0;
      read_address <= 6'd0;
      read_head <= 4'd0;
      reading <= 1'b0;
    end else begin
      if (write)
        write_address <= write_address + 6'd1;
      if (reading)
        read_address <= read_address + 6'd1;
      if (read_start)
        reading <= 1'b1;
      else if (read_address[1:0] == 2'd3)
        reading <= 1'b0;
      if (read_launch)
        read_head <= read_head + 4'd1;
    end
  end

  // Macros
  wire [5:0] address = write ? write_address : read_address;

  sram_64x256 u_skid_0 (
    .clk          (clk),
    .chip_enable  (write | reading),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data[255:0]),
    .read_data    (read_data[255:0])
  );

  sram_64x256 u_skid_1 (
    .clk          (clk),
    .chip_enable  (write | reading),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data[511:256]),
    .read_data    (read_data[511:256])
  );

  // Headers
  wire [335:0] headers;
  genvar gw;
  generate
    for (gw = 0; gw < 16; gw = gw + 1) begin : g_header
      wire        header_clock;
      reg  [20:0] header;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((write & write_first & (write_address[5:2] == gw)) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (header_clock)
      );

      always @(posedge header_clock)
        header <= write_header;

      assign headers[21*gw +: 21] = header;
    end
  endgenerate

  assign read_header = headers[21*read_head +: 21];

  // The checks wait for a first reset, since the registers hold arbitrary
  // values before it in a simulation that fills them at random.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Protocol checks
  always @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!(write & reading));
  end

endmodule
