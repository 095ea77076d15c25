// Top level of the payload-repetition flood detector.
module flood_detector (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    // packet stream
    input  wire         s_axis_tvalid,
    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire [15:0]  s_axis_tuser,
    input  wire         s_axis_tlast,
    // pass-through bus
    input  wire [511:0] ptb_in_data,
    input  wire [31:0]  ptb_in_side,
    output wire [511:0] ptb_out_data,
    output wire [31:0]  ptb_out_side,
    // verdict
    output wire         verdict_valid,
    output wire [15:0]  verdict_tag,
    output wire         verdict_drop,
    output wire [3:0]   verdict_lane_mask,
    // register port
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    // test
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0]  scan_in,          // chains 16 to 23 are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [23:0]  scan_out
);

  // The tiles are hardened at their own default of five sketch rows, so they take no parameter here.
  localparam SKETCH_ROWS = 5;
  localparam FAIL_WIDTH = 4 + 2 * SKETCH_ROWS;

  // RESETS
  wire core_rst_n;
  wire register_rst_n;

  reset_sync u_core_reset (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .rst_sync_n (core_rst_n)
  );

  reset_sync u_register_reset (
      .clk        (reg_clk),
      .rst_n      (reg_rst_n),
      .test_mode  (test_mode),
      .rst_sync_n (register_rst_n)
  );

  // STREAM INPUT AND PARSER
  wire         beat_valid;
  wire         beat_first;
  wire [511:0] beat_data;
  wire [63:0]  beat_keep;
  wire [15:0]  beat_user;
  wire         beat_last;

  stream_input u_stream_input (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .s_axis_tvalid (s_axis_tvalid),
      .s_axis_tdata  (s_axis_tdata),
      .s_axis_tkeep  (s_axis_tkeep),
      .s_axis_tuser  (s_axis_tuser),
      .s_axis_tlast  (s_axis_tlast),
      .beat_valid    (beat_valid),
      .beat_first    (beat_first),
      .beat_data     (beat_data),
      .beat_keep     (beat_keep),
      .beat_user     (beat_user),
      .beat_last     (beat_last)
  );

  wire [15:0]  cfg_offsets;
  wire         packet_valid;
  wire [15:0]  packet_tag;
  wire         packet_last;
  wire         header_ok;
  wire [3:0]   lane_ok;
  wire [15:0]  window_start;
  wire [175:0] head_data;
  wire [21:0]  head_keep;
  wire         framing_error;

  pkt_parser u_pkt_parser (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .beat_valid    (beat_valid),
      .beat_first    (beat_first),
      .beat_data     (beat_data),
      .beat_keep     (beat_keep),
      .beat_user     (beat_user),
      .beat_last     (beat_last),
      .cfg_offsets   (cfg_offsets),
      .packet_valid  (packet_valid),
      .packet_tag    (packet_tag),
      .packet_last   (packet_last),
      .header_ok     (header_ok),
      .lane_ok       (lane_ok),
      .window_start  (window_start),
      .head_data     (head_data),
      .head_keep     (head_keep),
      .framing_error (framing_error)
  );

  // WINDOW CUTTER
  wire [3:0]   cut_valid;
  wire [511:0] cut_data;
  wire         cut_packet;
  wire [15:0]  cut_tag;
  wire         cut_examined;

  window_cutter u_window_cutter (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .packet_valid (packet_valid),
      .packet_tag   (packet_tag),
      .packet_last  (packet_last),
      .header_ok    (header_ok),
      .lane_ok      (lane_ok),
      .window_start (window_start),
      .head_data    (head_data),
      .head_keep    (head_keep),
      .beat_valid   (beat_valid),
      .beat_data    (beat_data[367:0]),
      .beat_keep    (beat_keep[45:0]),
      .cut_valid    (cut_valid),
      .cut_data     (cut_data),
      .cut_packet   (cut_packet),
      .cut_tag      (cut_tag),
      .cut_examined (cut_examined)
  );

  // CONFIGURATION AND STATUS
  wire [3:0]              cfg_enable;
  wire [11:0]             cfg_threshold;
  wire [7:0]              cfg_ttl;
  wire [7:0]              cfg_epoch;
  wire [3:0]              mbist_start;
  wire [3:0]              mbist_busy;
  wire [3:0]              mbist_done;
  wire [4*FAIL_WIDTH-1:0] mbist_fail;
  wire [3:0]              lane_busy;

  // LANE TILES
  // Lane order is nw, ne, sw, se. Tile k uses scan chains 4k to 4k+3.
  wire [511:0] win_data;
  wire [3:0]   win_valid;
  wire [3:0]   res_valid;
  wire [3:0]   res_hit;
  wire [3:0]   res_insert;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_station
      window_station u_window_station (
          .clk       (clk),
          .rst_n     (core_rst_n),
          .cut_valid (cut_valid[lane]),
          .cut_data  (cut_data[128*lane +: 128]),
          .win_valid (win_valid[lane]),
          .win_data  (win_data[128*lane +: 128])
      );
    end
  endgenerate

  lane_tile u_tile_nw (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .win_valid     (win_valid[0]),
      .win_data      (win_data[127:0]),
      .res_valid     (res_valid[0]),
      .res_hit       (res_hit[0]),
      .res_insert    (res_insert[0]),
      .cfg_enable    (cfg_enable[0]),
      .cfg_threshold (cfg_threshold),
      .cfg_ttl       (cfg_ttl),
      .cfg_epoch     (cfg_epoch),
      .mbist_start   (mbist_start[0]),
      .mbist_busy    (mbist_busy[0]),
      .mbist_done    (mbist_done[0]),
      .mbist_fail    (mbist_fail[FAIL_WIDTH-1:0]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in[3:0]),
      .scan_out      (scan_out[3:0])
  );

  lane_tile u_tile_ne (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .win_valid     (win_valid[1]),
      .win_data      (win_data[255:128]),
      .res_valid     (res_valid[1]),
      .res_hit       (res_hit[1]),
      .res_insert    (res_insert[1]),
      .cfg_enable    (cfg_enable[1]),
      .cfg_threshold (cfg_threshold),
      .cfg_ttl       (cfg_ttl),
      .cfg_epoch     (cfg_epoch),
      .mbist_start   (mbist_start[1]),
      .mbist_busy    (mbist_busy[1]),
      .mbist_done    (mbist_done[1]),
      .mbist_fail    (mbist_fail[2*FAIL_WIDTH-1:FAIL_WIDTH]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in[7:4]),
      .scan_out      (scan_out[7:4])
  );

  lane_tile u_tile_sw (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .win_valid     (win_valid[2]),
      .win_data      (win_data[383:256]),
      .res_valid     (res_valid[2]),
      .res_hit       (res_hit[2]),
      .res_insert    (res_insert[2]),
      .cfg_enable    (cfg_enable[2]),
      .cfg_threshold (cfg_threshold),
      .cfg_ttl       (cfg_ttl),
      .cfg_epoch     (cfg_epoch),
      .mbist_start   (mbist_start[2]),
      .mbist_busy    (mbist_busy[2]),
      .mbist_done    (mbist_done[2]),
      .mbist_fail    (mbist_fail[3*FAIL_WIDTH-1:2*FAIL_WIDTH]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in[11:8]),
      .scan_out      (scan_out[11:8])
  );

  lane_tile u_tile_se (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .win_valid     (win_valid[3]),
      .win_data      (win_data[511:384]),
      .res_valid     (res_valid[3]),
      .res_hit       (res_hit[3]),
      .res_insert    (res_insert[3]),
      .cfg_enable    (cfg_enable[3]),
      .cfg_threshold (cfg_threshold),
      .cfg_ttl       (cfg_ttl),
      .cfg_epoch     (cfg_epoch),
      .mbist_start   (mbist_start[3]),
      .mbist_busy    (mbist_busy[3]),
      .mbist_done    (mbist_done[3]),
      .mbist_fail    (mbist_fail[4*FAIL_WIDTH-1:3*FAIL_WIDTH]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in[15:12]),
      .scan_out      (scan_out[15:12])
  );

  // The spine chains 16 to 23 are stitched after placement.
  assign scan_out[23:16] = 8'd0;

  // VERDICT
  wire verdict_examined;
  wire [3:0] lane_insert;
  wire detect_only;

  verdict_merge u_verdict_merge (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .cut_packet        (cut_packet),
      .cut_tag           (cut_tag),
      .cut_examined      (cut_examined),
      .res_valid         (res_valid),
      .res_hit           (res_hit),
      .res_insert        (res_insert),
      .lane_busy         (lane_busy),
      .detect_only       (detect_only),
      .verdict_valid     (verdict_valid),
      .verdict_tag       (verdict_tag),
      .verdict_drop      (verdict_drop),
      .verdict_lane_mask (verdict_lane_mask),
      .verdict_examined  (verdict_examined),
      .lane_insert       (lane_insert)
  );

  // REGISTER PORT
  wire        access;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_wdata;
  wire [31:0] read_data;

  reg_bridge u_reg_bridge (
      .reg_clk        (reg_clk),
      .reg_rst_n      (register_rst_n),
      .reg_req        (reg_req),
      .reg_we         (reg_we),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_ack        (reg_ack),
      .reg_rdata      (reg_rdata),
      .clk            (clk),
      .rst_n          (core_rst_n),
      .access         (access),
      .access_write   (access_write),
      .access_address (access_address),
      .access_wdata   (access_wdata),
      .read_data      (read_data)
  );

  csr_block #(.SKETCH_ROWS(SKETCH_ROWS)) u_csr_block (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .access            (access),
      .access_write      (access_write),
      .access_address    (access_address),
      .access_wdata      (access_wdata),
      .read_data         (read_data),
      .cfg_enable        (cfg_enable),
      .cfg_threshold     (cfg_threshold),
      .cfg_ttl           (cfg_ttl),
      .cfg_epoch         (cfg_epoch),
      .cfg_offsets       (cfg_offsets),
      .detect_only       (detect_only),
      .mbist_start       (mbist_start),
      .mbist_busy        (mbist_busy),
      .mbist_done        (mbist_done),
      .mbist_fail        (mbist_fail),
      .lane_busy         (lane_busy),
      .verdict_valid     (verdict_valid),
      .verdict_examined  (verdict_examined),
      .verdict_lane_mask (verdict_lane_mask),
      .lane_insert       (lane_insert),
      .framing_error     (framing_error)
  );

  // PASS-THROUGH BUS
  wire [511:0] ptb_middle_data;
  wire [31:0]  ptb_middle_side;

  ptb_station u_ptb_station1 (
      .clk      (clk),
      .data_in  (ptb_in_data),
      .side_in  (ptb_in_side),
      .data_out (ptb_middle_data),
      .side_out (ptb_middle_side)
  );

  ptb_station u_ptb_station2 (
      .clk      (clk),
      .data_in  (ptb_middle_data),
      .side_in  (ptb_middle_side),
      .data_out (ptb_out_data),
      .side_out (ptb_out_side)
  );

endmodule
