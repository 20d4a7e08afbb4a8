// Pair scheduler
//
// The scheduler walks the completed groups in the order they completed and issues each group's
// steps from the generated schedule, one step in every cycle that carries no beat. A step reads
// each field's bank once, at the slot of the partner field: the candidate's own slot for an ad
// field and its request's slot for a request field. The next group is taken in the cycle of the
// last step, so groups follow back to back.

module ffm_pair_scheduler
  import ffm_schedule_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   stall,
  input  logic                   group_ready,
  input  logic [4:0]             group_entry,
  output logic                   group_take,
  output logic [15:0]            bank_read,
  output logic [15:0][7:0]       bank_address,
  output logic [LANES-1:0]       lane_valid,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic [LANES-1:0][3:0]  lane_field_a,
  output logic [LANES-1:0][3:0]  lane_field_b
);

  initial begin
    assert (LANES >= MIN_LANES && LANES <= MAX_LANES)
      else $error("the schedule has no table for %0d lanes", LANES);
  end

  localparam int LAST_CANDIDATE_STEP = candidate_steps(LANES) - 1;
  localparam int LAST_REQUEST_STEP = request_steps(LANES) - 1;

  // group being issued
  logic       active_q;
  logic       candidate_q;
  logic [3:0] slot_q;
  logic       request_q;
  logic [4:0] step_q;
  logic       issue;
  logic       last_step;

  assign issue = active_q & ~stall;
  assign last_step = candidate_q ? step_q == 5'(LAST_CANDIDATE_STEP) : step_q == 5'(LAST_REQUEST_STEP);
  assign group_take = group_ready & (~active_q | (issue & last_step));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
    end else if (group_take) begin
      active_q <= 1'b1;
    end else if (issue & last_step) begin
      active_q <= 1'b0;
    end
  end

  // queue entry {request slot index, slot}, where slots 14 and 15 are requests
  always_ff @(posedge clk) begin
    if (group_take) begin
      candidate_q <= group_entry[3:1] != 3'b111;
      slot_q <= group_entry[3:0];
      request_q <= group_entry[4];
      step_q <= '0;
    end else if (issue) begin
      step_q <= step_q + 5'd1;
    end
  end

  // schedule table
  bank_step_t banks;

  always_comb begin
    if (candidate_q) begin
      banks = candidate_banks(LANES, step_q);
    end else begin
      banks = request_banks(LANES, step_q);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_pair_t pair;

    always_comb begin
      if (candidate_q) begin
        pair = candidate_pair(LANES, step_q, lane);
      end else begin
        pair = request_pair(LANES, step_q, lane);
      end
    end

    assign lane_valid[lane] = issue & pair.valid;
    assign lane_field_a[lane] = pair.field_a;
    assign lane_field_b[lane] = pair.field_b;
  end

  assign lane_first = issue & (step_q == '0);
  assign lane_last = issue & last_step;

  // bank reads: partner field in the low half of the address, its slot in the high half
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [3:0] partner;

    assign partner = banks.partner[4*bank +: 4];
    assign bank_read[bank] = active_q & banks.read[bank];
    assign bank_address[bank] = {partner[3] ? slot_q : {3'b111, request_q}, partner};
  end

endmodule
