// Transfers between the hclk register block and the clk core.
// The configuration goes to clk, and the counters come back, each by a
// four-phase request and acknowledge with the data held in registers of the
// sending side until the acknowledge. The receiving side copies the data when
// its synchronized request rises, and only the handshake lines, the core reset
// state and the flush busy level pass through synchronizers.
module config_crossing (
  input              hclk,
  input              hresetn,
  input              scan_en,
  input      [25:0]  hash_value,
  input      [15:0]  timeout_value,
  input              config_write,
  input              flush_write,
  input              snapshot_write,
  output             config_hold,
  output             config_in_flight,
  output             snapshot_done,
  output             snapshot_in_flight,
  output             flush_busy,
  output             core_in_reset,
  output reg [31:0]  quads_copy,
  output reg [31:0]  waves_copy,
  output reg [31:0]  partials_copy,
  output reg [31:0]  merges_copy,
  output reg [23:0]  complete_copy,
  input              clk,
  input              reset_n,
  input              core_flush_busy,
  input      [31:0]  quad_count,
  input      [31:0]  wave_count,
  input      [31:0]  partial_count,
  input      [31:0]  merge_count,
  input      [23:0]  complete_count,
  output reg [25:0]  cfg_hash,
  output reg [7:0]   cfg_slice_timeout,
  output reg [7:0]   cfg_merge_timeout,
  output reg         flush_request
);

  // hclk side
  reg          config_request;
  reg          config_release;
  reg  [1:0]   config_settle;
  reg          config_pending;
  reg          flush_pending;
  reg          flush_watch;
  reg  [25:0]  transfer_hash;
  reg  [15:0]  transfer_timeout;
  reg          transfer_flush;
  reg          snapshot_request;
  reg          snapshot_release;
  reg  [1:0]   snapshot_settle;
  reg          snapshot_wanted;

  wire         config_acknowledge;
  wire         snapshot_acknowledge;
  wire         core_reset_n_hclk;
  wire         core_flush_busy_hclk;
  wire         config_start;
  wire         config_end;
  wire         snapshot_start;
  wire         snapshot_capture;
  wire         snapshot_clear;
  wire         transfer_clock;
  wire         copy_clock;

  // clk side
  reg          config_armed;
  reg          config_acknowledge_clk;
  reg          snapshot_armed;
  reg          snapshot_acknowledge_clk;
  reg  [31:0]  held_quads;
  reg  [31:0]  held_waves;
  reg  [31:0]  held_partials;
  reg  [31:0]  held_merges;
  reg  [23:0]  held_complete;

  wire         config_request_clk;
  wire         snapshot_request_clk;
  wire         config_copy;
  wire         snapshot_copy;
  wire         cfg_clock;
  wire         held_clock;

  // Synchronizers
  synchronizer u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_clk)
  );

  synchronizer u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_clk)
  );

  synchronizer u_config_acknowledge_sync (
    .clk (hclk),
    .d   (config_acknowledge_clk),
    .q   (config_acknowledge)
  );

  synchronizer u_snapshot_acknowledge_sync (
    .clk (hclk),
    .d   (snapshot_acknowledge_clk),
    .q   (snapshot_acknowledge)
  );

  synchronizer u_core_reset_sync (
    .clk (hclk),
    .d   (reset_n),
    .q   (core_reset_n_hclk)
  );

  synchronizer u_flush_busy_sync (
    .clk (hclk),
    .d   (core_flush_busy),
    .q   (core_flush_busy_hclk)
  );

  assign core_in_reset = ~core_reset_n_hclk;

  // Configuration sender
  // A request cut short by hresetn may still be acknowledged by clk after the
  // reset, so we wait for the acknowledge to stay low for a few cycles before
  // the first request. A core reset needs no such wait, because the clk side
  // then ignores a request that was already high.
  assign config_start = ~config_request & ~config_release & config_pending & (config_settle == 2'd0)
                        & ~config_acknowledge & ~core_in_reset;
  assign config_end = config_request & (config_acknowledge | core_in_reset);
  assign config_hold = config_start | (config_request & ~config_end);
  assign config_in_flight = config_pending | config_request | config_release;

  always @(posedge hclk) begin
    if (!hresetn) begin
      config_request <= 1'b0;
      config_release <= 1'b0;
      config_settle <= 2'd3;
      config_pending <= 1'b1;
    end else begin
      config_request <= config_hold;
      config_release <= config_end | (config_release & config_acknowledge);
      if (config_settle != 2'd0) begin
        config_settle <= config_acknowledge ? 2'd3 : config_settle - 2'd1;
      end
      config_pending <= core_in_reset | config_write | flush_write | (config_pending & ~config_start);
    end
  end

  // The held data must not move while clk may still copy it, so neither
  // reset opens this gate or the one of the held counters.
  clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (transfer_clock)
  );

  always @(posedge transfer_clock) begin
    transfer_hash <= hash_value;
    transfer_timeout <= timeout_value;
    transfer_flush <= flush_pending;
  end

  // Flush state seen from hclk
  // After hresetn we stop reporting a flush that is still running in the core
  // until the register block sends a flush of its own.
  assign flush_busy = ~core_in_reset
                      & (flush_pending
                         | ((config_request | config_release) & transfer_flush)
                         | (flush_watch & core_flush_busy_hclk));

  always @(posedge hclk) begin
    if (!hresetn) begin
      flush_pending <= 1'b0;
      flush_watch <= 1'b0;
    end else begin
      flush_pending <= ~core_in_reset & (flush_write | (flush_pending & ~config_start));
      flush_watch <= ~core_in_reset & (flush_watch | (config_start & flush_pending));
    end
  end

  // Snapshot sender, with the same wait after hresetn
  assign snapshot_start = ~snapshot_request & ~snapshot_release & snapshot_wanted & (snapshot_settle == 2'd0)
                          & ~snapshot_acknowledge & ~core_in_reset;
  assign snapshot_capture = snapshot_request & snapshot_acknowledge & ~core_in_reset;
  assign snapshot_clear = (snapshot_write | snapshot_wanted) & core_in_reset;
  assign snapshot_done = snapshot_capture | (snapshot_wanted & core_in_reset);
  assign snapshot_in_flight = snapshot_wanted | snapshot_request | snapshot_release;

  always @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_request <= 1'b0;
      snapshot_release <= 1'b0;
      snapshot_settle <= 2'd3;
      snapshot_wanted <= 1'b0;
    end else begin
      snapshot_request <= snapshot_start | (snapshot_request & ~snapshot_acknowledge & ~core_in_reset);
      snapshot_release <= (snapshot_request & (snapshot_acknowledge | core_in_reset))
                          | (snapshot_release & snapshot_acknowledge);
      if (snapshot_settle != 2'd0) begin
        snapshot_settle <= snapshot_acknowledge ? 2'd3 : snapshot_settle - 2'd1;
      end
      snapshot_wanted <= ~core_in_reset & (snapshot_write | (snapshot_wanted & ~snapshot_capture));
    end
  end

  // Counter copies, read as QUADS to COMPLETE
  clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (snapshot_capture | snapshot_clear | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always @(posedge copy_clock) begin
    if (!hresetn || snapshot_clear) begin
      quads_copy <= 32'd0;
      waves_copy <= 32'd0;
      partials_copy <= 32'd0;
      merges_copy <= 32'd0;
      complete_copy <= 24'd0;
    end else begin
      quads_copy <= held_quads;
      waves_copy <= held_waves;
      partials_copy <= held_partials;
      merges_copy <= held_merges;
      complete_copy <= held_complete;
    end
  end

  // Configuration receiver
  // A request is taken only on a rise seen after reset, so one left high from
  // before a core reset is ignored.
  assign config_copy = config_request_clk & config_armed;

  always @(posedge clk) begin
    if (!reset_n) begin
      config_armed <= 1'b0;
      config_acknowledge_clk <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      config_armed <= ~config_request_clk;
      config_acknowledge_clk <= config_request_clk & (config_acknowledge_clk | config_armed);
      flush_request <= config_copy & transfer_flush;
    end
  end

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (config_copy | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clock)
  );

  always @(posedge cfg_clock) begin
    if (!reset_n) begin
      cfg_hash <= 26'h000_3FFF;
      cfg_slice_timeout <= 8'h10;
      cfg_merge_timeout <= 8'h20;
    end else begin
      cfg_hash <= transfer_hash;
      cfg_slice_timeout <= transfer_timeout[7:0];
      cfg_merge_timeout <= transfer_timeout[15:8];
    end
  end

  // Snapshot receiver
  assign snapshot_copy = snapshot_request_clk & snapshot_armed;

  always @(posedge clk) begin
    if (!reset_n) begin
      snapshot_armed <= 1'b0;
      snapshot_acknowledge_clk <= 1'b0;
    end else begin
      snapshot_armed <= ~snapshot_request_clk;
      snapshot_acknowledge_clk <= snapshot_request_clk & (snapshot_acknowledge_clk | snapshot_armed);
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (snapshot_copy),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always @(posedge held_clock) begin
    held_quads <= quad_count;
    held_waves <= wave_count;
    held_partials <= partial_count;
    held_merges <= merge_count;
    held_complete <= complete_count;
  end

endmodule
