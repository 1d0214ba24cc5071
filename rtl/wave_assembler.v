// Wave assembler partition
//
// The assembler takes drained buckets from the four slices, sends complete
// ones east as they arrive and merges partial ones of one shader into whole
// waves. Every input is registered at the pin and every output is a register,
// and a wave's first beat leaves one cycle after it reaches the pin registers.
module wave_assembler (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out,

  input          drain0_request,
  input          drain0_loaded,
  input          drain0_partial,
  input  [9:0]   drain0_shader,
  input  [3:0]   drain0_count,
  output         drain0_grant,
  input          drain0_valid,
  input          drain0_first,
  input          drain0_last,
  input  [511:0] drain0_data,
  input          drain0_flush,

  input          drain1_request,
  input          drain1_loaded,
  input          drain1_partial,
  input  [9:0]   drain1_shader,
  input  [3:0]   drain1_count,
  output         drain1_grant,
  input          drain1_valid,
  input          drain1_first,
  input          drain1_last,
  input  [511:0] drain1_data,
  input          drain1_flush,

  input          drain2_request,
  input          drain2_loaded,
  input          drain2_partial,
  input  [9:0]   drain2_shader,
  input  [3:0]   drain2_count,
  output         drain2_grant,
  input          drain2_valid,
  input          drain2_first,
  input          drain2_last,
  input  [511:0] drain2_data,
  input          drain2_flush,

  input          drain3_request,
  input          drain3_loaded,
  input          drain3_partial,
  input  [9:0]   drain3_shader,
  input  [3:0]   drain3_count,
  output         drain3_grant,
  input          drain3_valid,
  input          drain3_first,
  input          drain3_last,
  input  [511:0] drain3_data,
  input          drain3_flush,

  output         wave_valid,
  output         wave_first,
  output         wave_last,
  output [511:0] wave_data,
  output [63:0]  wave_header,
  input          wave_credit,

  input  [7:0]   cfg_merge_timeout,
  output         flush_done,
  output [31:0]  count_waves,
  output [31:0]  count_partials,
  output [31:0]  count_merges
);

  assign scan_out = 24'd0;

  // Pin registers, control
  reg  [3:0]  request_q;
  reg  [3:0]  loaded_q;
  reg  [3:0]  partial_q;
  reg  [3:0]  valid_q;
  reg  [3:0]  first_q;
  reg  [3:0]  last_q;
  reg  [3:0]  flush_q;
  reg         credit_q;
  reg  [39:0] shader_q;
  reg  [15:0] count_q;
  reg  [7:0]  timeout_q;

  wire [3:0] valid_in = {drain3_valid, drain2_valid, drain1_valid, drain0_valid};

  // Our reset is released three edges after the block's rst_n, by the top's
  // synchronizer and reset register. We drop credit pulses for our first four
  // edges out of reset, so counting starts at the eighth edge after rst_n.
  reg  [3:0] credit_armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_armed <= 4'b0000;
    end else begin
      credit_armed <= {credit_armed[2:0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 4'b0000;
      loaded_q <= 4'b0000;
      partial_q <= 4'b0000;
      valid_q <= 4'b0000;
      first_q <= 4'b0000;
      last_q <= 4'b0000;
      flush_q <= 4'b0000;
      credit_q <= 1'b0;
    end else begin
      request_q <= {drain3_request, drain2_request, drain1_request, drain0_request};
      loaded_q <= {drain3_loaded, drain2_loaded, drain1_loaded, drain0_loaded};
      partial_q <= {drain3_partial, drain2_partial, drain1_partial, drain0_partial};
      valid_q <= valid_in;
      first_q <= {drain3_first, drain2_first, drain1_first, drain0_first};
      last_q <= {drain3_last, drain2_last, drain1_last, drain0_last};
      flush_q <= {drain3_flush, drain2_flush, drain1_flush, drain0_flush};
      credit_q <= wave_credit & credit_armed[3];
    end
  end

  always @(posedge clk) begin
    shader_q <= {drain3_shader, drain2_shader, drain1_shader, drain0_shader};
    count_q <= {drain3_count, drain2_count, drain1_count, drain0_count};
    timeout_q <= cfg_merge_timeout;
  end

  // Pin registers, beats
  wire [2047:0] data_in = {drain3_data, drain2_data, drain1_data, drain0_data};
  wire [2047:0] data_q;
  genvar gn;
  generate
    for (gn = 0; gn < 4; gn = gn + 1) begin : g_pin
      wire         beat_clock;
      reg  [511:0] beat;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_in[gn] | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      always @(posedge beat_clock)
        beat <= data_in[512*gn +: 512];

      assign data_q[512*gn +: 512] = beat;
    end
  endgenerate

  // Scheduler
  wire [3:0]   grant;
  wire         merge_ready;
  wire         merge_accept;
  wire         merge_candidate;
  wire [3:0]   merge_slice;
  wire         send_ready;
  wire [20:0]  send_header;
  wire         send_launch;
  wire         merge_read_start;
  wire         flush_pending;
  wire         flush_mark;
  wire [20:0]  skid_header;
  wire         skid_read_launch;
  wire         skid_read_start;
  wire         skid_write;
  wire [3:0]   select_slice;
  wire         select_skid;
  wire         select_merge;
  wire         east_load;
  wire         first_beat;
  wire         last_beat;
  wire [20:0]  beat_header;
  wire [511:0] beat_data;
  wire [511:0] merge_data;
  wire [511:0] skid_data;

  drain_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (request_q),
    .loaded           (loaded_q),
    .partial          (partial_q),
    .shader           (shader_q),
    .slice_valid      (valid_q),
    .slice_first      (first_q),
    .slice_last       (last_q),
    .flush            (flush_q),
    .credit           (credit_q),
    .grant            (grant),
    .merge_ready      (merge_ready),
    .merge_accept     (merge_accept),
    .merge_candidate  (merge_candidate),
    .merge_slice      (merge_slice),
    .send_ready       (send_ready),
    .send_header      (send_header),
    .send_launch      (send_launch),
    .merge_read_start (merge_read_start),
    .flush_pending    (flush_pending),
    .flush_mark       (flush_mark),
    .flush_done       (flush_done),
    .skid_header      (skid_header),
    .skid_read_launch (skid_read_launch),
    .skid_read_start  (skid_read_start),
    .skid_write       (skid_write),
    .departed         (count_waves[4:0]),
    .select_slice     (select_slice),
    .select_skid      (select_skid),
    .select_merge     (select_merge),
    .east_load        (east_load),
    .first_beat       (first_beat),
    .last_beat        (last_beat),
    .beat_header      (beat_header)
  );

  assign drain0_grant = grant[0];
  assign drain1_grant = grant[1];
  assign drain2_grant = grant[2];
  assign drain3_grant = grant[3];

  // Merge buffer
  merge_buffer u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .timeout          (timeout_q),
    .candidate        (merge_candidate),
    .candidate_slice  (merge_slice),
    .shader           (shader_q),
    .count            (count_q),
    .accept           (merge_accept),
    .ready            (merge_ready),
    .slice_valid      (valid_q),
    .slice_last       (last_q),
    .slice_data       (data_q),
    .flush_mark       (flush_mark),
    .flush_pending    (flush_pending),
    .send_ready       (send_ready),
    .send_header      (send_header),
    .send_launch      (send_launch),
    .read_start       (merge_read_start),
    .read_data        (merge_data)
  );

  // Skid buffer
  skid_buffer u_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (skid_write),
    .write_first  (first_beat),
    .write_header (beat_header),
    .write_data   (beat_data),
    .read_launch  (skid_read_launch),
    .read_header  (skid_header),
    .read_start   (skid_read_start),
    .read_data    (skid_data)
  );

  // East output
  east_output u_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .select_slice   (select_slice),
    .select_skid    (select_skid),
    .select_merge   (select_merge),
    .slice_data     (data_q),
    .skid_data      (skid_data),
    .merge_data     (merge_data),
    .beat_data      (beat_data),
    .load           (east_load),
    .first          (first_beat),
    .last           (last_beat),
    .header         (beat_header),
    .wave_valid     (wave_valid),
    .wave_first     (wave_first),
    .wave_last      (wave_last),
    .wave_data      (wave_data),
    .wave_header    (wave_header),
    .count_waves    (count_waves),
    .count_partials (count_partials),
    .count_merges   (count_merges)
  );

endmodule
