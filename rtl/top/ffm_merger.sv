// Merger: takes results from the slices in the order of the order FIFO.
// The slice at the head is taken when it shows a result and the skid buffer has
// room, counting the result still on its way there. Its res_ready pulse comes
// from a register, and because the slice registers that pulse in turn, it keeps
// showing the old result for two more cycles, so the merger leaves that slice
// alone for those two cycles.

module ffm_merger (
  input  logic         clk,
  input  logic         reset,
  input  logic         head_valid,
  input  logic [3:0]   head_select,
  input  logic [3:0]   res_valid,
  input  logic [127:0] res_score,
  input  logic [95:0]  res_id,
  output logic [3:0]   res_ready,
  input  logic         skid_full,
  input  logic         skid_empty,
  output logic         taken,
  output logic [55:0]  taken_result
);

  logic [3:0]  res_ready_late;
  logic        room;
  logic [3:0]  take;
  logic [55:0] head_result;

  // Room in the skid buffer, including the result taken last cycle
  assign room = !skid_full & !(!skid_empty & taken);

  assign take = res_valid & {4{head_valid & room}} & head_select & ~res_ready & ~res_ready_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_ready      <= 4'd0;
      res_ready_late <= 4'd0;
      taken          <= 1'b0;
    end else begin
      res_ready      <= take;
      res_ready_late <= res_ready;
      taken          <= take != 4'd0;
    end
  end

  // Result of the head slice
  always_comb begin
    head_result = 56'd0;
    for (int s = 0; s < 4; s++) begin
      if (head_select[s])
        head_result = head_result | {res_id[24*s +: 24], res_score[32*s +: 32]};
    end
  end

  always_ff @(posedge clk) taken_result <= head_result;

endmodule
