// Sending half of a request/acknowledge crossing.
// When the other side's request is seen high and our acknowledge is low, the
// live value is loaded into the copy register and the acknowledge is raised. It
// falls again once the request is seen low. The copy register has no reset and
// is not loaded while this side is in reset, so a capture already under way on
// the other side never sees it change.

module ffm_handshake_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             request,
  input  logic [WIDTH-1:0] live,
  output logic             acknowledge,
  output logic [WIDTH-1:0] copy
);

  logic request_seen;
  logic load;
  logic copy_clk;

  ffm_sync2 u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign load = request_seen & !acknowledge & !reset;

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;
  end

  // Copy register
  ffm_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) copy <= live;

endmodule
