// Dispatcher: reads committed groups from the landing buffer and drives the slice bus.
// A group starts only with credits for it: a request needs a request credit in
// every slice and goes to all four, a candidate goes to the next slice in
// round-robin order that has a candidate credit. Whether the next group can
// start is worked out a cycle ahead, so the first beat of a group follows the
// last beat of the one before without a gap. Read data is captured straight
// into the bus register two cycles after the read command.

module ffm_dispatcher (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   commit_group,
  input  logic [15:0]  group_kinds,
  input  logic         write_valid_centre,
  input  logic         write_bank_centre,
  output logic         read_valid_west,
  output logic [6:0]   read_addr_west,
  output logic         read_valid_east,
  output logic [6:0]   read_addr_east,
  input  logic [511:0] read_data,
  output logic [7:0]   freed_ptr,
  input  logic [3:0]   credit_cand,
  input  logic [3:0]   credit_req,
  input  logic [6:0]   order_count,
  output logic         order_push,
  output logic [1:0]   order_slice,
  output logic [3:0]   bus_valid,
  output logic [511:0] bus_data,
  output logic         credits_full
);

  localparam logic [3:0] CANDIDATE_CREDITS = 4'd14;
  localparam logic [1:0] REQUEST_CREDITS   = 2'd2;

  // Credit returns from the slice ports
  logic [3:0] credit_cand_returned;
  logic [3:0] credit_req_returned;

  // Credit counts
  logic [3:0] candidate_credit [0:3];
  logic [1:0] request_credit [0:3];

  // Next group to start, worked out a cycle ahead
  logic [4:0] start_group;
  logic       next_kind;
  logic       next_committed;
  logic       request_ok;
  logic [3:0] candidate_has;
  logic [5:0] candidate_twice;
  logic [2:0] candidate_rotated;
  logic [1:0] pick_offset;
  logic [1:0] pick;
  logic [7:0] order_used;
  logic       order_room;
  logic       candidate_ok;
  logic       start_ready;
  logic       start_kind;
  logic [1:0] start_slice;
  logic [3:0] start_targets;
  logic [1:0] round_robin;

  // Read command
  logic       read_valid;
  logic       read_bank;
  logic [7:0] issue_ptr;
  logic [3:0] targets;
  logic       grant;
  logic       advance;
  logic       at_boundary;
  logic       load;
  logic       start;

  // Read data and bus
  logic         read_pending;
  logic [3:0]   read_targets;
  logic         bus_clk_west;
  logic         bus_clk_east;
  logic [255:0] bus_data_west;
  logic [255:0] bus_data_east;

  // Credit return registers
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_cand_returned <= 4'd0;
      credit_req_returned  <= 4'd0;
    end else begin
      credit_cand_returned <= credit_cand;
      credit_req_returned  <= credit_req;
    end
  end

  // Next group lookahead
  assign next_kind      = group_kinds[start_group[3:0]];
  assign next_committed = start_group != commit_group;

  always_comb begin
    request_ok = 1'b1;
    for (int s = 0; s < 4; s++) begin
      candidate_has[s] = candidate_credit[s] != 4'd0;
      request_ok       = request_ok & (request_credit[s] != 2'd0);
    end
  end

  assign candidate_twice   = {candidate_has[1:0], candidate_has};
  assign candidate_rotated = candidate_twice[{1'b0, round_robin} +: 3];

  assign pick_offset = candidate_rotated[0] ? 2'd0 : candidate_rotated[1] ? 2'd1 : candidate_rotated[2] ? 2'd2 : 2'd3;

  assign pick = round_robin + pick_offset;

  // The push of the group before may still be on its way into the order FIFO
  assign order_used   = {1'b0, order_count} + {7'd0, order_push};
  assign order_room   = order_used < 8'd64;
  assign candidate_ok = (candidate_has != 4'd0) & order_room;

  always_ff @(posedge clk) begin
    if (reset)
      start_ready <= 1'b0;
    else
      start_ready <= next_committed & (next_kind ? candidate_ok : request_ok);
  end

  always_ff @(posedge clk) begin
    start_kind  <= next_kind;
    start_slice <= pick;
  end

  always_ff @(posedge clk) begin
    if (next_kind)
      start_targets <= 4'd1 << pick;
    else
      start_targets <= 4'hF;
  end

  // Read command issue
  assign grant       = read_valid & !(write_valid_centre & (write_bank_centre == read_bank));
  assign advance     = !read_valid | grant;
  assign at_boundary = issue_ptr[2:0] == 3'd0;
  assign load        = advance & (!at_boundary | start_ready);
  assign start       = advance & at_boundary & start_ready;

  // Read command copies: centre for the grant, one at each end for the macros
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else if (advance)
      read_valid <= load;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (load)
      read_bank <= issue_ptr[0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      read_valid_west <= 1'b0;
    else if (advance)
      read_valid_west <= load;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (load)
      read_addr_west <= issue_ptr[6:0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      read_valid_east <= 1'b0;
    else if (advance)
      read_valid_east <= load;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (load)
      read_addr_east <= issue_ptr[6:0];
  end

  // Pointers and group state
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_ptr   <= 8'd0;
      start_group <= 5'd0;
      freed_ptr   <= 8'd0;
    end else begin
      if (load)
        issue_ptr <= issue_ptr + 8'd1;
      if (start)
        start_group <= start_group + 5'd1;
      if (grant)
        freed_ptr <= freed_ptr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      targets <= start_targets;
  end

  always_ff @(posedge clk) begin
    if (reset)
      round_robin <= 2'd0;
    else if (start & start_kind)
      round_robin <= start_slice + 2'd1;
  end

  // Credits
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset) begin
        candidate_credit[s] <= CANDIDATE_CREDITS;
        request_credit[s]   <= REQUEST_CREDITS;
      end else begin
        candidate_credit[s] <= candidate_credit[s] - {3'd0, start & start_kind & start_targets[s]} + {3'd0, credit_cand_returned[s]};
        request_credit[s]   <= request_credit[s] - {1'b0, start & !start_kind} + {1'b0, credit_req_returned[s]};
      end
    end
  end

  // Order FIFO push
  always_ff @(posedge clk) begin
    if (reset)
      order_push <= 1'b0;
    else
      order_push <= start & start_kind;
  end

  always_ff @(posedge clk) begin
    if (start)
      order_slice <= start_slice;
  end

  // Read data into the bus register
  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= grant;
  end

  always_ff @(posedge clk) read_targets <= targets;

  ffm_clock_gate u_gate_west (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (bus_clk_west)
  );

  ffm_clock_gate u_gate_east (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (bus_clk_east)
  );

  always_ff @(posedge bus_clk_west) bus_data_west <= read_data[255:0];

  always_ff @(posedge bus_clk_east) bus_data_east <= read_data[511:256];

  assign bus_data = {bus_data_east, bus_data_west};

  always_ff @(posedge clk) begin
    if (reset)
      bus_valid <= 4'd0;
    else
      bus_valid <= {4{read_pending}} & read_targets;
  end

  // Every candidate slot free
  always_comb begin
    credits_full = 1'b1;
    for (int s = 0; s < 4; s++)
      credits_full = credits_full & (candidate_credit[s] == CANDIDATE_CREDITS);
  end

  // Credit counts stay within the slots
  always @(posedge clk) begin
    if (!reset) begin
      for (int s = 0; s < 4; s++) begin
        assert (candidate_credit[s] <= CANDIDATE_CREDITS) else $error("candidate credit above 14");
        assert (request_credit[s] <= REQUEST_CREDITS) else $error("request credit above 2");
      end
    end
  end

endmodule
