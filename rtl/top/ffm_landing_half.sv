// One half (256 bits) of the landing buffer: even and odd macros at one end of the spine.
// The write and read commands arrive as this end's own register copies. A write
// takes its bank, and a read of the same bank in that cycle is left to the
// dispatcher to repeat, which it knows from its own copy of both commands. Read
// data is selected between the two banks here, so only 256 bits leave this end.

module ffm_landing_half (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         write_valid,
  input  logic [6:0]   write_addr,
  input  logic         read_valid,
  input  logic [6:0]   read_addr,
  output logic [255:0] read_data
);

  logic         data_clk;
  logic [255:0] write_data;
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [1:0]   bank_ce;
  logic [5:0]   bank0_addr;
  logic [5:0]   bank1_addr;
  logic [255:0] bank0_rdata;
  logic [255:0] bank1_rdata;
  logic [3:0]   read_bank;

  // Write data register beside the macros
  ffm_clock_gate u_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) write_data <= beat_data;

  // Bank arbitration, write first
  assign bank_write[0] = write_valid & !write_addr[0];
  assign bank_write[1] = write_valid & write_addr[0];
  assign bank_read[0]  = read_valid & !read_addr[0] & !bank_write[0];
  assign bank_read[1]  = read_valid & read_addr[0] & !bank_write[1];
  assign bank_ce       = bank_write | bank_read;
  assign bank0_addr    = bank_write[0] ? write_addr[6:1] : read_addr[6:1];
  assign bank1_addr    = bank_write[1] ? write_addr[6:1] : read_addr[6:1];

  ffm_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank0_addr),
    .wdata (write_data),
    .rdata (bank0_rdata)
  );

  ffm_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank1_addr),
    .wdata (write_data),
    .rdata (bank1_rdata)
  );

  // Read data select, one register for each quarter of the word
  for (genvar q = 0; q < 4; q++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) read_bank[q] <= read_addr[0];

    assign read_data[64*q +: 64] = read_bank[q] ? bank1_rdata[64*q +: 64] : bank0_rdata[64*q +: 64];
  end

endmodule
