// Sorter slice banks and read register
module bank_array (
  input               clk,
  input               rst_n,
  input               scan_en,
  input  [3:0]        bank_enable,
  input  [3:0]        bank_write,
  input  [5:0]        write_word,
  input  [5:0]        read_word,
  input  [255:0]      write_data,
  input               read_go,
  output reg [1023:0] read_register
);

  wire [255:0] bank_data_0;
  wire [255:0] bank_data_1;
  wire [255:0] bank_data_2;
  wire [255:0] bank_data_3;

  // Banks
  sram_64x256 u_bank_0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_write[0] ? write_word : read_word),
    .write_data   (write_data),
    .read_data    (bank_data_0)
  );

  sram_64x256 u_bank_1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_write[1] ? write_word : read_word),
    .write_data   (write_data),
    .read_data    (bank_data_1)
  );

  sram_64x256 u_bank_2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_write[2] ? write_word : read_word),
    .write_data   (write_data),
    .read_data    (bank_data_2)
  );

  sram_64x256 u_bank_3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_write[3] ? write_word : read_word),
    .write_data   (write_data),
    .read_data    (bank_data_3)
  );

  // Read register
  reg  read_pending;
  wire register_clock;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
    end
  end

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (read_pending | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  always @(posedge register_clock) begin
    read_register <= {bank_data_3, bank_data_2, bank_data_1, bank_data_0};
  end

endmodule
