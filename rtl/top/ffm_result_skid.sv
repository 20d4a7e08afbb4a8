// Two-entry skid buffer at the east edge: out_valid and out_data come straight
// from the output entry, and out_ready only reaches register enables.

module ffm_result_skid (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [55:0] push_result,
  output logic        full,
  output logic        empty,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [55:0] out_result,
  output logic        delivered
);

  logic        spare_valid;
  logic [55:0] spare_result;
  logic        output_free;
  logic        output_load;
  logic        spare_clk;

  assign full  = out_valid & spare_valid;
  assign empty = !out_valid & !spare_valid;

  // The output entry is free when empty or being read this cycle
  assign output_free = !out_valid | out_ready;
  assign output_load = output_free & (spare_valid | push);

  // Output entry. Its load enable follows out_ready in the same cycle, which
  // arrives late from across the die, so the entry keeps its value through
  // the enable of its registers: a clock gate would want that enable before
  // its own, earlier clock edge.
  always_ff @(posedge clk) begin
    if (output_load & spare_valid)
      out_result <= spare_result;
    else if (output_load)
      out_result <= push_result;
  end

  always_ff @(posedge clk) begin
    if (reset | port_reset)
      out_valid <= 1'b0;
    else if (output_free)
      out_valid <= spare_valid | push;
  end

  // Spare entry
  ffm_clock_gate u_gate_spare (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) spare_result <= push_result;

  always_ff @(posedge clk) begin
    if (reset)
      spare_valid <= 1'b0;
    else if (spare_valid)
      spare_valid <= !output_free | push;
    else
      spare_valid <= push & !output_free;
  end

  // Delivered results, for the RESULTS counter
  always_ff @(posedge clk) begin
    if (reset)
      delivered <= 1'b0;
    else
      delivered <= out_valid & out_ready;
  end

  always @(posedge clk) begin
    if (!reset)
      assert (!(push & full)) else $error("result pushed into a full skid buffer");
  end

endmodule
