// Sorter slice bank arbiter
//
// A quad write takes one bank and a half read takes all four, so every read
// meets every write. The second half read of a granted bucket always wins. A
// first half read and a write share a priority token that passes to the loser
// of each conflict. The count of complete buckets waiting for a grant is kept
// here as well.
module bank_arbiter (
  input            clk,
  input            rst_n,
  input            write_valid,
  input  [1:0]     write_bank,
  input            first_half_request,
  input            second_half_request,
  input            complete_event,
  input            complete_granted,
  output           write_go,
  output           first_half_go,
  output           read_go,
  output [3:0]     bank_enable,
  output [3:0]     bank_write,
  output reg [5:0] count_complete
);

  // Rotating priority
  reg  read_priority;
  wire conflict = write_valid & first_half_request & !second_half_request;

  assign first_half_go = first_half_request & !second_half_request & (!write_valid | read_priority);
  assign write_go = write_valid & !second_half_request & !(first_half_request & read_priority);
  assign read_go = second_half_request | first_half_go;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_priority <= 1'b0;
    end else if (conflict) begin
      read_priority <= !read_priority;
    end
  end

  // Bank selects
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
      wire written = write_go & (write_bank == bank);

      assign bank_write[bank] = written;
      assign bank_enable[bank] = read_go | written;
    end
  endgenerate

  // Complete buckets waiting
  always @(posedge clk) begin
    if (!rst_n) begin
      count_complete <= 6'd0;
    end else if (complete_event & !complete_granted) begin
      count_complete <= count_complete + 6'd1;
    end else if (complete_granted & !complete_event) begin
      count_complete <= count_complete - 6'd1;
    end
  end

  // Reads are at least two cycles apart, so a write never waits twice running.
  reg write_waited;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_waited <= 1'b0;
    end else begin
      write_waited <= write_valid & !write_go;
    end
  end

  // The checks wait for a first reset, since the registers hold arbitrary
  // values before it in a simulation that fills them at random.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_waited && write_valid && !write_go));
      assert (!(first_half_request && second_half_request));
    end
  end

endmodule
