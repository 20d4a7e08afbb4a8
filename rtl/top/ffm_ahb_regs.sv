// AHB-Lite register slave on hclk.
// Every transfer completes with zero wait states. The address phase is
// registered, a write takes hwdata in its data phase, and read data is looked up
// during the address phase and registered, so hrdata comes from a register.
// A read of CONTROL right after a write to it returns the written value.

module ffm_ahb_regs #(
  parameter logic [3:0] LANES = 4'd4
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic [116:0] status_bundle,
  output logic [1:0]   control
);

  localparam logic [9:0]  WORD_ID      = 10'h000;
  localparam logic [9:0]  WORD_CONFIG  = 10'h001;
  localparam logic [9:0]  WORD_CONTROL = 10'h002;
  localparam logic [9:0]  WORD_STATUS  = 10'h003;
  localparam logic [9:0]  WORD_ERROR   = 10'h004;
  localparam logic [9:0]  WORD_BEATS   = 10'h005;
  localparam logic [9:0]  WORD_RESULTS = 10'h006;
  localparam logic [9:0]  WORD_DROPPED = 10'h007;

  localparam logic [31:0] IDENTITY      = 32'h4646_4D01;
  localparam logic [31:0] CONFIGURATION = {12'd0, 4'd2, 8'd14, 4'd4, LANES};
  localparam logic [1:0]  CONTROL_RESET = 2'b01;

  logic        transfer;
  logic [9:0]  word;
  logic        control_write;
  logic [1:0]  control_next;
  logic [31:0] read_word;

  // Status bundle fields
  logic        status_idle;
  logic [7:0]  status_buffer;
  logic [6:0]  status_order;
  logic [4:0]  status_error;
  logic [31:0] status_beats;
  logic [31:0] status_results;
  logic [31:0] status_dropped;

  assign {status_dropped, status_results, status_beats, status_error, status_order, status_buffer, status_idle} = status_bundle;

  assign transfer = hsel & hready & htrans[1];
  assign word     = haddr[11:2];

  // Address phase: only a 32-bit write at a word address to CONTROL is kept
  always_ff @(posedge hclk) begin
    if (!hresetn)
      control_write <= 1'b0;
    else
      control_write <= transfer & hwrite & (hsize == 3'd2) & (haddr[1:0] == 2'd0) & (word == WORD_CONTROL);
  end

  // Data phase
  assign control_next = control_write ? hwdata[1:0] : control;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      control <= CONTROL_RESET;
    else
      control <= control_next;
  end

  // Read data
  always_comb begin
    case (word)
      WORD_ID:      read_word = IDENTITY;
      WORD_CONFIG:  read_word = CONFIGURATION;
      WORD_CONTROL: read_word = {30'd0, control_next};
      WORD_STATUS:  read_word = {9'd0, status_order, status_buffer, 7'd0, status_idle};
      WORD_ERROR:   read_word = {27'd0, status_error};
      WORD_BEATS:   read_word = status_beats;
      WORD_RESULTS: read_word = status_results;
      WORD_DROPPED: read_word = status_dropped;
      default:      read_word = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      hrdata <= 32'd0;
    else if (transfer & !hwrite)
      hrdata <= read_word;
  end

  // Response: OKAY with no wait state, in reset too
  always_ff @(posedge hclk) begin
    hreadyout <= 1'b1;
    hresp     <= 1'b0;
  end

endmodule
