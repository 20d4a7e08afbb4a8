// Ingress port registers at the west edge and in_ready

module ffm_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         enable,
  input  logic [7:0]   write_ptr,
  input  logic [7:0]   freed_ptr,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  output logic         beat_valid,
  output logic [511:0] beat_data
);

  // Three beats can still arrive once in_ready is computed: the one in the
  // port register, the one on the port now and the one after in_ready falls.
  localparam logic [7:0] READY_LIMIT = 8'd125;

  logic         accept;
  logic [255:0] data_west;
  logic [255:0] data_east;
  logic [7:0]   occupancy;

  assign accept = in_valid & in_ready;

  // Data registers. They take the port every cycle: their only readers use
  // them with beat_valid, and a clock gate would want its enable, which
  // follows in_valid 0.38 ns after the edge, before its own earlier edge. At
  // the full rate of one beat a cycle such a gate would be open every cycle.
  always_ff @(posedge clk) data_west <= in_data[255:0];

  always_ff @(posedge clk) data_east <= in_data[511:256];

  assign beat_data = {data_east, data_west};

  // Beat valid
  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  // Ready
  assign occupancy = write_ptr - freed_ptr;

  always_ff @(posedge clk) begin
    if (reset | port_reset)
      in_ready <= 1'b0;
    else
      in_ready <= enable & (occupancy <= READY_LIMIT);
  end

  // Landing buffer never overfilled
  always @(posedge clk) begin
    if (!reset)
      assert (occupancy <= 8'd128) else $error("landing buffer holds more than 128 beats");
  end

endmodule
