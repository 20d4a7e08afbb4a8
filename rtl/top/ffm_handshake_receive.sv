// Receiving half of a request/acknowledge crossing.
// The request is raised while the acknowledge is seen low. When the acknowledge
// is seen high, the sender's copy has been stable since before it rose, so it is
// captured and the request drops. Raising the request again as soon as the
// acknowledge is seen low keeps the captured value within one round trip of the
// sender's live value.

module ffm_handshake_receive #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  output logic             request,
  input  logic             acknowledge,
  input  logic [WIDTH-1:0] copy,
  output logic [WIDTH-1:0] value
);

  logic acknowledge_seen;
  logic capture;
  logic value_clk;

  ffm_sync2 u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  assign capture = request & acknowledge_seen;

  always_ff @(posedge clk) begin
    if (reset)
      request <= 1'b0;
    else
      request <= !acknowledge_seen;
  end

  // Captured value
  ffm_clock_gate u_gate (
    .clk       (clk),
    .enable    (capture | reset),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (reset)
      value <= RESET_VALUE;
    else
      value <= copy;
  end

endmodule
