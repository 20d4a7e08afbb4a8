// Completed-group queue
//
// Each completed group leaves one entry, {request slot index, slot}, in completion order. The
// scheduler takes entries at the issue pointer, and the final stage reads the same entries again
// at the retire pointer when each group's sum is ready, so no group data travels down the lanes.
// Sixteen entries hold every slot at once, which the credits never exceed.

module ffm_group_queue (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       push,
  input  logic [4:0] push_entry,
  output logic       issue_ready,
  output logic [4:0] issue_entry,
  input  logic       issue_take,
  output logic [4:0] retire_entry,
  input  logic       retire_take
);

  localparam int DEPTH = 16;

  logic [4:0] entry_q [DEPTH];
  logic [4:0] write_q;
  logic [4:0] issue_q;
  logic [4:0] retire_q;

  // pointers carry one wrap bit so that a full queue differs from an empty one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= '0;
      issue_q <= '0;
      retire_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 5'd1;
      end
      if (issue_take) begin
        issue_q <= issue_q + 5'd1;
      end
      if (retire_take) begin
        retire_q <= retire_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q[3:0]] <= push_entry;
    end
  end

  assign issue_ready = issue_q != write_q;
  assign issue_entry = entry_q[issue_q[3:0]];
  assign retire_entry = entry_q[retire_q[3:0]];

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
      assert (!push || write_q - retire_q < 5'(DEPTH))
        else $error("group queue overflow");
      assert (!retire_take || retire_q != issue_q)
        else $error("group retired before it was issued");
    end
  end
`endif

endmodule
