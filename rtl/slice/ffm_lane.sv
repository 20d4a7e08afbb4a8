// Dot-product lane
//
// A lane takes one field pair per step. It selects its two vectors from the sixteen bank outputs
// in the read cycle, forms the four INT8 products, adds them, and accumulates the dot products of
// a group. The accumulator loads on a group's first step and adds on every valid step after it,
// so a lane whose valid is cleared at issue still restarts cleanly. The lane keeps its own
// valid, first and last flags beside the data, and its total is valid in the cycle after the
// group's last step has been added.

(* keep_hierarchy *)
module ffm_lane (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              issue_valid,
  input  logic              issue_first,
  input  logic              issue_last,
  input  logic [3:0]        issue_field_a,
  input  logic [3:0]        issue_field_b,
  input  logic [15:0][31:0] bank_data,
  output logic [31:0]       total,
  output logic              total_valid
);

  // issue stage, beside the bank input registers
  logic       issue_valid_q;
  logic       issue_first_q;
  logic       issue_last_q;
  logic [3:0] field_a_q;
  logic [3:0] field_b_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
      issue_first_q <= 1'b0;
      issue_last_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
      issue_first_q <= issue_first;
      issue_last_q <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    field_a_q <= issue_field_a;
    field_b_q <= issue_field_b;
  end

  // read stage: one-hot bank selects, ready when the banks give their data
  logic        read_valid_q;
  logic        read_first_q;
  logic        read_last_q;
  logic [15:0] select_a_q;
  logic [15:0] select_b_q;
  logic        select_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
      read_first_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
      read_first_q <= issue_first_q;
      read_last_q <= issue_last_q;
    end
  end

  ffm_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (issue_valid_q),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // operand a is v(field_a, field_b), kept in bank field_b
  always_ff @(posedge select_clk) begin
    select_a_q <= 16'b1 << field_b_q;
    select_b_q <= 16'b1 << field_a_q;
  end

  // crossbar and operand capture
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int bank = 0; bank < 16; bank++) begin
      operand_a = operand_a | ({32{select_a_q[bank]}} & bank_data[bank]);
      operand_b = operand_b | ({32{select_b_q[bank]}} & bank_data[bank]);
    end
  end

  logic        operand_valid_q;
  logic        operand_first_q;
  logic        operand_last_q;
  logic [31:0] operand_a_q;
  logic [31:0] operand_b_q;
  logic        operand_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid_q <= 1'b0;
      operand_first_q <= 1'b0;
      operand_last_q <= 1'b0;
    end else begin
      operand_valid_q <= read_valid_q;
      operand_first_q <= read_first_q;
      operand_last_q <= read_last_q;
    end
  end

  ffm_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (read_valid_q),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
  end

  // multiply
  logic               product_valid_q;
  logic               product_first_q;
  logic               product_last_q;
  logic signed [15:0] product_q [4];
  logic               product_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
      product_first_q <= operand_first_q;
      product_last_q <= operand_last_q;
    end
  end

  ffm_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid_q),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int element = 0; element < 4; element++) begin
      product_q[element] <= $signed(operand_a_q[8*element +: 8]) * $signed(operand_b_q[8*element +: 8]);
    end
  end

  // dot product
  logic               dot_valid_q;
  logic               dot_first_q;
  logic               dot_last_q;
  logic signed [17:0] dot_q;
  logic               dot_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dot_valid_q <= 1'b0;
      dot_first_q <= 1'b0;
      dot_last_q <= 1'b0;
    end else begin
      dot_valid_q <= product_valid_q;
      dot_first_q <= product_first_q;
      dot_last_q <= product_last_q;
    end
  end

  ffm_clock_gate u_dot_gate (
    .clk       (clk),
    .enable    (product_valid_q),
    .scan_en   (scan_en),
    .gated_clk (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    dot_q <= 18'(product_q[0]) + 18'(product_q[1]) + 18'(product_q[2]) + 18'(product_q[3]);
  end

  // accumulate
  logic               total_valid_q;
  logic signed [31:0] accumulator_q;
  logic               accumulator_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_valid_q <= 1'b0;
    end else begin
      total_valid_q <= dot_last_q;
    end
  end

  ffm_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (dot_valid_q | dot_first_q),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (dot_first_q) begin
      accumulator_q <= dot_valid_q ? 32'(dot_q) : '0;
    end else begin
      accumulator_q <= accumulator_q + 32'(dot_q);
    end
  end

  assign total = accumulator_q;
  assign total_valid = total_valid_q;

endmodule
