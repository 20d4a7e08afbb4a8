// Final sum
//
// When every lane holds its total for a group, the totals are added in two registered stages,
// first in pairs and then together, while the group's slot is read back from the group queue.
// A request's total becomes its request sum. A candidate's total plus its request's sum is the
// score, which goes to the result queue with the candidate's slot.

module ffm_final_sum #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0][31:0] lane_total,
  input  logic [LANES-1:0]       lane_total_valid,
  input  logic [4:0]             retire_entry,
  output logic                   retire_take,
  input  logic [1:0]             request_done,
  output logic                   request_summed,
  output logic                   request_summed_index,
  output logic                   result_push,
  output logic [3:0]             result_slot,
  output logic                   result_request,
  output logic [31:0]            result_score
);

  localparam int PAIRS = (LANES + 1) / 2;

  // pair sums of the lane totals, which the lanes hold for this cycle only
  logic                  lanes_done;
  logic                  pair_valid_q;
  logic [PAIRS-1:0][31:0] pair_sum_q;
  logic                  pair_clk;

  assign lanes_done = &lane_total_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= lanes_done;
    end
  end

  ffm_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (lanes_done),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    if (2 * pair + 1 < LANES) begin : g_two
      always_ff @(posedge pair_clk) begin
        pair_sum_q[pair] <= lane_total[2*pair] + lane_total[2*pair+1];
      end
    end else begin : g_one
      always_ff @(posedge pair_clk) begin
        pair_sum_q[pair] <= lane_total[2*pair];
      end
    end
  end

  // group total, with the group's slot from the queue
  logic        total_valid_q;
  logic [31:0] total_q;
  logic [3:0]  slot_q;
  logic        request_q;
  logic [31:0] request_sum_q;
  logic [31:0] pair_total;
  logic [31:0] request_sums [2];
  logic        total_clk;

  always_comb begin
    pair_total = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_total = pair_total + pair_sum_q[pair];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_valid_q <= 1'b0;
    end else begin
      total_valid_q <= pair_valid_q;
    end
  end

  ffm_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (pair_valid_q),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  // The request sum is picked here so that the score stage holds a single adder. Groups retire
  // at least seven cycles apart, so a request's own sum is written long before this.
  always_ff @(posedge total_clk) begin
    total_q <= pair_total;
    slot_q <= retire_entry[3:0];
    request_q <= retire_entry[4];
    request_sum_q <= request_sums[retire_entry[4]];
  end

  assign retire_take = pair_valid_q;

  // request sums
  logic candidate;

  assign candidate = slot_q[3:1] != 3'b111;
  assign request_summed = total_valid_q & ~candidate;
  assign request_summed_index = request_q;

  for (genvar index = 0; index < 2; index++) begin : g_request
    logic        sum_clk;
    logic [31:0] sum_q;

    ffm_clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (request_summed && request_q == 1'(index)),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= total_q;
    end

    assign request_sums[index] = sum_q;
  end

  // score
  assign result_push = total_valid_q & candidate;
  assign result_slot = slot_q;
  assign result_request = request_q;
  assign result_score = total_q + request_sum_q;

`ifndef SYNTHESIS
  // Simulation checks start once a reset has been seen: before it the registers,
  // reset_n among them, hold whatever they powered up with.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!reset_n)
      checks_on <= 1'b1;
  end

  // A score may only use a request sum whose steps have all been accumulated.
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!pair_valid_q || retire_entry[3:1] == 3'b111 || request_done[retire_entry[4]])
        else $error("score formed from an unfinished request sum");
    end
  end
`endif

endmodule
