// East mux, wave output registers and wave counters
module east_output (
  input              clk,
  input              rst_n,
  input              scan_en,

  input      [3:0]   select_slice,
  input              select_skid,
  input              select_merge,
  input      [2047:0] slice_data,
  input      [511:0] skid_data,
  input      [511:0] merge_data,
  output reg [511:0] beat_data,

  input              load,
  input              first,
  input              last,
  input      [20:0]  header,

  output reg         wave_valid,
  output reg         wave_first,
  output reg         wave_last,
  output reg [511:0] wave_data,
  output     [63:0]  wave_header,

  output reg [31:0]  count_waves,
  output reg [31:0]  count_partials,
  output reg [31:0]  count_merges
);

  // East mux
  always @* begin : source_select
    integer n;
    beat_data = ({512{select_skid}} & skid_data) | ({512{select_merge}} & merge_data);
    for (n = 0; n < 4; n = n + 1)
      beat_data = beat_data | ({512{select_slice[n]}} & slice_data[512*n +: 512]);
  end

  // Output registers
  reg [20:0] header_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      wave_valid <= 1'b0;
      wave_first <= 1'b0;
      wave_last <= 1'b0;
      header_q <= 21'd0;
    end else begin
      wave_valid <= load;
      wave_first <= load & first;
      wave_last <= load & last;
      if (load & first)
        header_q <= header;
    end
  end

  assign wave_header = {43'd0, header_q};

  wire data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always @(posedge data_clock)
    wave_data <= beat_data;

  // Counters, taken as the last beat leaves
  always @(posedge clk) begin
    if (!rst_n) begin
      count_waves <= 32'd0;
      count_partials <= 32'd0;
      count_merges <= 32'd0;
    end else if (wave_last) begin
      count_waves <= count_waves + 32'd1;
      count_partials <= count_partials + {31'd0, header_q[18]};
      count_merges <= count_merges + {31'd0, header_q[19]};
    end
  end

endmodule
