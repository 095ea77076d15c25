// Four-state check that no control output is unknown once the resets have ended.
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real REGISTER_PERIOD = 4.0;
  localparam int  PACKETS = 40;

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
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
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
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  // PACKET
  // One beat of an untagged IPv4/UDP frame with 22 payload bytes, so every lane at offset 0 cuts a
  // window from it.
  task automatic send_packet(input logic [15:0] tag);
    logic [7:0] bytes [64];
    for (int i = 0; i < 64; i++)
      bytes[i] = 8'h00;
    bytes[12] = 8'h08;
    bytes[14] = 8'h45;
    bytes[23] = 8'd17;
    bytes[39] = 8'd30;
    for (int i = 42; i < 64; i++)
      bytes[i] = 8'(i * 7 + 3);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tkeep = '1;
    s_axis_tuser = tag;
    for (int i = 0; i < 64; i++)
      s_axis_tdata[8*i +: 8] = bytes[i];
  endtask

  // SEQUENCE
  // Both resets last twice their minimum length. After the table clear the lanes are enabled and a burst of
  // identical packets crosses the insert threshold, so the sketch and drop-table reads reach the outputs.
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
        register_access(1'b1, 16'h0004, 32'h0000_000f);
        for (int p = 0; p < PACKETS; p++)
          send_packet(16'(p));
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        repeat (100) @(posedge clk);
        register_access(1'b0, 16'h0100, 32'h0);
        // MODE in release 1.1, an unmapped word in 1.0
        register_access(1'b0, 16'h0018, 32'h0);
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
    $display("RESET X PASS: %0d core and %0d register cycles after reset, %0d verdicts (%0d drops), no unknown control output",
             core_cycles, register_cycles, verdicts, drops);
    $finish;
  end

endmodule
