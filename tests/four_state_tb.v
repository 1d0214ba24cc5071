// Four-state reset check of the top: every variable starts unknown
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real HCLK_PERIOD = 2.0;
  localparam real RST_N_LENGTH = (8 * CLK_PERIOD > 4 * HCLK_PERIOD) ? 8 * CLK_PERIOD : 4 * HCLK_PERIOD;
  localparam real HRESETN_LENGTH = 2 * HCLK_PERIOD;
  localparam integer CHECKED_CYCLES = 600;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  wire rast_ready;
  wire ray_ready;
  wire wave_valid;
  wire wave_first;
  wire wave_last;
  wire [511:0] wave_data;
  wire [63:0] wave_header;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [81:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  wave_merger dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rast_valid    (1'b0),
    .rast_ready    (rast_ready),
    .rast_quad     (262'd0),
    .ray_valid     (1'b0),
    .ray_ready     (ray_ready),
    .ray_quad      (262'd0),
    .wave_valid    (wave_valid),
    .wave_first    (wave_first),
    .wave_last     (wave_last),
    .wave_data     (wave_data),
    .wave_header   (wave_header),
    .wave_credit   (1'b0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (82'd0),
    .scan_out      (scan_out)
  );

  // Resets at their minimum lengths, except one named by +omit_reset
  reg [8*16-1:0] omitted;
  initial begin
    if (!$value$plusargs("omit_reset=%s", omitted)) begin
      omitted = "none";
    end
    if (omitted == "rst_n") begin
      rst_n = 1'b1;
    end
    if (omitted == "hresetn") begin
      hresetn = 1'b1;
    end
    #(HRESETN_LENGTH) hresetn = 1'b1;
    #(RST_N_LENGTH - HRESETN_LENGTH) rst_n = 1'b1;
  end

  // Control outputs, sampled just after every edge of either clock
  wire [6:0] controls = {rast_ready, ray_ready, wave_valid, wave_first, wave_last,
                         ahb_hreadyout, ahb_hresp};

  // Control outputs of the partitions, at their own boundary inside the top
  wire [23:0] slice_controls = {
    dut.u_slice_0.in_credit, dut.u_slice_0.drain_request, dut.u_slice_0.drain_valid,
    dut.u_slice_0.drain_first, dut.u_slice_0.drain_last, dut.u_slice_0.drain_flush,
    dut.u_slice_1.in_credit, dut.u_slice_1.drain_request, dut.u_slice_1.drain_valid,
    dut.u_slice_1.drain_first, dut.u_slice_1.drain_last, dut.u_slice_1.drain_flush,
    dut.u_slice_2.in_credit, dut.u_slice_2.drain_request, dut.u_slice_2.drain_valid,
    dut.u_slice_2.drain_first, dut.u_slice_2.drain_last, dut.u_slice_2.drain_flush,
    dut.u_slice_3.in_credit, dut.u_slice_3.drain_request, dut.u_slice_3.drain_valid,
    dut.u_slice_3.drain_first, dut.u_slice_3.drain_last, dut.u_slice_3.drain_flush};
  wire [7:0] assembler_controls = {
    dut.u_assembler.drain0_grant, dut.u_assembler.drain1_grant,
    dut.u_assembler.drain2_grant, dut.u_assembler.drain3_grant,
    dut.u_assembler.wave_valid, dut.u_assembler.wave_first, dut.u_assembler.wave_last,
    dut.u_assembler.flush_done};

  reg checking = 1'b0;
  integer unknowns = 0;
  integer samples = 0;

  task sample;
    begin
      samples = samples + 1;
      if (^{controls, slice_controls, assembler_controls} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $display("UNKNOWN at %0t ps: rast_ready=%b ray_ready=%b wave_valid=%b wave_first=%b wave_last=%b ahb_hreadyout=%b ahb_hresp=%b",
            $time, rast_ready, ray_ready, wave_valid, wave_first, wave_last, ahb_hreadyout, ahb_hresp);
          $display("        slices (in_credit, drain_request, drain_valid, drain_first, drain_last, drain_flush from u_slice_0 on)=%b assembler (drain0..3_grant, wave_valid, wave_first, wave_last, flush_done)=%b",
            slice_controls, assembler_controls);
        end
      end
    end
  endtask

  always @(clk or hclk) begin
    if (checking) begin
      #0.01 sample;
    end
  end

  // Checks start on the first clk edge after rst_n rises, by which both resets have acted
  integer cycle;
  initial begin
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    @(posedge clk);
    checking = 1'b1;
    for (cycle = 0; cycle < CHECKED_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
    end
    checking = 1'b0;
    #0.1;
    if (unknowns == 0 && samples > 0) begin
      $display("PASS four-state: control outputs of the top and the partitions known in %0d samples over %0d clk cycles after reset (omitted reset: %0s)",
        samples, CHECKED_CYCLES, omitted);
    end else begin
      $display("FAIL four-state: %0d of %0d samples with an unknown control output (omitted reset: %0s)",
        unknowns, samples, omitted);
    end
    $finish;
  end

endmodule
