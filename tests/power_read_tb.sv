// Line-rate and idle stimulus of the top for the power read, with an activity window after the scrub pass.
`timescale 1ns/1ps
module power_read_tb;

  localparam real CORE_PERIOD     = 0.75;
  localparam real REGISTER_PERIOD = 4.0;
  localparam int  TILES           = 4;
  localparam int  PASS_SLOTS      = 1024;  // scrub slots of one pass over the sketch counters
  localparam int  DRAIN_CYCLES    = 16;    // the last scrub operation of a pass writes its counters back
  localparam int  FRAME_SLOTS     = 56;    // 400 Gb/s of 84-byte frame slots is 25 frames in 56 cycles at 750 ps
  localparam int  FRAMES_IN_SLOTS = 25;
  localparam int  FLOOD_IDS       = 8;     // signatures repeated at one time
  localparam int  FLOOD_FRAMES    = 256;   // frames between two steps of the repeated set
  localparam int  THRESHOLD       = 4;
  localparam int  TTL             = 8;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic [15:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          verdict_valid;
  wire  [15:0]  verdict_tag;
  wire          verdict_drop;
  wire  [3:0]   verdict_lane_mask;
  wire  [511:0] ptb_out_data;
  wire  [31:0]  ptb_out_side;
  wire  [23:0]  scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  // The pass-through bus is held at zero, so its stations pay for their clock alone.
  flood_detector dut (
      .clk               (clk),
      .rst_n             (rst_n),
      .reg_clk           (reg_clk),
      .reg_rst_n         (reg_rst_n),
      .s_axis_tvalid     (s_axis_tvalid),
      .s_axis_tdata      (s_axis_tdata),
      .s_axis_tkeep      (s_axis_tkeep),
      .s_axis_tuser      (s_axis_tuser),
      .s_axis_tlast      (s_axis_tlast),
      .ptb_in_data       ('0),
      .ptb_in_side       ('0),
      .ptb_out_data      (ptb_out_data),
      .ptb_out_side      (ptb_out_side),
      .verdict_valid     (verdict_valid),
      .verdict_tag       (verdict_tag),
      .verdict_drop      (verdict_drop),
      .verdict_lane_mask (verdict_lane_mask),
      .reg_req           (reg_req),
      .reg_we            (reg_we),
      .reg_addr          (reg_addr),
      .reg_wdata         (reg_wdata),
      .reg_ack           (reg_ack),
      .reg_rdata         (reg_rdata),
      .test_mode         (1'b0),
      .scan_en           (1'b0),
      .scan_in           ('0),
      .scan_out          (scan_out)
  );

  // SETTINGS
  string load = "line";
  string window = "steady";
  int    window_start = 2560;   // clk falling edge at which the activity window opens
  int    window_cycles = 2048;  // length of a steady window
  int    repeat_percent = 25;

  initial begin
    void'($value$plusargs("load=%s", load));
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("repeat_percent=%d", repeat_percent));
    if (!(load inside {"line", "idle"}))
      $fatal(1, "POWER READ FAIL: unknown load %s", load);
    if (!(window inside {"steady", "pass"}))
      $fatal(1, "POWER READ FAIL: unknown window %s", window);
  end

  // TILE PINS
  wire [TILES-1:0] tile_win_valid  = {dut.u_tile_se.win_valid, dut.u_tile_sw.win_valid,
                                      dut.u_tile_ne.win_valid, dut.u_tile_nw.win_valid};
  wire [TILES-1:0] tile_enable     = {dut.u_tile_se.cfg_enable, dut.u_tile_sw.cfg_enable,
                                      dut.u_tile_ne.cfg_enable, dut.u_tile_nw.cfg_enable};
  wire [TILES-1:0] tile_busy       = {dut.u_tile_se.mbist_busy, dut.u_tile_sw.mbist_busy,
                                      dut.u_tile_ne.mbist_busy, dut.u_tile_nw.mbist_busy};
  wire [TILES-1:0] tile_res_valid  = {dut.u_tile_se.res_valid, dut.u_tile_sw.res_valid,
                                      dut.u_tile_ne.res_valid, dut.u_tile_nw.res_valid};
  wire [TILES-1:0] tile_res_hit    = {dut.u_tile_se.res_hit, dut.u_tile_sw.res_hit,
                                      dut.u_tile_ne.res_hit, dut.u_tile_nw.res_hit};
  wire [TILES-1:0] tile_res_insert = {dut.u_tile_se.res_insert, dut.u_tile_sw.res_insert,
                                      dut.u_tile_ne.res_insert, dut.u_tile_nw.res_insert};
  logic [7:0] tile_epoch [TILES];
  logic [7:0] tile_ttl [TILES];

  always_comb begin
    tile_epoch[0] = dut.u_tile_nw.cfg_epoch;
    tile_epoch[1] = dut.u_tile_ne.cfg_epoch;
    tile_epoch[2] = dut.u_tile_sw.cfg_epoch;
    tile_epoch[3] = dut.u_tile_se.cfg_epoch;
    tile_ttl[0] = dut.u_tile_nw.cfg_ttl;
    tile_ttl[1] = dut.u_tile_ne.cfg_ttl;
    tile_ttl[2] = dut.u_tile_sw.cfg_ttl;
    tile_ttl[3] = dut.u_tile_se.cfg_ttl;
  end

  string tile_names [TILES] = '{"u_tile_nw", "u_tile_ne", "u_tile_sw", "u_tile_se"};

  // SCRUB SLOTS
  // A tile slot is a scrub slot when the tile is not busy and has no window to examine. The count starts
  // again at every event that begins a pass: the end of busy, and a change of the epoch or TTL pins.
  int   cycle = 0;
  logic in_window = 1'b0;
  int   slots_since_event [TILES];
  logic [TILES-1:0] enable_before = '0;
  logic [TILES-1:0] busy_before = '1;
  logic [7:0] epoch_before [TILES];
  logic [7:0] ttl_before [TILES];
  int   epoch_changes [TILES];
  int   window_slots [TILES];
  int   window_scrubs [TILES];
  int   window_examined [TILES];
  int   window_hits [TILES];
  int   window_inserts [TILES];

  initial
    for (int t = 0; t < TILES; t++) begin
      slots_since_event[t] = 0;
      epoch_changes[t] = 0;
      window_slots[t] = 0;
      window_scrubs[t] = 0;
      window_examined[t] = 0;
      window_hits[t] = 0;
      window_inserts[t] = 0;
      epoch_before[t] = '0;
      ttl_before[t] = '0;
    end

  always @(posedge clk)
    if (rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        if ((busy_before[t] && !tile_busy[t]) || tile_epoch[t] !== epoch_before[t] || tile_ttl[t] !== ttl_before[t])
          slots_since_event[t] = 0;
        else if (!tile_busy[t] && !(tile_win_valid[t] && enable_before[t]))
          slots_since_event[t]++;
        if (in_window) begin
          window_slots[t]++;
          if (!tile_busy[t] && !(tile_win_valid[t] && enable_before[t]))
            window_scrubs[t]++;
          if (tile_epoch[t] !== epoch_before[t])
            epoch_changes[t]++;
          window_examined[t] += tile_res_valid[t];
          window_hits[t] += tile_res_valid[t] & tile_res_hit[t];
          window_inserts[t] += tile_res_insert[t];
        end
        epoch_before[t] = tile_epoch[t];
        ttl_before[t] = tile_ttl[t];
      end
      enable_before <= tile_enable;
      busy_before <= tile_busy;
    end

  // VERDICTS
  // Every frame is one beat, so each accepted beat owes a verdict 11 edges later.
  logic [10:0] sent_line = '0;
  logic        traffic_started = 1'b0;
  int          window_frames = 0;
  int          window_verdicts = 0;
  int          window_drops = 0;
  int          verdict_errors = 0;

  always @(posedge clk) begin
    if (traffic_started && rst_n) begin
      if (verdict_valid !== sent_line[10]) begin
        verdict_errors++;
        if (verdict_errors <= 5)
          $display("verdict_valid %b at cycle %0d where a frame owes %b", verdict_valid, cycle, sent_line[10]);
      end
      if (in_window) begin
        window_frames += s_axis_tvalid;
        window_verdicts += verdict_valid === 1'b1;
        window_drops += verdict_valid === 1'b1 && verdict_drop === 1'b1;
      end
    end
    sent_line <= {sent_line[9:0], s_axis_tvalid};
  end

  // REGISTER PORT
  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(negedge reg_clk);
  endtask

  // FRAMES
  // A 64-byte IPv4/UDP frame in one beat with a UDP length of 30, so the payload is 22 bytes and every lane
  // at offset 0 cuts its window from payload bytes 0 to 15. The addresses stay, while the identification,
  // checksum, ports and payload change from frame to frame.
  function automatic logic [7:0] flood_byte(int id, int index);
    logic [63:0] x;
    x = 64'(id) * 64'h9E37_79B9_7F4A_7C15 ^ 64'(index) * 64'hC2B2_AE3D_27D4_EB4F;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x[7:0];
  endfunction

  int flood_base = 0;
  int frame_number = 0;

  task automatic drive_frame();
    logic [7:0] bytes [64];
    logic       repeated;
    int         id;
    bytes[0] = 8'h02;
    bytes[1] = 8'h00;
    bytes[2] = 8'h5e;
    bytes[3] = 8'h10;
    bytes[4] = 8'h00;
    bytes[5] = 8'h01;
    bytes[6] = 8'h02;
    bytes[7] = 8'h00;
    bytes[8] = 8'h5e;
    bytes[9] = 8'h20;
    bytes[10] = 8'h00;
    bytes[11] = 8'h02;
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    bytes[14] = 8'h45;
    bytes[15] = 8'h00;
    bytes[16] = 8'h00;
    bytes[17] = 8'd50;
    {bytes[18], bytes[19]} = 16'(frame_number);
    bytes[20] = 8'h00;
    bytes[21] = 8'h00;
    bytes[22] = 8'd64;
    bytes[23] = 8'd17;
    bytes[24] = 8'($urandom);
    bytes[25] = 8'($urandom);
    bytes[26] = 8'd10;
    bytes[27] = 8'd0;
    bytes[28] = 8'd0;
    bytes[29] = 8'd1;
    bytes[30] = 8'd10;
    bytes[31] = 8'd0;
    bytes[32] = 8'd1;
    bytes[33] = 8'd1;
    for (int i = 34; i < 38; i++)
      bytes[i] = 8'($urandom);
    bytes[38] = 8'd0;
    bytes[39] = 8'd30;
    bytes[40] = 8'($urandom);
    bytes[41] = 8'($urandom);
    repeated = $urandom_range(99) < repeat_percent;
    id = flood_base + $urandom_range(FLOOD_IDS - 1);
    for (int i = 42; i < 64; i++)
      bytes[i] = repeated ? flood_byte(id, i) : 8'($urandom);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tkeep = '1;
    s_axis_tuser = 16'($urandom) & 16'h7fff;
    for (int i = 0; i < 64; i++)
      s_axis_tdata[8*i +: 8] = bytes[i];
    frame_number++;
    if (frame_number % FLOOD_FRAMES == 0)
      flood_base++;
  endtask

  // STREAM
  // Frames come at 25 of every 56 cycles, spaced by an accumulator. Between frames the data, keep, tag and
  // last keep their values, as a source that only drops tvalid would.
  logic traffic = 1'b0;
  int   spacing = 0;

  function automatic logic pass_done();
    for (int t = 0; t < TILES; t++)
      if (epoch_changes[t] == 0 || slots_since_event[t] < PASS_SLOTS)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    cycle++;
    s_axis_tvalid = 1'b0;
    if (traffic && load == "line") begin
      spacing += FRAMES_IN_SLOTS;
      if (spacing >= FRAME_SLOTS) begin
        spacing -= FRAME_SLOTS;
        drive_frame();
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (32) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    repeat (16) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
  end

  realtime window_opened = 0.0;
  realtime window_closed = 0.0;
  int      epoch_cycle = 0;

  initial begin
    fork
      begin
        wait (rst_n && reg_rst_n);
        register_write(16'h0008, THRESHOLD);
        register_write(16'h000c, TTL);
        register_write(16'h0010, 32'd1);
        register_write(16'h0014, 32'h0000_0000);
        register_write(16'h0004, 32'h0000_000f);
        wait (tile_busy == '0);
        @(negedge clk);
        traffic = 1'b1;
        traffic_started = 1'b1;
        if (cycle >= window_start)
          $fatal(1, "POWER READ FAIL: traffic starts at cycle %0d, after the window start %0d", cycle, window_start);

        wait (cycle == window_start);
        for (int t = 0; t < TILES; t++)
          if (slots_since_event[t] < PASS_SLOTS)
            $fatal(1, "POWER READ FAIL: %s has had %0d scrub slots since its last pass event at the window start, under %0d",
                   tile_names[t], slots_since_event[t], PASS_SLOTS);
        in_window = 1'b1;
        window_opened = $realtime;

        if (window == "steady") begin
          wait (cycle == window_start + window_cycles);
        end else begin
          // The epoch advances by one. The window ends when every tile has had a pass of scrub slots since
          // its epoch pin changed, and the last operation has drained.
          register_write(16'h0010, 32'd2);
          wait (epoch_changes[0] > 0);
          epoch_cycle = cycle;
          wait (pass_done());
          repeat (DRAIN_CYCLES) @(negedge clk);
        end
        window_closed = $realtime;
      end
      begin
        #100000;
        $fatal(1, "POWER READ FAIL: the sequence did not finish");
      end
    join_any
    disable fork;

    if (verdict_errors != 0)
      $fatal(1, "POWER READ FAIL: %0d verdicts out of step with the frames", verdict_errors);
    for (int t = 0; t < TILES; t++) begin
      if (window == "steady" && epoch_changes[t] != 0)
        $fatal(1, "POWER READ FAIL: the epoch of %s changed in a steady window", tile_names[t]);
      if (window == "pass" && epoch_changes[t] != 1)
        $fatal(1, "POWER READ FAIL: the epoch of %s changed %0d times in a pass window", tile_names[t], epoch_changes[t]);
      if (load == "line" && (window_hits[t] == 0 || window_inserts[t] == 0))
        $fatal(1, "POWER READ FAIL: %s had %0d hits and %0d inserts at the line rate", tile_names[t], window_hits[t],
               window_inserts[t]);
      if (load == "idle" && window_examined[t] != 0)
        $fatal(1, "POWER READ FAIL: %s examined %0d windows at idle", tile_names[t], window_examined[t]);
    end

    $display("window: load %s, window %s, start %0d ps, end %0d ps, cycles %0d, epoch change at cycle %0d",
             load, window, longint'(window_opened * 1000.0), longint'(window_closed * 1000.0),
             $rtoi((window_closed - window_opened) / CORE_PERIOD + 0.5),
             window == "pass" ? epoch_cycle - window_start : -1);
    $display("stream: frames %0d, verdicts %0d, drops %0d", window_frames, window_verdicts, window_drops);
    for (int t = 0; t < TILES; t++)
      $display("tile %s: slots %0d, scrub slots %0d, examined %0d, hits %0d, inserts %0d", tile_names[t],
               window_slots[t], window_scrubs[t], window_examined[t], window_hits[t], window_inserts[t]);
    $display("POWER READ STIMULUS PASS: load %s, window %s", load, window);
    $finish;
  end

endmodule
