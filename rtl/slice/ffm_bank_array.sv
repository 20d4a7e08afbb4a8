// Bank input registers and the sixteen vector banks
//
// Bank j keeps v(i, j) at address {slot, i}. A beat of field i writes its fifteen vectors at once,
// one to every bank but bank i, and bank j takes vector j below the beat's own field and vector
// j - 1 above it. In a cycle without a beat the registers take the scheduler's read step instead.
// The write select comes as one copy per facing pair of banks, to keep its load local.

module ffm_bank_array (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [7:0]        write_pair,
  input  logic [3:0]        write_field,
  input  logic [3:0]        write_slot,
  input  logic [479:0]      write_vectors,
  input  logic [15:0]       read,
  input  logic [15:0][7:0]  read_address,
  output logic [15:0][31:0] read_data
);

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic data_clk;

    ffm_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (write_pair[pair]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    for (genvar side = 0; side < 2; side++) begin : g_bank
      localparam int BANK = 2 * pair + side;

      logic        enable_q;
      logic        write_q;
      logic [7:0]  address_q;
      logic [31:0] vector;
      logic [31:0] data_q;

      // address, enable and write
      always_ff @(posedge clk) begin
        if (write_pair[pair]) begin
          enable_q <= write_field != 4'(BANK);
          write_q <= write_field != 4'(BANK);
          address_q <= {write_slot, write_field};
        end else begin
          enable_q <= read[BANK];
          write_q <= 1'b0;
          address_q <= read_address[BANK];
        end
      end

      // vector j for a higher field, vector j - 1 for a lower one
      if (BANK == 0) begin : g_first
        assign vector = write_vectors[31:0];
      end else if (BANK == 15) begin : g_last
        assign vector = write_vectors[479:448];
      end else begin : g_middle
        assign vector = write_field > 4'(BANK) ? write_vectors[32*BANK +: 32] : write_vectors[32*(BANK-1) +: 32];
      end

      always_ff @(posedge data_clk) begin
        data_q <= vector;
      end

      ffm_sram_256x32 u_bank (
        .clk   (clk),
        .ce    (enable_q),
        .we    (write_q),
        .addr  (address_q),
        .wdata (data_q),
        .rdata (read_data[BANK])
      );
    end
  end

endmodule
