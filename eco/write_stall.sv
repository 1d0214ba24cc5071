// Drain control and bank arbiter of the ECO revision, with the directory's outputs and the grant left free
module write_stall (
  input          clk,
  input          rst_n,
  input  [19:0]  complete_close,
  input          completing,
  input  [4:0]   complete_bucket,
  input  [9:0]   complete_shader,
  input  [19:0]  partial_close,
  input  [19:0]  entry_held,
  input  [199:0] row_shader,
  input  [79:0]  row_count,
  input          flush_point,
  input          write_valid,
  input  [1:0]   write_bank,
  input  [4:0]   write_bucket,
  input          grant_taken
);

  wire         first_half_request;
  wire         second_half_request;
  wire         first_half_go;
  wire         complete_granted;
  wire         write_go;
  wire         read_go;
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [5:0]   count_complete;
  wire         flush_busy;
  wire         free_valid;
  wire [4:0]   free_bucket;
  wire [4:0]   read_bucket;
  wire         read_half;
  wire         drain_request;
  wire         drain_loaded;
  wire         drain_partial;
  wire [9:0]   drain_shader;
  wire [3:0]   drain_count;
  wire         drain_valid;
  wire         drain_first;
  wire         drain_last;
  wire [511:0] drain_data;
  wire         drain_flush;

  drain_control #(
    .BUCKETS (20)
  ) u_drain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .complete_close      (complete_close),
    .completing          (completing),
    .complete_bucket     (complete_bucket),
    .complete_shader     (complete_shader),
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
    .read_register       (1024'd0),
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

  // Reset first
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule

// The drain's gate clocks only the beat data, which no property reads, so a plain clock stands in for the kit's cell.
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  assign gated_clk = clk;

endmodule
