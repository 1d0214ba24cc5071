// AHB-Lite slave and register file on hclk.
// Every response output is a register, so the response of a data phase is
// decided at the edge that takes its address phase and updated during wait
// states. Writes take effect at the end of their data phase, and a read that
// directly follows a write sees the written value.
module ahb_registers (
  input              hclk,
  input              hresetn,
  input              scan_en,
  input              ahb_hsel,
  input      [11:0]  ahb_haddr,
  input      [1:0]   ahb_htrans,
  input              ahb_hwrite,
  input      [2:0]   ahb_hsize,
  input      [31:0]  ahb_hwdata,
  input              ahb_hready,
  output reg [31:0]  ahb_hrdata,
  output reg         ahb_hreadyout,
  output reg         ahb_hresp,
  output reg [25:0]  hash_value,
  output reg [15:0]  timeout_value,
  output             config_write,
  output             flush_write,
  output             snapshot_write,
  input              config_hold,
  input              config_in_flight,
  input              snapshot_done,
  input              snapshot_in_flight,
  input              flush_busy,
  input              core_in_reset,
  input      [31:0]  quads_copy,
  input      [31:0]  waves_copy,
  input      [31:0]  partials_copy,
  input      [31:0]  merges_copy,
  input      [23:0]  complete_copy
);

  localparam [9:0] WORD_HASH     = 10'h000;
  localparam [9:0] WORD_TIMEOUT  = 10'h001;
  localparam [9:0] WORD_FLUSH    = 10'h002;
  localparam [9:0] WORD_STATUS   = 10'h003;
  localparam [9:0] WORD_SNAPSHOT = 10'h004;
  localparam [9:0] WORD_QUADS    = 10'h008;
  localparam [9:0] WORD_WAVES    = 10'h009;
  localparam [9:0] WORD_PARTIALS = 10'h00A;
  localparam [9:0] WORD_MERGES   = 10'h00B;
  localparam [9:0] WORD_COMPLETE = 10'h00C;

  reg          phase_hash;
  reg          phase_timeout;
  reg          phase_flush;
  reg          phase_flush_check;
  reg          phase_snapshot;

  wire         address_phase;
  wire         address_error;
  wire [9:0]   word;
  wire         write_access;
  wire         read_access;
  wire         access_config;
  wire         access_flush;
  wire         access_snapshot;
  wire         address_wait;
  wire         write_hash;
  wire         write_timeout;
  wire [25:0]  hash_next;
  wire [15:0]  timeout_next;
  wire [31:0]  read_value;
  wire         busy_view;
  wire         in_flight_view;
  wire         hash_clock;
  wire         timeout_clock;

  // Address phase
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign word = ahb_haddr[11:2];
  assign write_access = address_phase & ~address_error & ahb_hwrite;
  assign read_access = address_phase & ~address_error & ~ahb_hwrite;
  assign access_config = write_access & ((word == WORD_HASH) | (word == WORD_TIMEOUT));
  assign access_flush = write_access & (word == WORD_FLUSH);
  assign access_snapshot = write_access & (word == WORD_SNAPSHOT);

  // A FLUSH write while the core is in reset waits one cycle for its data,
  // because a write of 1 then gets ERROR and hresp is a register.
  assign address_wait = (access_config & config_hold)
                        | (access_flush & core_in_reset)
                        | (access_snapshot & ~core_in_reset);

  // Writes at the end of the data phase
  assign write_hash = phase_hash & ahb_hreadyout;
  assign write_timeout = phase_timeout & ahb_hreadyout;
  assign config_write = write_hash | write_timeout;
  assign flush_write = phase_flush & ahb_hreadyout & ahb_hwdata[0] & ~core_in_reset;
  assign snapshot_write = access_snapshot;

  assign hash_next = write_hash ? ahb_hwdata[25:0] : hash_value;
  assign timeout_next = write_timeout ? {ahb_hwdata[23:16], ahb_hwdata[7:0]} : timeout_value;

  // Register file
  clock_gate u_hash_gate (
    .clk         (hclk),
    .enable      (write_hash | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (hash_clock)
  );

  clock_gate u_timeout_gate (
    .clk         (hclk),
    .enable      (write_timeout | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (timeout_clock)
  );

  always @(posedge hash_clock) begin
    if (!hresetn) begin
      hash_value <= 26'h000_3FFF;
    end else begin
      hash_value <= ahb_hwdata[25:0];
    end
  end

  always @(posedge timeout_clock) begin
    if (!hresetn) begin
      timeout_value <= 16'h2010;
    end else begin
      timeout_value <= {ahb_hwdata[23:16], ahb_hwdata[7:0]};
    end
  end

  // Read data
  assign busy_view = flush_busy | flush_write;
  assign in_flight_view = config_in_flight | config_write | flush_write;

  assign read_value = ({32{word == WORD_HASH}} & {6'd0, hash_next})
                      | ({32{word == WORD_TIMEOUT}} & {8'd0, timeout_next[15:8], 8'd0, timeout_next[7:0]})
                      | ({32{word == WORD_FLUSH}} & {31'd0, busy_view})
                      | ({32{word == WORD_STATUS}} & {28'd0, snapshot_in_flight, in_flight_view, core_in_reset, busy_view})
                      | ({32{word == WORD_QUADS}} & quads_copy)
                      | ({32{word == WORD_WAVES}} & waves_copy)
                      | ({32{word == WORD_PARTIALS}} & partials_copy)
                      | ({32{word == WORD_MERGES}} & merges_copy)
                      | ({32{word == WORD_COMPLETE}} & {2'd0, complete_copy[23:18], 2'd0, complete_copy[17:12],
                                                        2'd0, complete_copy[11:6], 2'd0, complete_copy[5:0]});

  // Data phase and response
  always @(posedge hclk) begin
    if (!hresetn) begin
      phase_hash <= 1'b0;
      phase_timeout <= 1'b0;
      phase_flush <= 1'b0;
      phase_flush_check <= 1'b0;
      phase_snapshot <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else if (ahb_hreadyout) begin
      phase_hash <= write_access & (word == WORD_HASH);
      phase_timeout <= write_access & (word == WORD_TIMEOUT);
      phase_flush <= access_flush & ~core_in_reset;
      phase_flush_check <= access_flush & core_in_reset;
      phase_snapshot <= access_snapshot & ~core_in_reset;
      ahb_hreadyout <= ~(address_phase & address_error) & ~address_wait;
      ahb_hresp <= address_phase & address_error;
      ahb_hrdata <= read_access ? read_value : 32'd0;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (phase_flush_check) begin
      phase_flush_check <= 1'b0;
      phase_flush <= ~(core_in_reset & ahb_hwdata[0]);
      ahb_hreadyout <= ~(core_in_reset & ahb_hwdata[0]);
      ahb_hresp <= core_in_reset & ahb_hwdata[0];
    end else if (phase_snapshot) begin
      ahb_hreadyout <= snapshot_done;
    end else begin
      ahb_hreadyout <= ~config_hold;
    end
  end

endmodule
