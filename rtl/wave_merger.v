// Pixel wave merger, top level.
// Quads from the raster and ray lanes pass a two-entry skid each and are
// hashed to one of four sorter slices, which bucket them by shader and tile.
// The assembler drains the slices into 32-lane waves on the east port. The
// AHB register block on hclk configures the core and reads its counters.
module wave_merger (
  input          clk,
  input          rst_n,
  input          rast_valid,
  output         rast_ready,
  input  [261:0] rast_quad,
  input          ray_valid,
  output         ray_ready,
  input  [261:0] ray_quad,
  output         wave_valid,
  output         wave_first,
  output         wave_last,
  output [511:0] wave_data,
  output [63:0]  wave_header,
  input          wave_credit,
  input          hclk,
  input          hresetn,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output [31:0]  ahb_hrdata,
  output         ahb_hreadyout,
  output         ahb_hresp,
  input          scan_en,
  input          scan_mode,
  input  [81:0]  scan_in,
  output [81:0]  scan_out
);

  // Core reset
  wire          core_reset_sync_n;
  reg           core_reset_n;
  reg  [3:0]    slice_reset_n;
  reg           assembler_reset_n;
  reg  [2:0]    west_open;
  wire          lane_open;

  genvar        slice;

  // West lanes
  wire          rast_head_quad;
  wire          rast_head_marker;
  wire [261:0]  rast_head;
  wire [67:0]   rast_entry_keys;
  wire          rast_read_pointer;
  wire          rast_accepted;
  wire          rast_take;
  wire          ray_head_quad;
  wire          ray_head_marker;
  wire [261:0]  ray_head;
  wire [67:0]   ray_entry_keys;
  wire          ray_read_pointer;
  wire          ray_accepted;
  wire          ray_take;

  // Distribution to the slices
  wire [3:0]    in_rast_valid;
  wire          in_rast_marker;
  wire [261:0]  in_rast_quad;
  wire [3:0]    in_ray_valid;
  wire          in_ray_marker;
  wire [261:0]  in_ray_quad;
  wire [3:0]    in_credit;
  wire [31:0]   quad_count;

  // Drain buses, slice n at the n-th field
  wire [3:0]    drain_request;
  wire [3:0]    drain_loaded;
  wire [3:0]    drain_partial;
  wire [39:0]   drain_shader;
  wire [15:0]   drain_count;
  wire [3:0]    drain_grant;
  wire [3:0]    drain_valid;
  wire [3:0]    drain_first;
  wire [3:0]    drain_last;
  wire [2047:0] drain_data;
  wire [3:0]    drain_flush;
  wire [23:0]   count_complete;

  // Assembler status
  wire          flush_done;
  wire [31:0]   count_waves;
  wire [31:0]   count_partials;
  wire [31:0]   count_merges;
  wire [63:0]   assembler_header;

  // The header's bits 63 to 21 are zero. They are tied here rather than
  // taken from the assembler, whose timing view gives its constant outputs
  // no arc, so that the top's ports are constants and not untimed outputs.
  assign wave_header = {43'd0, assembler_header[20:0]};

  // Configuration and flush
  wire [25:0]   cfg_hash;
  wire [7:0]    cfg_slice_timeout;
  wire [7:0]    cfg_merge_timeout;
  wire          flush_request;
  wire          flush_start;
  wire          flush_busy_core;

  // Register block
  wire [25:0]   hash_value;
  wire [15:0]   timeout_value;
  wire          config_write;
  wire          flush_write;
  wire          snapshot_write;
  wire          config_hold;
  wire          config_in_flight;
  wire          snapshot_done;
  wire          snapshot_in_flight;
  wire          flush_busy;
  wire          core_in_reset;
  wire [31:0]   quads_copy;
  wire [31:0]   waves_copy;
  wire [31:0]   partials_copy;
  wire [31:0]   merges_copy;
  wire [23:0]   complete_copy;

  // The top's own chains are stitched after synthesis
  assign scan_out[9:0] = 10'd0;

  // Core reset, registered once more for each partition and the top
  reset_synchronizer u_reset_synchronizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_sync_n)
  );

  // Synthesis would merge these equal registers into one, so each is kept.
  // Every partition then has a reset register of its own, placed near it.
  (* keep *)
  always @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  (* keep *)
  always @(posedge clk) begin
    assembler_reset_n <= core_reset_sync_n;
  end

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_reset
      (* keep *)
      always @(posedge clk) begin
        slice_reset_n[slice] <= core_reset_sync_n;
      end
    end
  endgenerate

  // West lanes open
  // The partitions take quads and credits from the eighth edge after rst_n
  // rises, so the lanes stay closed for three edges after the top's reset.
  always @(posedge clk) begin
    if (!core_reset_n) begin
      west_open <= 3'd0;
    end else begin
      west_open <= {west_open[1:0], 1'b1};
    end
  end

  // The skids reset one edge after the synchronizer's output falls, so their
  // ready registers take that output as well and are low at that edge.
  assign lane_open = west_open[2] & core_reset_sync_n;

  // West input skids
  input_skid u_rast_skid (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .lane_open    (lane_open),
    .valid        (rast_valid),
    .ready        (rast_ready),
    .quad         (rast_quad),
    .flush_start  (flush_start),
    .take         (rast_take),
    .head_quad    (rast_head_quad),
    .head_marker  (rast_head_marker),
    .head         (rast_head),
    .entry_keys   (rast_entry_keys),
    .read_pointer (rast_read_pointer),
    .accepted     (rast_accepted)
  );

  input_skid u_ray_skid (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .lane_open    (lane_open),
    .valid        (ray_valid),
    .ready        (ray_ready),
    .quad         (ray_quad),
    .flush_start  (flush_start),
    .take         (ray_take),
    .head_quad    (ray_head_quad),
    .head_marker  (ray_head_marker),
    .head         (ray_head),
    .entry_keys   (ray_entry_keys),
    .read_pointer (ray_read_pointer),
    .accepted     (ray_accepted)
  );

  // Hash and distribution
  quad_distributor u_quad_distributor (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .cfg_hash          (cfg_hash),
    .rast_head_quad    (rast_head_quad),
    .rast_head_marker  (rast_head_marker),
    .rast_head         (rast_head),
    .rast_entry_keys   (rast_entry_keys),
    .rast_read_pointer (rast_read_pointer),
    .rast_accepted     (rast_accepted),
    .rast_take         (rast_take),
    .ray_head_quad     (ray_head_quad),
    .ray_head_marker   (ray_head_marker),
    .ray_head          (ray_head),
    .ray_entry_keys    (ray_entry_keys),
    .ray_read_pointer  (ray_read_pointer),
    .ray_accepted      (ray_accepted),
    .ray_take          (ray_take),
    .in_credit         (in_credit),
    .in_rast_valid     (in_rast_valid),
    .in_rast_marker    (in_rast_marker),
    .in_rast_quad      (in_rast_quad),
    .in_ray_valid      (in_ray_valid),
    .in_ray_marker     (in_ray_marker),
    .in_ray_quad       (in_ray_quad),
    .quad_count        (quad_count)
  );

  // Flush
  flush_control u_flush_control (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .flush_start   (flush_start),
    .busy          (flush_busy_core)
  );

  // Clock domain crossing
  config_crossing u_config_crossing (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .hash_value         (hash_value),
    .timeout_value      (timeout_value),
    .config_write       (config_write),
    .flush_write        (flush_write),
    .snapshot_write     (snapshot_write),
    .config_hold        (config_hold),
    .config_in_flight   (config_in_flight),
    .snapshot_done      (snapshot_done),
    .snapshot_in_flight (snapshot_in_flight),
    .flush_busy         (flush_busy),
    .core_in_reset      (core_in_reset),
    .quads_copy         (quads_copy),
    .waves_copy         (waves_copy),
    .partials_copy      (partials_copy),
    .merges_copy        (merges_copy),
    .complete_copy      (complete_copy),
    .clk                (clk),
    .reset_n            (core_reset_n),
    .core_flush_busy    (flush_busy_core),
    .quad_count         (quad_count),
    .wave_count         (count_waves),
    .partial_count      (count_partials),
    .merge_count        (count_merges),
    .complete_count     (count_complete),
    .cfg_hash           (cfg_hash),
    .cfg_slice_timeout  (cfg_slice_timeout),
    .cfg_merge_timeout  (cfg_merge_timeout),
    .flush_request      (flush_request)
  );

  // Register block
  ahb_registers u_ahb_registers (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .hash_value         (hash_value),
    .timeout_value      (timeout_value),
    .config_write       (config_write),
    .flush_write        (flush_write),
    .snapshot_write     (snapshot_write),
    .config_hold        (config_hold),
    .config_in_flight   (config_in_flight),
    .snapshot_done      (snapshot_done),
    .snapshot_in_flight (snapshot_in_flight),
    .flush_busy         (flush_busy),
    .core_in_reset      (core_in_reset),
    .quads_copy         (quads_copy),
    .waves_copy         (waves_copy),
    .partials_copy      (partials_copy),
    .merges_copy        (merges_copy),
    .complete_copy      (complete_copy)
  );

  // Sorter slices, north to south
  sorter_slice u_slice_0 (
    .clk            (clk),
    .rst_n          (slice_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[21:10]),
    .scan_out       (scan_out[21:10]),
    .in_rast_valid  (in_rast_valid[0]),
    .in_rast_marker (in_rast_marker),
    .in_rast_quad   (in_rast_quad),
    .in_ray_valid   (in_ray_valid[0]),
    .in_ray_marker  (in_ray_marker),
    .in_ray_quad    (in_ray_quad),
    .in_credit      (in_credit[0]),
    .cfg_timeout    (cfg_slice_timeout),
    .drain_request  (drain_request[0]),
    .drain_loaded   (drain_loaded[0]),
    .drain_partial  (drain_partial[0]),
    .drain_shader   (drain_shader[9:0]),
    .drain_count    (drain_count[3:0]),
    .drain_grant    (drain_grant[0]),
    .drain_valid    (drain_valid[0]),
    .drain_first    (drain_first[0]),
    .drain_last     (drain_last[0]),
    .drain_data     (drain_data[511:0]),
    .drain_flush    (drain_flush[0]),
    .count_complete (count_complete[5:0])
  );

  sorter_slice u_slice_1 (
    .clk            (clk),
    .rst_n          (slice_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[33:22]),
    .scan_out       (scan_out[33:22]),
    .in_rast_valid  (in_rast_valid[1]),
    .in_rast_marker (in_rast_marker),
    .in_rast_quad   (in_rast_quad),
    .in_ray_valid   (in_ray_valid[1]),
    .in_ray_marker  (in_ray_marker),
    .in_ray_quad    (in_ray_quad),
    .in_credit      (in_credit[1]),
    .cfg_timeout    (cfg_slice_timeout),
    .drain_request  (drain_request[1]),
    .drain_loaded   (drain_loaded[1]),
    .drain_partial  (drain_partial[1]),
    .drain_shader   (drain_shader[19:10]),
    .drain_count    (drain_count[7:4]),
    .drain_grant    (drain_grant[1]),
    .drain_valid    (drain_valid[1]),
    .drain_first    (drain_first[1]),
    .drain_last     (drain_last[1]),
    .drain_data     (drain_data[1023:512]),
    .drain_flush    (drain_flush[1]),
    .count_complete (count_complete[11:6])
  );

  sorter_slice u_slice_2 (
    .clk            (clk),
    .rst_n          (slice_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[45:34]),
    .scan_out       (scan_out[45:34]),
    .in_rast_valid  (in_rast_valid[2]),
    .in_rast_marker (in_rast_marker),
    .in_rast_quad   (in_rast_quad),
    .in_ray_valid   (in_ray_valid[2]),
    .in_ray_marker  (in_ray_marker),
    .in_ray_quad    (in_ray_quad),
    .in_credit      (in_credit[2]),
    .cfg_timeout    (cfg_slice_timeout),
    .drain_request  (drain_request[2]),
    .drain_loaded   (drain_loaded[2]),
    .drain_partial  (drain_partial[2]),
    .drain_shader   (drain_shader[29:20]),
    .drain_count    (drain_count[11:8]),
    .drain_grant    (drain_grant[2]),
    .drain_valid    (drain_valid[2]),
    .drain_first    (drain_first[2]),
    .drain_last     (drain_last[2]),
    .drain_data     (drain_data[1535:1024]),
    .drain_flush    (drain_flush[2]),
    .count_complete (count_complete[17:12])
  );

  sorter_slice u_slice_3 (
    .clk            (clk),
    .rst_n          (slice_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[57:46]),
    .scan_out       (scan_out[57:46]),
    .in_rast_valid  (in_rast_valid[3]),
    .in_rast_marker (in_rast_marker),
    .in_rast_quad   (in_rast_quad),
    .in_ray_valid   (in_ray_valid[3]),
    .in_ray_marker  (in_ray_marker),
    .in_ray_quad    (in_ray_quad),
    .in_credit      (in_credit[3]),
    .cfg_timeout    (cfg_slice_timeout),
    .drain_request  (drain_request[3]),
    .drain_loaded   (drain_loaded[3]),
    .drain_partial  (drain_partial[3]),
    .drain_shader   (drain_shader[39:30]),
    .drain_count    (drain_count[15:12]),
    .drain_grant    (drain_grant[3]),
    .drain_valid    (drain_valid[3]),
    .drain_first    (drain_first[3]),
    .drain_last     (drain_last[3]),
    .drain_data     (drain_data[2047:1536]),
    .drain_flush    (drain_flush[3]),
    .count_complete (count_complete[23:18])
  );

  // Wave assembler
  wave_assembler u_assembler (
    .clk               (clk),
    .rst_n             (assembler_reset_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[81:58]),
    .scan_out          (scan_out[81:58]),
    .drain0_request    (drain_request[0]),
    .drain0_loaded     (drain_loaded[0]),
    .drain0_partial    (drain_partial[0]),
    .drain0_shader     (drain_shader[9:0]),
    .drain0_count      (drain_count[3:0]),
    .drain0_grant      (drain_grant[0]),
    .drain0_valid      (drain_valid[0]),
    .drain0_first      (drain_first[0]),
    .drain0_last       (drain_last[0]),
    .drain0_data       (drain_data[511:0]),
    .drain0_flush      (drain_flush[0]),
    .drain1_request    (drain_request[1]),
    .drain1_loaded     (drain_loaded[1]),
    .drain1_partial    (drain_partial[1]),
    .drain1_shader     (drain_shader[19:10]),
    .drain1_count      (drain_count[7:4]),
    .drain1_grant      (drain_grant[1]),
    .drain1_valid      (drain_valid[1]),
    .drain1_first      (drain_first[1]),
    .drain1_last       (drain_last[1]),
    .drain1_data       (drain_data[1023:512]),
    .drain1_flush      (drain_flush[1]),
    .drain2_request    (drain_request[2]),
    .drain2_loaded     (drain_loaded[2]),
    .drain2_partial    (drain_partial[2]),
    .drain2_shader     (drain_shader[29:20]),
    .drain2_count      (drain_count[11:8]),
    .drain2_grant      (drain_grant[2]),
    .drain2_valid      (drain_valid[2]),
    .drain2_first      (drain_first[2]),
    .drain2_last       (drain_last[2]),
    .drain2_data       (drain_data[1535:1024]),
    .drain2_flush      (drain_flush[2]),
    .drain3_request    (drain_request[3]),
    .drain3_loaded     (drain_loaded[3]),
    .drain3_partial    (drain_partial[3]),
    .drain3_shader     (drain_shader[39:30]),
    .drain3_count      (drain_count[15:12]),
    .drain3_grant      (drain_grant[3]),
    .drain3_valid      (drain_valid[3]),
    .drain3_first      (drain_first[3]),
    .drain3_last       (drain_last[3]),
    .drain3_data       (drain_data[2047:1536]),
    .drain3_flush      (drain_flush[3]),
    .wave_valid        (wave_valid),
    .wave_first        (wave_first),
    .wave_last         (wave_last),
    .wave_data         (wave_data),
    .wave_header       (assembler_header),
    .wave_credit       (wave_credit),
    .cfg_merge_timeout (cfg_merge_timeout),
    .flush_done        (flush_done),
    .count_waves       (count_waves),
    .count_partials    (count_partials),
    .count_merges      (count_merges)
  );

endmodule
