// Group framer and landing-buffer write control.
// Every accepted beat is written to the landing buffer in the cycle after it
// reaches the port register. The framer follows the open group by kind, id and
// the mask of fields seen, commits a complete and accepted group, and rolls the
// write pointer back over a dropped one, so that only whole groups reach the
// dispatcher. The beat that ends a group early is written at the rolled-back
// address as the first beat of the next group.

module ffm_framer (
  input  logic        clk,
  input  logic        reset,
  input  logic        beat_valid,
  input  logic [3:0]  beat_field,
  input  logic [23:0] beat_id,
  output logic        write_valid_west,
  output logic [6:0]  write_addr_west,
  output logic        write_valid_east,
  output logic [6:0]  write_addr_east,
  output logic        write_valid_centre,
  output logic        write_bank_centre,
  output logic [7:0]  write_ptr,
  output logic [4:0]  commit_group,
  output logic [15:0] group_kinds,
  output logic        drop,
  output logic [4:0]  error
);

  localparam logic [1:0] REQUEST_NONE    = 2'd0;
  localparam logic [1:0] REQUEST_VALID   = 2'd1;
  localparam logic [1:0] REQUEST_DROPPED = 2'd2;

  // Open group, last completed id and request state
  logic        group_open;
  logic        group_kind;
  logic [23:0] group_id;
  logic [7:0]  group_mask;
  logic        last_id_valid;
  logic [23:0] last_id;
  logic [1:0]  request_state;

  // Beat kind and field within the group
  logic        beat_kind;
  logic [2:0]  beat_slot;
  logic [7:0]  beat_slot_bit;

  // Outcome of this beat
  logic        same_group;
  logic        repeated_field;
  logic        ends_short;
  logic        joins;
  logic [7:0]  joined_mask;
  logic        complete;
  logic        id_repeated;
  logic        accept_request;
  logic        accept_candidate;
  logic        orphan;
  logic        after_dropped;
  logic        repeated_id;
  logic        commit;
  logic        request_dropped;
  logic [7:0]  commit_ptr;
  logic [7:0]  beat_addr;

  assign beat_kind     = beat_field[3];
  assign beat_slot     = beat_field[2:0];
  assign beat_slot_bit = 8'd1 << beat_slot;

  // Framing checks
  assign same_group     = group_open & (beat_kind == group_kind) & (beat_id == group_id);
  assign repeated_field = same_group & group_mask[beat_slot];
  assign ends_short     = group_open & !same_group;
  assign joins          = same_group & !group_mask[beat_slot];
  assign joined_mask    = group_mask | beat_slot_bit;
  assign complete       = joins & (joined_mask == 8'hFF);

  // Completion outcome
  assign id_repeated      = last_id_valid & (beat_id == last_id);
  assign repeated_id      = complete & id_repeated;
  assign accept_request   = complete & !id_repeated & !beat_kind;
  assign accept_candidate = complete & !id_repeated & beat_kind & (request_state == REQUEST_VALID);
  assign orphan           = complete & !id_repeated & beat_kind & (request_state == REQUEST_NONE);
  assign after_dropped    = complete & !id_repeated & beat_kind & (request_state == REQUEST_DROPPED);
  assign commit           = accept_request | accept_candidate;

  // A request group that is dropped for any framing reason
  assign request_dropped = ((repeated_field | ends_short) & !group_kind) | (repeated_id & !beat_kind);

  // Committed groups are whole, so the commit pointer is a group boundary.
  // No group is open exactly when the write pointer equals the commit
  // pointer, so a beat that does not join writes at the commit pointer.
  assign commit_ptr = {commit_group, 3'd0};
  assign beat_addr  = joins ? write_ptr : commit_ptr;

  // Group state
  always_ff @(posedge clk) begin
    if (reset) begin
      group_open <= 1'b0;
    end else if (beat_valid) begin
      group_open <= !complete;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & !joins) begin
      group_kind <= beat_kind;
      group_id   <= beat_id;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (joins)
        group_mask <= joined_mask;
      else
        group_mask <= beat_slot_bit;
    end
  end

  // Last completed id
  always_ff @(posedge clk) begin
    if (reset) begin
      last_id_valid <= 1'b0;
    end else if (beat_valid & complete) begin
      last_id_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & complete)
      last_id <= beat_id;
  end

  // Request state
  always_ff @(posedge clk) begin
    if (reset) begin
      request_state <= REQUEST_NONE;
    end else if (beat_valid) begin
      if (accept_request)
        request_state <= REQUEST_VALID;
      else if (request_dropped)
        request_state <= REQUEST_DROPPED;
    end
  end

  // Write and commit pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr    <= 8'd0;
      commit_group <= 5'd0;
    end else if (beat_valid) begin
      if (commit)
        commit_group <= commit_group + 5'd1;
      if (complete & !commit)
        write_ptr <= commit_ptr;
      else
        write_ptr <= beat_addr + 8'd1;
    end
  end

  // Group descriptors, indexed by the group's place in the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      group_kinds <= 16'd0;
    end else if (beat_valid & commit) begin
      group_kinds[commit_group[3:0]] <= beat_kind;
    end
  end

  // Write command, one copy at each end of the spine and one at the centre
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      write_valid_west <= 1'b0;
    else
      write_valid_west <= beat_valid;
  end

  (* keep *)
  always_ff @(posedge clk) write_addr_west <= beat_addr[6:0];

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      write_valid_east <= 1'b0;
    else
      write_valid_east <= beat_valid;
  end

  (* keep *)
  always_ff @(posedge clk) write_addr_east <= beat_addr[6:0];

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      write_valid_centre <= 1'b0;
    else
      write_valid_centre <= beat_valid;
  end

  (* keep *)
  always_ff @(posedge clk) write_bank_centre <= beat_addr[0];

  // Drop and error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      drop  <= 1'b0;
      error <= 5'd0;
    end else begin
      drop     <= beat_valid & (repeated_field | ends_short | (complete & !commit));
      error[0] <= beat_valid & repeated_field;
      error[1] <= beat_valid & ends_short;
      error[2] <= beat_valid & repeated_id;
      error[3] <= beat_valid & orphan;
      error[4] <= beat_valid & after_dropped;
    end
  end

  // A group commits on its eighth beat from the commit pointer
  always @(posedge clk) begin
    if (!reset & beat_valid & commit)
      assert (beat_addr == commit_ptr + 8'd7) else $error("group committed with other than eight beats");
  end

endmodule
