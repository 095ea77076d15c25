// Four-state check that no control output is unknown once the resets have ended.
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 0.75;
  localparam real REGISTER_PERIOD = 4.0;
  localparam int  REPEATS = 24;   // one window past the insert threshold of 16
  localparam int  PACKETS = 3 * REPEATS;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [511:0] s_axis_tdata = 'x;
  logic [63:0]  s_axis_tkeep = 'x;
  logic [15:0]  s_axis_tuser = 'x;
  logic         s_axis_tlast = 1'bx;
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

  // CONTROL OUTPUTS
  // The tiles' outputs are read inside the top, where the spine drives their inputs.
  wire [15:0] tile_controls = {
      dut.u_tile_nw.res_valid, dut.u_tile_nw.res_insert, dut.u_tile_nw.mbist_busy, dut.u_tile_nw.mbist_done,
      dut.u_tile_ne.res_valid, dut.u_tile_ne.res_insert, dut.u_tile_ne.mbist_busy, dut.u_tile_ne.mbist_done,
      dut.u_tile_sw.res_valid, dut.u_tile_sw.res_insert, dut.u_tile_sw.mbist_busy, dut.u_tile_sw.mbist_done,
      dut.u_tile_se.res_valid, dut.u_tile_se.res_insert, dut.u_tile_se.mbist_busy, dut.u_tile_se.mbist_done};

  // X MONITORS
  // Each domain is watched from the first edge that samples its reset released.
  logic core_watched = 1'b0;
  logic register_watched = 1'b0;
  int   core_cycles = 0;
  int   register_cycles = 0;
  int   unknown = 0;
  int   verdicts = 0;
  int   drops = 0;
  int   exempt_hits = 0;
  int   exempt_drops = 0;

  always @(posedge clk)
    if (rst_n)
      core_watched <= 1'b1;

  always @(posedge reg_clk)
    if (reg_rst_n)
      register_watched <= 1'b1;

  always @(negedge clk)
    if (core_watched) begin
      core_cycles++;
      if ($isunknown({verdict_valid, verdict_drop}) || $isunknown(tile_controls)) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown control output %0d cycles after reset: verdict_valid %b, verdict_drop %b, tiles %b (valid insert busy done)",
                   core_cycles, verdict_valid, verdict_drop, tile_controls);
      end
      if (verdict_valid === 1'b1)
        verdicts++;
      if (verdict_valid === 1'b1 && verdict_drop === 1'b1)
        drops++;
      if (verdict_valid === 1'b1 && verdict_tag[15] === 1'b1 && verdict_lane_mask !== 4'd0)
        exempt_hits++;
      if (verdict_valid === 1'b1 && verdict_tag[15] === 1'b1 && verdict_drop === 1'b1)
        exempt_drops++;
    end

  always @(negedge reg_clk)
    if (register_watched) begin
      register_cycles++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown reg_ack %0d register cycles after reset", register_cycles);
      end
    end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    if (!write && $isunknown(reg_rdata)) begin
      unknown++;
      $display("unknown read data %h at address %h", reg_rdata, address);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  // STREAM
  // One beat of an untagged IPv4/UDP frame with 22 payload bytes, so every lane at offset 0 cuts a
  // window from it. The payload, and so the window, differs by window number.
  task automatic send_packet(input int window, input logic [15:0] tag);
    logic [7:0] bytes [64];
    for (int i = 0; i < 64; i++)
      bytes[i] = 8'h00;
    bytes[12] = 8'h08;
    bytes[14] = 8'h45;
    bytes[23] = 8'd17;
    bytes[39] = 8'd30;
    for (int i = 42; i < 64; i++)
      bytes[i] = 8'(i * 7 + 3 + 29 * window);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tkeep = '1;
    s_axis_tuser = tag;
    for (int i = 0; i < 64; i++)
      s_axis_tdata[8*i +: 8] = bytes[i];
  endtask

  // Every input that tvalid qualifies is unknown while tvalid is low, so the tag delay line carries
  // unknown tags between packets.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'x;
      s_axis_tkeep = 'x;
      s_axis_tuser = 'x;
      s_axis_tlast = 1'bx;
    end
  endtask

  // SEQUENCE
  // Both resets last twice their minimum length. After the table clear the lanes are enabled. Window 0 is
  // inserted by packets without tag bit 15, window 1 by exempt packets (tag bit 15 set) with idle cycles
  // between them, and then both windows hit from packets of the other class, with gaps of up to two
  // cycles. The hits reach the verdict with known and with unknown tags around them.
  logic [31:0] version;
  logic [31:0] unused;

  initial begin
    repeat (32) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    repeat (16) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
  end

  initial begin
    fork
      begin
        wait (rst_n && reg_rst_n);
        repeat (300) @(posedge clk);
        register_access(1'b1, 16'h0004, 32'h0000_000f, unused);
        for (int p = 0; p < REPEATS; p++)
          send_packet(0, 16'(p));
        for (int p = 0; p < REPEATS; p++) begin
          send_packet(1, 16'h8000 | 16'(p));
          idle(1);
        end
        for (int p = 0; p < REPEATS; p++) begin
          if (p % 2 == 0)
            send_packet(1, 16'(p));
          else
            send_packet(0, 16'h8000 | 16'(p));
          idle(p % 3);
        end
        idle(100);
        register_access(1'b0, 16'h0100, 32'h0, unused);
        // MODE in release 1.1, an unmapped word in 1.0
        register_access(1'b0, 16'h0018, 32'h0, unused);
        register_access(1'b0, 16'h001c, 32'h0, version);
      end
      begin
        #20000;
        $fatal(1, "RESET X FAIL: the sequence did not finish");
      end
    join_any
    disable fork;

    if (verdicts != PACKETS)
      $fatal(1, "RESET X FAIL: %0d verdicts for %0d packets", verdicts, PACKETS);
    if (unknown != 0)
      $fatal(1, "RESET X FAIL: %0d unknown control outputs", unknown);
    if (exempt_hits == 0)
      $fatal(1, "RESET X FAIL: no exempt packet hit");
    if (version === 32'h0000_0102 && exempt_drops != 0)
      $fatal(1, "RESET X FAIL: %0d exempt packets dropped with VERSION 0x0000_0102", exempt_drops);
    $display("RESET X PASS: %0d core and %0d register cycles after reset, %0d verdicts (%0d drops, %0d exempt hits, %0d of them dropped), VERSION %h, no unknown control output",
             core_cycles, register_cycles, verdicts, drops, exempt_hits, exempt_drops, version);
    $finish;
  end

endmodule
