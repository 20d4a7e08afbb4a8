// Order FIFO: slice numbers of dispatched candidates, 64 entries, head held in a register

module ffm_order_fifo (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic [1:0] push_slice,
  input  logic       pop,
  output logic       head_valid,
  output logic [3:0] head_select,
  output logic [6:0] count
);

  logic [1:0] entries [0:63];
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic [6:0] read_ptr_next;
  logic [6:0] count_next;
  logic [1:0] head_next;

  assign read_ptr_next = read_ptr + {6'd0, pop};
  assign count_next    = count + {6'd0, push} - {6'd0, pop};

  // A push into an empty FIFO goes straight to the head
  assign head_next = (push & (write_ptr == read_ptr_next)) ? push_slice : entries[read_ptr_next[5:0]];

  always_ff @(posedge clk) begin
    if (push)
      entries[write_ptr[5:0]] <= push_slice;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr  <= 7'd0;
      read_ptr   <= 7'd0;
      count      <= 7'd0;
      head_valid <= 1'b0;
    end else begin
      write_ptr  <= write_ptr + {6'd0, push};
      read_ptr   <= read_ptr_next;
      count      <= count_next;
      head_valid <= count_next != 7'd0;
    end
  end

  always_ff @(posedge clk) head_select <= 4'd1 << head_next;

  // Never pushed full or popped empty
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(push & !pop & (count == 7'd64))) else $error("order FIFO overflow");
      assert (!(pop & !head_valid)) else $error("order FIFO pop while empty");
    end
  end

endmodule
