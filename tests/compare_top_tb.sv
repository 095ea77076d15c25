`timescale 1ns/1ps
module compare_top_tb;

  import flood_model_pkg::*;
  import flood_tb_pkg::*;

  localparam real CORE_PERIOD     = 0.75;
  localparam real REGISTER_PERIOD = 4.0;
  localparam int  FLOWS           = 24;   // payloads that repeat
  localparam int  SHOWN           = 10;   // differing cycles printed before the run stops

  // CLOCKS AND INPUTS
  logic         clk           = 1'b0;
  logic         reg_clk       = 1'b0;
  logic         rst_n         = 1'b0;
  logic         reg_rst_n     = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [511:0] s_axis_tdata  = '0;
  logic [63:0]  s_axis_tkeep  = '0;
  logic [15:0]  s_axis_tuser  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [511:0] ptb_in_data   = '0;
  logic [31:0]  ptb_in_side   = '0;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [23:0]  scan_in       = '0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;

  // BOTH COPIES
  wire [511:0] original_ptb_data,  mutant_ptb_data;
  wire [31:0]  original_ptb_side,  mutant_ptb_side;
  wire         original_valid,     mutant_valid;
  wire [15:0]  original_tag,       mutant_tag;
  wire         original_drop,      mutant_drop;
  wire [3:0]   original_lane_mask, mutant_lane_mask;
  wire         original_ack,       mutant_ack;
  wire [31:0]  original_rdata,     mutant_rdata;
  wire [23:0]  original_scan_out,  mutant_scan_out;

  flood_detector original (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .ptb_in_data       (ptb_in_data),
    .ptb_in_side       (ptb_in_side),
    .ptb_out_data      (original_ptb_data),
    .ptb_out_side      (original_ptb_side),
    .verdict_valid     (original_valid),
    .verdict_tag       (original_tag),
    .verdict_drop      (original_drop),
    .verdict_lane_mask (original_lane_mask),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (original_ack),
    .reg_rdata         (original_rdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (original_scan_out)
  );

  flood_detector_mutant mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .ptb_in_data       (ptb_in_data),
    .ptb_in_side       (ptb_in_side),
    .ptb_out_data      (mutant_ptb_data),
    .ptb_out_side      (mutant_ptb_side),
    .verdict_valid     (mutant_valid),
    .verdict_tag       (mutant_tag),
    .verdict_drop      (mutant_drop),
    .verdict_lane_mask (mutant_lane_mask),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (mutant_ack),
    .reg_rdata         (mutant_rdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (mutant_scan_out)
  );

  // COMPARE
  longint cycle = 0;
  longint first_difference = -1;
  int     differing_cycles = 0;

  function automatic bit differs(string name, logic [511:0] original_value, logic [511:0] mutant_value);
    if (original_value === mutant_value)
      return 0;
    if (differing_cycles < SHOWN)
      $display("cycle %0d: %s is %0h in the original and %0h in the mutant", cycle, name, original_value,
               mutant_value);
    return 1;
  endfunction

  function automatic bit compare_outputs();
    bit any;
    any = 0;
    any |= differs("verdict_valid", original_valid, mutant_valid);
    any |= differs("verdict_tag", original_tag, mutant_tag);
    any |= differs("verdict_drop", original_drop, mutant_drop);
    any |= differs("verdict_lane_mask", original_lane_mask, mutant_lane_mask);
    any |= differs("reg_ack", original_ack, mutant_ack);
    any |= differs("reg_rdata", original_rdata, mutant_rdata);
    any |= differs("ptb_out_data", original_ptb_data, mutant_ptb_data);
    any |= differs("ptb_out_side", original_ptb_side, mutant_ptb_side);
    any |= differs("scan_out", original_scan_out, mutant_scan_out);
    return any;
  endfunction

  // STREAM
  // Packets of repeating payloads, mostly examinable, with and without a VLAN tag, some of one beat, some
  // not UDP and some cut short, with gaps of random data.
  flood_random random;
  bit [7:0]    flows [FLOWS][64];
  beat_t       beats [$];

  task automatic queue_packet();
    flood_packet packet;
    bit [7:0]    payload [$];
    int          flow;
    int          length;
    bit          fresh;
    packet = new();
    flow = random.below(FLOWS) % (random.below(FLOWS) + 1);
    length = random.percent(20) ? random.range(8, 30) : 64;
    fresh = random.percent(15);
    for (int i = 0; i < length; i++)
      payload.push_back(fresh ? 8'(random.below(256)) : flows[flow][i]);
    packet.build_udp(random.percent(20), payload);
    if (random.percent(5))
      packet.set16(12, 16'h86DD);
    packet.user = 16'(random.below(65536));
    packet.open_end = random.percent(2);
    packet.to_beats();
    foreach (packet.stream[i])
      beats.push_back(packet.stream[i]);
    repeat (random.percent(50) ? 0 : random.range(1, 4))
      beats.push_back('{valid: 1'b0, data: random.next512(), keep: '1, user: '0, last: 1'b0});
  endtask

  // CORE SIDE
  // Core resets of the minimum 16 cycles to 64, test_mode toggled now and then, a new pass-through word
  // every cycle.
  int     core_reset_left = 24;
  longint core_resets = 1;
  longint test_mode_cycles = 0;

  task automatic drive_core();
    beat_t beat;
    if (core_reset_left > 0) begin
      core_reset_left--;
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
      if (random.below(15000) == 0) begin
        core_reset_left = random.range(15, 63);
        rst_n = 1'b0;
        core_resets++;
      end
    end
    if (random.below(10000) == 0)
      test_mode = ~test_mode;

    if (beats.size() == 0)
      queue_packet();
    beat = beats.pop_front();
    s_axis_tvalid = beat.valid;
    s_axis_tdata = beat.data;
    s_axis_tkeep = beat.keep;
    s_axis_tuser = beat.user;
    s_axis_tlast = beat.last;

    ptb_in_data = random.next512();
    ptb_in_side = 32'(random.next64());
    scan_in = 24'(random.next64());
  endtask

  // REGISTER SIDE
  // Transfers one after another, reads of every register and statistic, configuration writes and BIST
  // starts, and register-side resets of the minimum 8 cycles to 20, during which the request is low.
  localparam bit [15:0] READABLE [14] = '{ADDR_ID, ADDR_CONTROL, ADDR_THRESHOLD, ADDR_TTL, ADDR_EPOCH,
                                          ADDR_OFFSETS, ADDR_MODE, ADDR_VERSION, ADDR_BIST_STATUS,
                                          ADDR_BIST_FAIL0, ADDR_BIST_FAIL1, ADDR_PACKETS, ADDR_HITS, ADDR_INSERTS};

  int     register_reset_left = 12;
  longint register_resets = 1;
  longint transfers = 0;
  longint bist_starts = 0;
  bit     waiting = 1'b0;
  int     pause = 0;
  bit [7:0] epoch = 8'd0;

  flood_random register_random;

  function automatic bit [31:0] offsets();
    bit [31:0] value;
    value = '0;
    for (int lane = 0; lane < 4; lane++)
      value[4*lane +: 4] = 4'(register_random.percent(90) ? register_random.range(0, 12) : register_random.range(13, 15));
    return value;
  endfunction

  task automatic start_transfer();
    bit [15:0] address;
    bit [31:0] data;
    int        choice;
    reg_we = register_random.percent(40);
    data = 32'(register_random.next64());
    if (!reg_we) begin
      address = READABLE[register_random.below(14)];
      if (address >= ADDR_PACKETS)
        address += 16'(8 * register_random.below(4) + 4 * register_random.below(2));
      if (register_random.percent(3))
        address = 16'(register_random.below(65536));
    end else begin
      choice = register_random.below(100);
      if (choice < 2) begin
        address = ADDR_BIST_CONTROL;
        data = 32'h1;
        bist_starts++;
      end else if (choice < 30) begin
        address = ADDR_CONTROL;
        data = register_random.percent(85) ? 32'hF : 32'(register_random.below(16));
      end else if (choice < 45) begin
        address = ADDR_THRESHOLD;
        data = 32'(register_random.range(1, 24));
      end else if (choice < 55) begin
        address = ADDR_TTL;
        data = 32'(register_random.range(1, 15));
      end else if (choice < 75) begin
        address = ADDR_EPOCH;
        epoch = register_random.percent(90) ? epoch + 8'd1 : 8'(register_random.below(256));
        data = 32'(epoch);
      end else if (choice < 88) begin
        address = ADDR_OFFSETS;
        data = offsets();
      end else if (choice < 95) begin
        address = ADDR_MODE;
        data = 32'(register_random.percent(20));
      end else begin
        address = 16'(register_random.below(65536));
      end
    end
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waiting = 1'b1;
    transfers++;
  endtask

  always @(negedge reg_clk) begin
    if (register_reset_left > 0) begin
      register_reset_left--;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      waiting = 1'b0;
      pause = 4;
    end else if (register_random.below(4000) == 0) begin
      register_reset_left = register_random.range(7, 19);
      register_resets++;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      waiting = 1'b0;
    end else begin
      reg_rst_n = 1'b1;
      if (waiting) begin
        if (original_ack === 1'b1) begin
          reg_req = 1'b0;
          waiting = 1'b0;
          pause = register_random.range(1, 8);
        end
      end else if (pause > 0) begin
        pause--;
      end else begin
        start_transfer();
      end
    end
  end

  // RUN
  longint verdicts = 0;
  longint hits = 0;
  longint drops = 0;

  initial begin
    longint seed;
    longint cycles;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    random = new(64'(seed));
    register_random = new(64'(seed) + 64'd1);
    foreach (flows[f, i])
      flows[f][i] = 8'(random.below(256));

    while (cycle < cycles && (first_difference < 0 || cycle < first_difference + 16)) begin
      @(negedge clk);
      if (compare_outputs()) begin
        if (first_difference < 0)
          first_difference = cycle;
        differing_cycles++;
      end
      if (test_mode)
        test_mode_cycles++;
      if (original_valid === 1'b1)
        verdicts++;
      if (original_valid === 1'b1 && original_lane_mask !== 4'd0)
        hits++;
      if (original_valid === 1'b1 && original_drop === 1'b1)
        drops++;
      drive_core();
      cycle++;
    end

    $display("seed %0d: %0d cycles, %0d core and %0d register resets, %0d transfers, %0d BIST start writes, test_mode high in %0d%%, %0d verdicts, %0d hits, %0d drops",
             seed, cycle, core_resets, register_resets, transfers, bist_starts, 100 * test_mode_cycles / cycle,
             verdicts, hits, drops);
    if (first_difference >= 0)
      $display("COMPARE DIFFER: first at cycle %0d", first_difference);
    else
      $display("COMPARE SAME: no output differed in %0d cycles", cycle);
    $finish;
  end

endmodule
