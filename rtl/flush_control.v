// Flush sequencing on clk.
// A flush request starts a flush, which puts a marker in both lanes and stays
// busy until the assembler reports the flush done. A request that arrives
// while busy is kept and starts the next flush as soon as the current one is
// done; further requests before that start join it.
module flush_control (
  input      clk,
  input      reset_n,
  input      flush_request,
  input      flush_done,
  output reg flush_start,
  output reg busy
);

  reg  done_registered;
  reg  second_flush;

  wire finishing;
  wire start;

  assign finishing = busy & done_registered;
  assign start = (flush_request & ~busy) | (finishing & (second_flush | flush_request));

  always @(posedge clk) begin
    if (!reset_n) begin
      done_registered <= 1'b0;
      second_flush <= 1'b0;
      flush_start <= 1'b0;
      busy <= 1'b0;
    end else begin
      done_registered <= flush_done;
      second_flush <= busy & ~finishing & (second_flush | flush_request);
      flush_start <= start;
      busy <= start | (busy & ~finishing);
    end
  end

endmodule
