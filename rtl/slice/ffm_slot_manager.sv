// Slot bookkeeping
//
// Beats arrive in whole groups of eight, and the first beat's field gives the kind. A candidate
// takes the lowest free of slots 0 to 13 and belongs to the latest request. A request takes the
// one of slots 14 and 15 that does not hold the latest request, which the request credits keep
// free. A request slot is released, with a credit_req pulse, once its own sum is done, a later
// request has arrived and none of its candidates remain. Candidate slots are released by the
// result queue as each score leaves.

module ffm_slot_manager (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_candidate,
  input  logic [23:0] beat_id,
  output logic [3:0]  write_slot,
  output logic        group_done,
  output logic [4:0]  group_entry,
  input  logic        request_summed,
  input  logic        request_summed_index,
  output logic [1:0]  request_done,
  input  logic        result_pop,
  input  logic [3:0]  result_slot,
  input  logic        result_request,
  input  logic [3:0]  id_slot,
  output logic [23:0] id,
  output logic        credit_req
);

  localparam int CANDIDATE_SLOTS = 14;

  // beat count within the group
  logic [2:0] beat_q;
  logic       first_beat;
  logic       candidate_start;
  logic       request_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_q <= '0;
    end else if (beat_valid) begin
      beat_q <= beat_q + 3'd1;
    end
  end

  assign first_beat = beat_q == '0;
  assign candidate_start = beat_valid & first_beat & beat_candidate;
  assign request_start = beat_valid & first_beat & ~beat_candidate;
  assign group_done = beat_valid & (beat_q == 3'd7);

  // latest request, so that the first request after reset goes to slot 14
  logic latest_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latest_q <= 1'b1;
    end else if (request_start) begin
      latest_q <= ~latest_q;
    end
  end

  // free candidate slots, and the lowest of them ready for the next group
  logic [CANDIDATE_SLOTS-1:0] free_q;
  logic [3:0]                 next_slot_q;
  logic [3:0]                 lowest_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_q <= '1;
    end else begin
      for (int slot = 0; slot < CANDIDATE_SLOTS; slot++) begin
        if (candidate_start && next_slot_q == 4'(slot)) begin
          free_q[slot] <= 1'b0;
        end else if (result_pop && result_slot == 4'(slot)) begin
          free_q[slot] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int slot = CANDIDATE_SLOTS - 1; slot >= 0; slot--) begin
      if (free_q[slot]) begin
        lowest_free = 4'(slot);
      end
    end
  end

  // The lowest free slot is registered and lags the free mask by a cycle. That is safe because
  // the next allocation is at least eight beats away, and a slot freed by a pop shows here two
  // cycles after the pop, while the group that its credit brings arrives three cycles after it
  // at the earliest.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_slot_q <= '0;
    end else begin
      next_slot_q <= lowest_free;
    end
  end

  // slot of the group being written
  logic [3:0] group_slot_q;

  always_comb begin
    if (!first_beat) begin
      write_slot = group_slot_q;
    end else if (beat_candidate) begin
      write_slot = next_slot_q;
    end else begin
      write_slot = {3'b111, ~latest_q};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && first_beat) begin
      group_slot_q <= write_slot;
    end
  end

  // a group's last beat comes after its request is recorded
  assign group_entry = {latest_q, group_slot_q};

  // candidate ids
  logic [23:0] ids [CANDIDATE_SLOTS];

  for (genvar slot = 0; slot < CANDIDATE_SLOTS; slot++) begin : g_id
    logic        id_clk;
    logic [23:0] id_q;

    ffm_clock_gate u_id_gate (
      .clk       (clk),
      .enable    (candidate_start && next_slot_q == 4'(slot)),
      .scan_en   (scan_en),
      .gated_clk (id_clk)
    );

    always_ff @(posedge id_clk) begin
      id_q <= beat_id;
    end

    assign ids[slot] = id_q;
  end

  assign id = ids[id_slot];

  // request slots
  logic [1:0]      busy_q;
  logic [1:0]      done_q;
  logic [1:0][3:0] candidates_q;
  logic [1:0]      release_slot;
  logic            credit_q;

  for (genvar index = 0; index < 2; index++) begin : g_request
    logic joins;
    logic leaves;

    assign joins = candidate_start && latest_q == 1'(index);
    assign leaves = result_pop && result_request == 1'(index);
    assign release_slot[index] = busy_q[index] & done_q[index] & (latest_q != 1'(index)) & (candidates_q[index] == '0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        busy_q[index] <= 1'b0;
        done_q[index] <= 1'b0;
        candidates_q[index] <= '0;
      end else begin
        if (request_start && latest_q != 1'(index)) begin
          busy_q[index] <= 1'b1;
          done_q[index] <= 1'b0;
        end else begin
          if (release_slot[index]) begin
            busy_q[index] <= 1'b0;
          end
          if (request_summed && request_summed_index == 1'(index)) begin
            done_q[index] <= 1'b1;
          end
        end
        if (joins && !leaves) begin
          candidates_q[index] <= candidates_q[index] + 4'd1;
        end else if (leaves && !joins) begin
          candidates_q[index] <= candidates_q[index] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= |release_slot;
    end
  end

  assign request_done = done_q;
  assign credit_req = credit_q;

`ifndef SYNTHESIS
  // Simulation checks start once a reset has been seen: before it the registers,
  // reset_n among them, hold whatever they powered up with.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      checks_on <= 1'b1;
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!candidate_start || free_q[next_slot_q])
        else $error("candidate given a slot that is not free");
      assert (!request_start || !busy_q[~latest_q])
        else $error("request given a slot that is still in use");
    end
  end
`endif

endmodule
