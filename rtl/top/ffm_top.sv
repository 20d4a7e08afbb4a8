// Ruapehu-FFM top level.
// Beats enter at the west edge, are framed into groups and held in the landing
// buffer until their group is complete. The dispatcher sends each committed
// group over the shared bus to the four slices, and the merger returns the
// scores in candidate order at the east edge. Registers sit behind AHB-Lite on
// hclk and cross to the core clock by request and acknowledge handshakes.

module ffm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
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
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Lane count of ffm_slice as instantiated, reported in CONFIG
  localparam logic [3:0] SLICE_LANES = 4'd4;

  // Resets
  logic         port_reset;
  logic         reset_ingress;
  logic         reset_framer;
  logic         reset_dispatcher;
  logic         reset_order;
  logic         reset_merger;
  logic         reset_skid;
  logic         reset_status;
  logic         reset_status_send;
  logic         reset_control_receive;
  logic [3:0]   slice_rst_n;

  // Ingress and framer
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         write_valid_west;
  logic [6:0]   write_addr_west;
  logic         write_valid_east;
  logic [6:0]   write_addr_east;
  logic         write_valid_centre;
  logic         write_bank_centre;
  logic [7:0]   write_ptr;
  logic [4:0]   commit_group;
  logic [15:0]  group_kinds;
  logic         drop;
  logic [4:0]   error_event;

  // Landing buffer and dispatcher
  logic         read_valid_west;
  logic [6:0]   read_addr_west;
  logic         read_valid_east;
  logic [6:0]   read_addr_east;
  logic [511:0] read_data;
  logic [7:0]   freed_ptr;
  logic         order_push;
  logic [1:0]   order_slice;
  logic [3:0]   bus_valid;
  logic [511:0] bus_data;
  logic         credits_full;

  // Slice ports
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [127:0] res_score;
  logic [95:0]  res_id;
  logic [3:0]   credit_cand;
  logic [3:0]   credit_req;

  // Scan chains 0 to 7 through the slices
  logic [7:0]   slice0_scan_out;
  logic [7:0]   slice1_scan_out;
  logic [7:0]   slice2_scan_out;
  logic [7:0]   slice3_scan_out;

  // Order FIFO, merger and skid buffer
  logic         head_valid;
  logic [3:0]   head_select;
  logic [6:0]   order_count;
  logic         taken;
  logic [55:0]  taken_result;
  logic         skid_full;
  logic         skid_empty;
  logic [55:0]  out_result;
  logic         delivered;

  // Registers and crossings
  logic [1:0]   control_core;
  logic [1:0]   control_fabric;
  logic [116:0] status_core;
  logic [116:0] status_fabric;
  logic [116:0] status_copy;
  logic         status_request;
  logic         status_acknowledge;
  logic [1:0]   control_copy;
  logic         control_request;
  logic         control_acknowledge;

  ffm_core_reset u_core_reset (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .port_reset            (port_reset),
    .reset_ingress         (reset_ingress),
    .reset_framer          (reset_framer),
    .reset_dispatcher      (reset_dispatcher),
    .reset_order           (reset_order),
    .reset_merger          (reset_merger),
    .reset_skid            (reset_skid),
    .reset_status          (reset_status),
    .reset_status_send     (reset_status_send),
    .reset_control_receive (reset_control_receive),
    .slice_rst_n           (slice_rst_n)
  );

  // West edge
  ffm_ingress u_ingress (
    .clk        (clk),
    .reset      (reset_ingress),
    .port_reset (port_reset),
    .enable     (control_core[0]),
    .write_ptr  (write_ptr),
    .freed_ptr  (freed_ptr),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  ffm_framer u_framer (
    .clk                (clk),
    .reset              (reset_framer),
    .beat_valid         (beat_valid),
    .beat_field         (beat_data[483:480]),
    .beat_id            (beat_data[511:488]),
    .write_valid_west   (write_valid_west),
    .write_addr_west    (write_addr_west),
    .write_valid_east   (write_valid_east),
    .write_addr_east    (write_addr_east),
    .write_valid_centre (write_valid_centre),
    .write_bank_centre  (write_bank_centre),
    .write_ptr          (write_ptr),
    .commit_group       (commit_group),
    .group_kinds        (group_kinds),
    .drop               (drop),
    .error              (error_event)
  );

  ffm_landing_buffer u_landing (
    .clk              (clk),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .write_valid_west (write_valid_west),
    .write_addr_west  (write_addr_west),
    .write_valid_east (write_valid_east),
    .write_addr_east  (write_addr_east),
    .read_valid_west  (read_valid_west),
    .read_addr_west   (read_addr_west),
    .read_valid_east  (read_valid_east),
    .read_addr_east   (read_addr_east),
    .read_data        (read_data)
  );

  // Centre
  ffm_dispatcher u_dispatcher (
    .clk                (clk),
    .reset              (reset_dispatcher),
    .scan_en            (scan_en),
    .commit_group       (commit_group),
    .group_kinds        (group_kinds),
    .write_valid_centre (write_valid_centre),
    .write_bank_centre  (write_bank_centre),
    .read_valid_west    (read_valid_west),
    .read_addr_west     (read_addr_west),
    .read_valid_east    (read_valid_east),
    .read_addr_east     (read_addr_east),
    .read_data          (read_data),
    .freed_ptr          (freed_ptr),
    .credit_cand        (credit_cand),
    .credit_req         (credit_req),
    .order_count        (order_count),
    .order_push         (order_push),
    .order_slice        (order_slice),
    .bus_valid          (bus_valid),
    .bus_data           (bus_data),
    .credits_full       (credits_full)
  );

  ffm_order_fifo u_order (
    .clk         (clk),
    .reset       (reset_order),
    .push        (order_push),
    .push_slice  (order_slice),
    .pop         (taken),
    .head_valid  (head_valid),
    .head_select (head_select),
    .count       (order_count)
  );

  ffm_merger u_merger (
    .clk          (clk),
    .reset        (reset_merger),
    .head_valid   (head_valid),
    .head_select  (head_select),
    .res_valid    (res_valid),
    .res_score    (res_score),
    .res_id       (res_id),
    .res_ready    (res_ready),
    .skid_full    (skid_full),
    .skid_empty   (skid_empty),
    .taken        (taken),
    .taken_result (taken_result)
  );

  // East edge
  ffm_result_skid u_skid (
    .clk         (clk),
    .reset       (reset_skid),
    .port_reset  (port_reset),
    .scan_en     (scan_en),
    .push        (taken),
    .push_result (taken_result),
    .full        (skid_full),
    .empty       (skid_empty),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_result  (out_result),
    .delivered   (delivered)
  );

  assign out_data = {8'd0, out_result};

  // Status and counters
  ffm_status u_status (
    .clk           (clk),
    .reset         (reset_status),
    .clear         (control_core[1]),
    .beat          (beat_valid),
    .delivered     (delivered),
    .drop          (drop),
    .error_event   (error_event),
    .write_ptr     (write_ptr),
    .freed_ptr     (freed_ptr),
    .order_count   (order_count),
    .credits_full  (credits_full),
    .skid_empty    (skid_empty),
    .status_bundle (status_core)
  );

  // Status crossing, core to fabric
  ffm_handshake_send #(
    .WIDTH (117)
  ) u_status_send (
    .clk         (clk),
    .reset       (reset_status_send),
    .scan_en     (scan_en),
    .request     (status_request),
    .live        (status_core),
    .acknowledge (status_acknowledge),
    .copy        (status_copy)
  );

  ffm_handshake_receive #(
    .WIDTH       (117),
    .RESET_VALUE ('0)
  ) u_status_receive (
    .clk         (hclk),
    .reset       (!hresetn),
    .scan_en     (scan_en),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .copy        (status_copy),
    .value       (status_fabric)
  );

  // Registers
  ffm_ahb_regs #(
    .LANES (SLICE_LANES)
  ) u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .status_bundle (status_fabric),
    .control       (control_fabric)
  );

  // Control crossing, fabric to core
  ffm_handshake_send #(
    .WIDTH (2)
  ) u_control_send (
    .clk         (hclk),
    .reset       (!hresetn),
    .scan_en     (scan_en),
    .request     (control_request),
    .live        (control_fabric),
    .acknowledge (control_acknowledge),
    .copy        (control_copy)
  );

  ffm_handshake_receive #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_control_receive (
    .clk         (clk),
    .reset       (reset_control_receive),
    .scan_en     (scan_en),
    .request     (control_request),
    .acknowledge (control_acknowledge),
    .copy        (control_copy),
    .value       (control_core)
  );

  // Slices
  ffm_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .bus_valid   (bus_valid[0]),
    .bus_data    (bus_data),
    .res_valid   (res_valid[0]),
    .res_ready   (res_ready[0]),
    .res_score   (res_score[31:0]),
    .res_id      (res_id[23:0]),
    .credit_cand (credit_cand[0]),
    .credit_req  (credit_req[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (slice0_scan_out)
  );

  ffm_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .bus_valid   (bus_valid[1]),
    .bus_data    (bus_data),
    .res_valid   (res_valid[1]),
    .res_ready   (res_ready[1]),
    .res_score   (res_score[63:32]),
    .res_id      (res_id[47:24]),
    .credit_cand (credit_cand[1]),
    .credit_req  (credit_req[1]),
    .scan_en     (scan_en),
    .scan_in     (slice0_scan_out),
    .scan_out    (slice1_scan_out)
  );

  ffm_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .bus_valid   (bus_valid[2]),
    .bus_data    (bus_data),
    .res_valid   (res_valid[2]),
    .res_ready   (res_ready[2]),
    .res_score   (res_score[95:64]),
    .res_id      (res_id[71:48]),
    .credit_cand (credit_cand[2]),
    .credit_req  (credit_req[2]),
    .scan_en     (scan_en),
    .scan_in     (slice1_scan_out),
    .scan_out    (slice2_scan_out)
  );

  ffm_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .bus_valid   (bus_valid[3]),
    .bus_data    (bus_data),
    .res_valid   (res_valid[3]),
    .res_ready   (res_ready[3]),
    .res_score   (res_score[127:96]),
    .res_id      (res_id[95:72]),
    .credit_cand (credit_cand[3]),
    .credit_req  (credit_req[3]),
    .scan_en     (scan_en),
    .scan_in     (slice2_scan_out),
    .scan_out    (slice3_scan_out)
  );

  // The flow stitches the top's own flops after synthesis: chains 0 to 7 from
  // slice3_scan_out to scan_out, chain 8 from scan_in[8]. Both stay unread here.
  assign scan_out = 9'd0;

endmodule
