// Reset synchronizer: asynchronous assertion, release on the second clock edge
module reset_synchronizer (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_n_sync
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift must not be disturbed by the functional reset
  assign rst_n_sync = stage2 | scan_mode;

endmodule
