// Landing buffer: 128 beats, bits 255:0 at the west end and 511:256 at the east end

module ffm_landing_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         write_valid_west,
  input  logic [6:0]   write_addr_west,
  input  logic         write_valid_east,
  input  logic [6:0]   write_addr_east,
  input  logic         read_valid_west,
  input  logic [6:0]   read_addr_west,
  input  logic         read_valid_east,
  input  logic [6:0]   read_addr_east,
  output logic [511:0] read_data
);

  ffm_landing_half u_west (
    .clk         (clk),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data[255:0]),
    .write_valid (write_valid_west),
    .write_addr  (write_addr_west),
    .read_valid  (read_valid_west),
    .read_addr   (read_addr_west),
    .read_data   (read_data[255:0])
  );

  ffm_landing_half u_east (
    .clk         (clk),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data[511:256]),
    .write_valid (write_valid_east),
    .write_addr  (write_addr_east),
    .read_valid  (read_valid_east),
    .read_addr   (read_addr_east),
    .read_data   (read_data[511:256])
  );

endmodule
