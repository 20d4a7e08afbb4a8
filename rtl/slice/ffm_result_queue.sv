// Result queue and result port
//
// Scores wait in a FIFO in completion order, and the oldest one is shown on the res_* registers
// with its candidate id. A res_ready pulse, registered at the port, pops the shown result. The
// registers then take the next one, or res_valid falls, at the same edge, and credit_cand pulses
// a cycle later. Popping also releases the candidate slot and its place in its request's count.

module ffm_result_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [3:0]  push_slot,
  input  logic        push_request,
  input  logic [31:0] push_score,
  input  logic        ready,
  output logic [3:0]  id_slot,
  input  logic [23:0] id,
  output logic        res_valid,
  output logic [31:0] res_score,
  output logic [23:0] res_id,
  output logic        pop,
  output logic [3:0]  pop_slot,
  output logic        pop_request,
  output logic        credit_cand
);

  // One entry per candidate slot. At most thirteen results wait while the registers show the
  // fourteenth, and the spare entry keeps a full queue distinct from an empty one.
  localparam int DEPTH = 14;

  typedef struct packed {
    logic        request;
    logic [3:0]  slot;
    logic [31:0] score;
  } result_t;

  result_t    entries [DEPTH];
  logic [3:0] write_q;
  logic [3:0] read_q;
  logic       empty;
  logic       load;

  assign empty = write_q == read_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= '0;
      read_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q == 4'(DEPTH - 1) ? '0 : write_q + 4'd1;
      end
      if (load) begin
        read_q <= read_q == 4'(DEPTH - 1) ? '0 : read_q + 4'd1;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic    entry_clk;
    result_t entry_q;

    ffm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_q == 4'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_request, push_slot, push_score};
    end

    assign entries[index] = entry_q;
  end

  // result registers
  result_t     head;
  logic        valid_q;
  result_t     shown_q;
  logic [23:0] id_q;
  logic        credit_q;
  logic        shown_clk;

  assign head = entries[read_q];
  assign id_slot = head.slot;
  assign pop = ready & valid_q;
  assign load = (~valid_q | pop) & ~empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q <= load | (valid_q & ~pop);
      credit_q <= pop;
    end
  end

  ffm_clock_gate u_shown_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (shown_clk)
  );

  always_ff @(posedge shown_clk) begin
    shown_q <= head;
    id_q <= id;
  end

  assign res_valid = valid_q;
  assign res_score = shown_q.score;
  assign res_id = id_q;
  assign pop_slot = shown_q.slot;
  assign pop_request = shown_q.request;
  assign credit_cand = credit_q;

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
      assert (!push || (write_q == 4'(DEPTH - 1) ? '0 : write_q + 4'd1) != read_q)
        else $error("result queue overflow");
    end
  end
`endif

endmodule
