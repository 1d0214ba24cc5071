// Sorter slice partition
//
// Quads enter through the input FIFO, the bucket directory files each into its
// bucket and registers its bank write, and the bank arbiter shares the four
// banks between those writes and the drain's half reads. Drain control hands
// closed buckets to the assembler and sends their beats from the read register.
module sorter_slice #(
  parameter BUCKETS = 20
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [11:0]  scan_in,
  output [11:0]  scan_out,
  input          in_rast_valid,
  input          in_rast_marker,
  input  [261:0] in_rast_quad,
  input          in_ray_valid,
  input          in_ray_marker,
  input  [261:0] in_ray_quad,
  output         in_credit,
  input  [7:0]   cfg_timeout,
  output         drain_request,
  output         drain_loaded,
  output         drain_partial,
  output [9:0]   drain_shader,
  output [3:0]   drain_count,
  input          drain_grant,
  output         drain_valid,
  output         drain_first,
  output         drain_last,
  output [511:0] drain_data,
  output         drain_flush,
  output [5:0]   count_complete
);

  // Chains are stitched in the netlist.
  assign scan_out = 12'd0;

  // Pin registers
  reg [7:0] timeout;
  reg       grant_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      timeout <= 8'd0;
      grant_taken <= 1'b0;
    end else begin
      timeout <= cfg_timeout;
      grant_taken <= drain_grant;
    end
  end

  // Input FIFO
  wire         head_valid;
  wire         head_marker;
  wire         head_source;
  wire [9:0]   head_shader;
  wire [13:0]  head_tile;
  wire [251:0] head_payload;
  wire         head_read;

  slice_input_fifo u_input_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rast_valid   (in_rast_valid),
    .rast_marker  (in_rast_marker),
    .rast_quad    (in_rast_quad),
    .ray_valid    (in_ray_valid),
    .ray_marker   (in_ray_marker),
    .ray_quad     (in_ray_quad),
    .read         (head_read),
    .head_valid   (head_valid),
    .head_marker  (head_marker),
    .head_source  (head_source),
    .head_shader  (head_shader),
    .head_tile    (head_tile),
    .head_payload (head_payload),
    .credit       (in_credit)
  );

  // Directory
  wire                   write_go;
  wire                   write_valid;
  wire [4:0]             write_bucket;
  wire [1:0]             write_bank;
  wire [5:0]             write_word;
  wire [255:0]           write_data;
  wire [BUCKETS-1:0]     complete_close;
  wire [4:0]             hit_bucket;
  wire                   completing;
  wire [BUCKETS-1:0]     partial_close;
  wire [BUCKETS-1:0]     entry_held;
  wire [BUCKETS*10-1:0]  row_shader;
  wire [BUCKETS*4-1:0]   row_count;
  wire                   free_valid;
  wire [4:0]             free_bucket;
  wire                   flush_busy;
  wire                   flush_point;

  bucket_directory #(
    .BUCKETS (BUCKETS)
  ) u_directory (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .timeout        (timeout),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_source    (head_source),
    .head_shader    (head_shader),
    .head_tile      (head_tile),
    .head_payload   (head_payload),
    .head_read      (head_read),
    .write_go       (write_go),
    .write_valid    (write_valid),
    .write_bucket   (write_bucket),
    .write_bank     (write_bank),
    .write_word     (write_word),
    .write_data     (write_data),
    .complete_close (complete_close),
    .hit_bucket     (hit_bucket),
    .completing     (completing),
    .partial_close  (partial_close),
    .entry_held     (entry_held),
    .row_shader     (row_shader),
    .row_count      (row_count),
    .free_valid     (free_valid),
    .free_bucket    (free_bucket),
    .flush_busy     (flush_busy),
    .flush_point    (flush_point)
  );

  // Arbiter
  wire         first_half_request;
  wire         second_half_request;
  wire         first_half_go;
  wire         read_go;
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire         complete_granted;

  bank_arbiter u_arbiter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .first_half_request  (first_half_request),
    .second_half_request (second_half_request),
    .complete_event      (completing),
    .complete_granted    (complete_granted),
    .write_go            (write_go),
    .first_half_go       (first_half_go),
    .read_go             (read_go),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .count_complete      (count_complete)
  );

  // Banks
  wire [4:0]    read_bucket;
  wire          read_half;
  wire [1023:0] read_register;

  bank_array u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .write_word    (write_word),
    .read_word     ({read_bucket, read_half}),
    .write_data    (write_data),
    .read_go       (read_go),
    .read_register (read_register)
  );

  // Drain
  drain_control #(
    .BUCKETS (BUCKETS)
  ) u_drain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .complete_close      (complete_close),
    .completing          (completing),
    .complete_bucket     (hit_bucket),
    .complete_shader     (head_shader),
    .partial_close       (partial_close),
    .entry_held          (entry_held),
    .row_shader          (row_shader),
    .row_count           (row_count),
    .flush_point         (flush_point),
    .flush_busy          (flush_busy),
    .free_valid          (free_valid),
    .free_bucket         (free_bucket),
    .write_valid         (write_valid),
    .write_bucket        (write_bucket),
    .first_half_request  (first_half_request),
    .second_half_request (second_half_request),
    .first_half_go       (first_half_go),
    .read_bucket         (read_bucket),
    .read_half           (read_half),
    .complete_granted    (complete_granted),
    .read_register       (read_register),
    .grant_taken         (grant_taken),
    .drain_request       (drain_request),
    .drain_loaded        (drain_loaded),
    .drain_partial       (drain_partial),
    .drain_shader        (drain_shader),
    .drain_count         (drain_count),
    .drain_valid         (drain_valid),
    .drain_first         (drain_first),
    .drain_last          (drain_last),
    .drain_data          (drain_data),
    .drain_flush         (drain_flush)
  );

endmodule
