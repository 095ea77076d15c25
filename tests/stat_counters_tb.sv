`timescale 1ns/1ps
module stat_counters_tb;

  import flood_model_pkg::*;
  import flood_tb_pkg::*;

  localparam real CORE_PERIOD     = 0.750;
  localparam real REGISTER_PERIOD = 4.0;
  localparam int  COUNTERS        = 12;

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

  // COUNTER PRESET
  // A counter is written from the testbench while no packet is in flight, and counts on from there. Both
  // halves and the wrap flag of the low half are written from one value.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_preset
    task automatic write(input logic [47:0] value);
      dut.u_csr_block.g_counter[counter].u_counter.low = value[23:0];
      dut.u_csr_block.g_counter[counter].u_counter.high = value[47:24];
      dut.u_csr_block.g_counter[counter].u_counter.low_full = &value[23:0];
    endtask
  end

  task automatic preset(input int counter, input logic [47:0] value);
    case (counter)
      0:  g_preset[0].write(value);
      1:  g_preset[1].write(value);
      2:  g_preset[2].write(value);
      3:  g_preset[3].write(value);
      4:  g_preset[4].write(value);
      5:  g_preset[5].write(value);
      6:  g_preset[6].write(value);
      7:  g_preset[7].write(value);
      8:  g_preset[8].write(value);
      9:  g_preset[9].write(value);
      10: g_preset[10].write(value);
      11: g_preset[11].write(value);
      default: ;
    endcase
  endtask

  task automatic preset_all(input logic [47:0] value);
    repeat (40) @(negedge clk);
    for (int counter = 0; counter < COUNTERS; counter++)
      preset(counter, value);
  endtask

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

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_check(input string what, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_access(1'b0, address, 32'd0, data);
    if (data !== expected) begin
      errors++;
      $display("STAT COUNTERS FAIL: %s: register %h reads %h, expected %h", what, address, data, expected);
    end
  endtask

  function automatic logic [15:0] low_address(int counter);
    return ADDR_PACKETS + 16'(8 * counter);
  endfunction

  // STREAM
  beat_t queue [$];

  always @(negedge clk) begin
    beat_t beat;
    beat = '0;
    if (queue.size() > 0)
      beat = queue.pop_front();
    s_axis_tvalid = beat.valid;
    s_axis_tdata  = beat.data;
    s_axis_tkeep  = beat.keep;
    s_axis_tuser  = beat.user;
    s_axis_tlast  = beat.last;
  end

  task automatic send(flood_packet packet);
    packet.to_beats();
    foreach (packet.stream[i])
      queue.push_back(packet.stream[i]);
  endtask

  function automatic flood_packet window_packet(bit [127:0] window);
    flood_packet packet;
    bit [7:0]    payload [$];
    for (int i = 0; i < 16; i++)
      payload.push_back(window[8 * i +: 8]);
    packet = new();
    packet.build_udp(1'b0, payload);
    return packet;
  endfunction

  // Two sightings of a new window at threshold 1 insert in every lane and then hit in every lane. A beat
  // without tlast and followed by a gap is a framing error, with a verdict and no window.
  task automatic traffic(bit [127:0] window);
    flood_packet packet;
    send(window_packet(window));
    queue.push_back('0);
    queue.push_back('0);
    send(window_packet(window));
    packet = new();
    for (int i = 0; i < 64; i++)
      packet.put(8'hA5);
    packet.open_end = 1'b1;
    send(packet);
    while (queue.size() > 0)
      @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  // Increments of the traffic above: PACKETS 3, EXAMINED 2, DROPPED 1, FRAMING_ERRORS 1, HITS and INSERTS
  // 1 in each lane.
  function automatic int increments(int counter);
    case (counter)
      0: return 3;
      1: return 2;
      default: return 1;
    endcase
  endfunction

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
    logic [47:0] value;
    fork
      begin
        wait (rst_n && reg_rst_n);
        repeat (200) @(posedge clk);
        read_check("BIST status after the clear", ADDR_BIST_STATUS, 32'h0);
        write_register(ADDR_CONTROL, 32'hF);
        write_register(ADDR_THRESHOLD, 32'd1);
        write_register(ADDR_OFFSETS, 32'h0);

        $display("each counter's own low read, and only that, loads its high-word latch");
        for (int counter = 0; counter < COUNTERS; counter++)
          preset(counter, {16'h0100 + 16'(counter), 32'(counter)});
        for (int counter = 0; counter < COUNTERS; counter++)
          read_check("low word", low_address(counter), 32'(counter));
        for (int counter = 0; counter < COUNTERS; counter++)
          preset(counter, {16'h0200 + 16'(counter), 32'(counter)});
        for (int reader = 0; reader < 2; reader++) begin
          read_check("low word after the second preset", low_address(reader), 32'(reader));
          for (int counter = 0; counter < COUNTERS; counter++)
            read_check($sformatf("high word after a low read of counter %0d", reader), low_address(counter) + 16'h4,
                       {16'd0, counter <= reader ? 16'h0200 + 16'(counter) : 16'h0100 + 16'(counter)});
        end

        $display("every counter carries from bit 44 into bit 45");
        preset_all(48'h1FFF_FFFF_FFFF);
        traffic(128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210);
        for (int counter = 0; counter < COUNTERS; counter++) begin
          value = 48'h1FFF_FFFF_FFFF + 48'(increments(counter));
          read_check("low word across bit 45", low_address(counter), value[31:0]);
          read_check("high word across bit 45", low_address(counter) + 16'h4, {16'd0, value[47:32]});
        end

        $display("every counter wraps at 48 bits");
        preset_all(48'hFFFF_FFFF_FFFF);
        traffic(128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0);
        for (int counter = 0; counter < COUNTERS; counter++) begin
          value = 48'hFFFF_FFFF_FFFF + 48'(increments(counter));
          read_check("low word across the wrap", low_address(counter), value[31:0]);
          read_check("high word across the wrap", low_address(counter) + 16'h4, {16'd0, value[47:32]});
        end
      end
      begin
        #200000;
        $fatal(1, "STAT COUNTERS FAIL: the sequence did not finish");
      end
    join_any
    disable fork;

    if (errors != 0)
      $fatal(1, "STAT COUNTERS FAIL: %0d reads differ", errors);
    $display("STAT COUNTERS PASS: every counter carries into bit 45, wraps at 48 bits and latches only on its own low read");
    $finish;
  end

endmodule
