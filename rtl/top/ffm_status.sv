// Status word, sticky errors and event counters in the core clock domain

module ffm_status (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         beat,
  input  logic         delivered,
  input  logic         drop,
  input  logic [4:0]   error_event,
  input  logic [7:0]   write_ptr,
  input  logic [7:0]   freed_ptr,
  input  logic [6:0]   order_count,
  input  logic         credits_full,
  input  logic         skid_empty,
  output logic [116:0] status_bundle
);

  logic        idle;
  logic [7:0]  buffer_count;
  logic [6:0]  order_level;
  logic [4:0]  error;
  logic [31:0] beats;
  logic [31:0] results;
  logic [31:0] dropped;
  logic [7:0]  occupancy;
  logic        idle_now;

  assign occupancy = write_ptr - freed_ptr;

  assign idle_now = (occupancy == 8'd0) & credits_full & (order_count == 7'd0) & skid_empty;

  // Status word
  always_ff @(posedge clk) begin
    if (reset) begin
      idle         <= 1'b0;
      buffer_count <= 8'd0;
      order_level  <= 7'd0;
    end else begin
      idle         <= idle_now;
      buffer_count <= occupancy;
      order_level  <= order_count;
    end
  end

  // Sticky errors
  always_ff @(posedge clk) begin
    if (reset | clear)
      error <= 5'd0;
    else
      error <= error | error_event;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      beats   <= 32'd0;
      results <= 32'd0;
      dropped <= 32'd0;
    end else begin
      beats   <= beats + {31'd0, beat};
      results <= results + {31'd0, delivered};
      dropped <= dropped + {31'd0, drop};
    end
  end

  assign status_bundle = {dropped, results, beats, error, order_level, buffer_count, idle};

endmodule
