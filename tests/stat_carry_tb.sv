// Statistics counter read across the carry from its low word into its high word.
`timescale 1ns/1ps
module stat_carry_tb;

  localparam real CORE_PERIOD = 0.750;
  localparam real REGISTER_PERIOD = 4.0;
  localparam logic [15:0] PACKETS_LOW = 16'h0100;
  localparam logic [15:0] PACKETS_HIGH = 16'h0104;
  localparam logic [15:0] EXAMINED_LOW = 16'h0108;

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

  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("STAT CARRY FAIL: %s reads %h, expected %h", what, seen, expected);
    end else begin
      $display("%s reads %h", what, seen);
    end
  endtask

  // COUNTER PRESET
  // The PACKETS counter is written from the testbench between two clk edges, and counts on from there
  // with the next verdict. Both halves and the wrap flag of the low half are written from one value.
  task automatic preset_packets(input logic [47:0] value);
    dut.u_csr_block.g_counter[0].u_counter.low = value[23:0];
    dut.u_csr_block.g_counter[0].u_counter.high = value[47:24];
    dut.u_csr_block.g_counter[0].u_counter.low_full = &value[23:0];
  endtask

  // A preset that waits for the core cycle of the next register access, so that the access and the
  // increment that carries meet at one edge. A verdict must leave in that cycle.
  logic [47:0] carry_preset;
  logic        preset_at_access = 1'b0;
  logic        preset_met_verdict = 1'b0;
  int          verdicts_from_preset = 0;

  always @(negedge clk)
    if (preset_at_access && dut.u_reg_bridge.access) begin
      preset_packets(carry_preset);
      preset_met_verdict = (verdict_valid === 1'b1);
      preset_at_access = 1'b0;
      verdicts_from_preset = 0;
    end

  always @(posedge clk)
    if (verdict_valid === 1'b1)
      verdicts_from_preset++;

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  task automatic read_check(input string what, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_access(1'b0, address, 32'd0, data);
    check(what, data, expected);
  endtask

  // PACKETS
  // One-beat frames, back to back while the stream runs. Each gets a verdict, which PACKETS counts.
  task automatic stream(input int packets);
    for (int p = 0; p < packets; p++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tlast = 1'b1;
      s_axis_tkeep = '1;
      s_axis_tuser = 16'(p);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // SEQUENCE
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
        repeat (20) @(posedge clk);

        $display("carry by single verdicts");
        @(negedge clk);
        preset_packets(48'h0000_FFFF_FFFD);
        read_check("low word below the carry", PACKETS_LOW, 32'hFFFF_FFFD);
        read_check("high word below the carry", PACKETS_HIGH, 32'h0000_0000);
        stream(5);
        read_check("high word after the carry, before a low read", PACKETS_HIGH, 32'h0000_0000);
        read_check("low word after the carry", PACKETS_LOW, 32'h0000_0002);
        read_check("high word after the carry", PACKETS_HIGH, 32'h0000_0001);
        read_check("EXAMINED low word", EXAMINED_LOW, 32'h0000_0000);
        read_check("PACKETS high word after a low read of another counter", PACKETS_HIGH, 32'h0000_0001);

        $display("low read in the cycle of the carry, under a verdict every cycle");
        carry_preset = 48'h0001_FFFF_FFFF;
        fork
          stream(80);
          begin
            repeat (20) @(negedge clk);
            preset_at_access = 1'b1;
            read_check("low word read at the carry", PACKETS_LOW, 32'hFFFF_FFFF);
            read_check("high word of that read", PACKETS_HIGH, 32'h0000_0001);
          end
        join
        if (!preset_met_verdict) begin
          errors++;
          $display("STAT CARRY FAIL: no verdict in the core cycle of the access, so the carry did not meet it");
        end
        read_check("low word after the stream", PACKETS_LOW, 32'(verdicts_from_preset - 1));
        read_check("high word after the read at the carry", PACKETS_HIGH, 32'h0000_0002);

        $display("high read in the cycle of the carry");
        carry_preset = 48'h0002_FFFF_FFFF;
        fork
          stream(80);
          begin
            repeat (20) @(negedge clk);
            preset_at_access = 1'b1;
            read_check("high word read at the carry", PACKETS_HIGH, 32'h0000_0002);
          end
        join
        if (!preset_met_verdict) begin
          errors++;
          $display("STAT CARRY FAIL: no verdict in the core cycle of the high read");
        end
        read_check("low word after the stream", PACKETS_LOW, 32'(verdicts_from_preset - 1));
        read_check("high word after the carry under the high read", PACKETS_HIGH, 32'h0000_0003);
      end
      begin
        #40000;
        $fatal(1, "STAT CARRY FAIL: the sequence did not finish");
      end
    join_any
    disable fork;

    if (errors != 0)
      $fatal(1, "STAT CARRY FAIL: %0d reads differ", errors);
    $display("STAT CARRY PASS: the high word carries, is latched by the low read and a read at the carry is consistent");
    $finish;
  end

endmodule
