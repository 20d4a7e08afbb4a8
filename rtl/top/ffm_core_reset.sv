// Core reset: rst_n synchronizer and registered distribution

module ffm_core_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       port_reset,
  output logic       reset_ingress,
  output logic       reset_framer,
  output logic       reset_dispatcher,
  output logic       reset_order,
  output logic       reset_merger,
  output logic       reset_skid,
  output logic       reset_status,
  output logic       reset_status_send,
  output logic       reset_control_receive,
  output logic [3:0] slice_rst_n
);

  logic rst_n_sync;

  ffm_sync2 u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  // The port registers (in_ready, out_valid) clear from the synchronizer itself, one edge
  // ahead of the units behind them, so that no port takes a transfer at the edge at which
  // those units take their reset values.
  assign port_reset = !rst_n_sync;

  // One register per unit and per slice. They are kept apart so that each
  // can sit beside its own loads instead of one register spanning the spine.
  (* keep *)
  always_ff @(posedge clk) reset_ingress <= !rst_n_sync;

  (* keep *)
  always_ff @(posedge clk) reset_framer <= !rst_n_sync;

  (* keep *)
  always_ff @(posedge clk) reset_dispatcher <= !rst_n_sync;

  (* keep *)
  always_ff @(posedge clk) reset_order <= !rst_n_sync;

  (* keep *)
  always_ff @(posedge clk) reset_merger <= !rst_n_sync;

  (* keep *)
  always_ff @(posedge clk) reset_skid <= !rst_n_sync;

  (* keep *)
  always_ff @(posedge clk) reset_status <= !rst_n_sync;

  (* keep *)
  always_ff @(posedge clk) reset_status_send <= !rst_n_sync;

  (* keep *)
  always_ff @(posedge clk) reset_control_receive <= !rst_n_sync;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) slice_rst_n[s] <= rst_n_sync;
  end

endmodule
