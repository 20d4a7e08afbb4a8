// Ruapehu-FFM slice
//
// Beats from the shared bus are written into sixteen banks, one vector per bank, and each
// completed group is queued for the pair scheduler. In every cycle without a beat the scheduler
// reads one step of disjoint field pairs through the crossbar into the lanes, which accumulate
// the group's dot products. The final stage keeps request sums and turns candidate sums into
// scores, which leave in arrival order on the res_* registers while credits return the slots.

module ffm_slice #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_valid,
  input  logic [511:0] bus_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_score,
  output logic [23:0]  res_id,
  output logic         credit_cand,
  output logic         credit_req,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // port registers
  logic         reset_n_q;
  logic         beat_valid_q;
  logic         stall_q;
  logic [7:0]   write_pair_q;
  logic [511:0] beat_q;
  logic         res_ready_q;
  logic         beat_clk;

  // A res_ready pulse counts only while a result is shown, so a stray one is ignored even if
  // a result appears in the cycle after it
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    res_ready_q <= res_ready & res_valid;
  end

  // A beat counts only while rst_n is high at the port, so one in the first cycle after reset is
  // taken. The valid has copies for the slot logic, the scheduler stall and each facing pair of
  // banks, kept apart in synthesis so that no copy drives more than one of these loads.
  (* keep *)
  always_ff @(posedge clk) begin
    beat_valid_q <= bus_valid & rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_q <= bus_valid & rst_n;
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_write_copy
    (* keep *)
    always_ff @(posedge clk) begin
      write_pair_q[pair] <= bus_valid & rst_n;
    end
  end

  ffm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (bus_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= bus_data;
  end

  // tag: [3:0] field, [4] absent, [7:5] reserved, [31:8] id
  logic [3:0]  beat_field;
  logic [23:0] beat_id;
  logic        unused_inputs;

  assign beat_field = beat_q[483:480];
  assign beat_id = beat_q[511:488];

  // the absent and reserved bits, and the scan inputs until the chains are stitched
  assign unused_inputs = ^{beat_q[487:484], scan_in};

  // slots
  logic [3:0]  write_slot;
  logic        group_done;
  logic [4:0]  group_entry;
  logic        request_summed;
  logic        request_summed_index;
  logic [1:0]  request_done;
  logic        result_pop;
  logic [3:0]  result_slot;
  logic        result_request;
  logic [3:0]  id_slot;
  logic [23:0] id;

  ffm_slot_manager u_slots (
    .clk                  (clk),
    .reset_n              (reset_n_q),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid_q),
    .beat_candidate       (beat_field[3]),
    .beat_id              (beat_id),
    .write_slot           (write_slot),
    .group_done           (group_done),
    .group_entry          (group_entry),
    .request_summed       (request_summed),
    .request_summed_index (request_summed_index),
    .request_done         (request_done),
    .result_pop           (result_pop),
    .result_slot          (result_slot),
    .result_request       (result_request),
    .id_slot              (id_slot),
    .id                   (id),
    .credit_req           (credit_req)
  );

  // completed groups
  logic       issue_ready;
  logic [4:0] issue_entry;
  logic       issue_take;
  logic [4:0] retire_entry;
  logic       retire_take;

  ffm_group_queue u_groups (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .push         (group_done),
    .push_entry   (group_entry),
    .issue_ready  (issue_ready),
    .issue_entry  (issue_entry),
    .issue_take   (issue_take),
    .retire_entry (retire_entry),
    .retire_take  (retire_take)
  );

  // pair scheduler
  logic [15:0]            bank_read;
  logic [15:0][7:0]       bank_address;
  logic [LANES-1:0]       lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic [LANES-1:0][3:0]  lane_field_a;
  logic [LANES-1:0][3:0]  lane_field_b;

  ffm_pair_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .stall        (stall_q),
    .group_ready  (issue_ready),
    .group_entry  (issue_entry),
    .group_take   (issue_take),
    .bank_read    (bank_read),
    .bank_address (bank_address),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .lane_field_a (lane_field_a),
    .lane_field_b (lane_field_b)
  );

  // banks
  logic [15:0][31:0] bank_data;

  ffm_bank_array u_banks (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_pair    (write_pair_q),
    .write_field   (beat_field),
    .write_slot    (write_slot),
    .write_vectors (beat_q[479:0]),
    .read          (bank_read),
    .read_address  (bank_address),
    .read_data     (bank_data)
  );

  // lanes
  logic [LANES-1:0][31:0] lane_total;
  logic [LANES-1:0]       lane_total_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ffm_lane u_lane (
      .clk           (clk),
      .reset_n       (reset_n_q),
      .scan_en       (scan_en),
      .issue_valid   (lane_valid[lane]),
      .issue_first   (lane_first),
      .issue_last    (lane_last),
      .issue_field_a (lane_field_a[lane]),
      .issue_field_b (lane_field_b[lane]),
      .bank_data     (bank_data),
      .total         (lane_total[lane]),
      .total_valid   (lane_total_valid[lane])
    );
  end

  // final sum
  logic        result_push;
  logic [3:0]  push_slot;
  logic        push_request;
  logic [31:0] push_score;

  ffm_final_sum #(
    .LANES (LANES)
  ) u_final (
    .clk                  (clk),
    .reset_n              (reset_n_q),
    .scan_en              (scan_en),
    .lane_total           (lane_total),
    .lane_total_valid     (lane_total_valid),
    .retire_entry         (retire_entry),
    .retire_take          (retire_take),
    .request_done         (request_done),
    .request_summed       (request_summed),
    .request_summed_index (request_summed_index),
    .result_push          (result_push),
    .result_slot          (push_slot),
    .result_request       (push_request),
    .result_score         (push_score)
  );

  // results
  ffm_result_queue u_results (
    .clk          (clk),
    .reset_n      (reset_n_q),
    .scan_en      (scan_en),
    .push         (result_push),
    .push_slot    (push_slot),
    .push_request (push_request),
    .push_score   (push_score),
    .ready        (res_ready_q),
    .id_slot      (id_slot),
    .id           (id),
    .res_valid    (res_valid),
    .res_score    (res_score),
    .res_id       (res_id),
    .pop          (result_pop),
    .pop_slot     (result_slot),
    .pop_request  (result_request),
    .credit_cand  (credit_cand)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Simulation checks start once a reset has been seen: before it the registers,
  // reset_n_q among them, hold whatever they powered up with.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n_q)
      checks_on <= 1'b1;
  end

  // A second res_ready within two cycles of a pulse would pop a result that the user has not
  // seen yet, because the registered pulse takes effect a cycle late.
  assert property (@(posedge clk) disable iff (!reset_n_q || !checks_on)
    !(res_ready && res_valid && ($past(res_ready && res_valid) || $past(res_ready && res_valid, 2))))
    else $error("res_ready pulsed again within two cycles");
`endif

endmodule
