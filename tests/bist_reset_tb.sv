// BIST_STATUS around a core reset, and the memory test procedure of the test access note started right
// after it (*BIST and scan access*, section Running it).
//
// Each round takes rst_n low alone, with reg_rst_n high. While rst_n is low the requester raises a read of
// BIST_STATUS, which the core can perform only from edge F + 4 on (*Flood detector interface*, section
// Core reset), and its busy bit must read 1, since the tiles clear their tables until F + 133. The
// procedure then follows: read BIST_STATUS until busy is 0, write 1 to BIST_CONTROL, read BIST_STATUS
// until done is 1, and read the fail words. Done must come within a bound, and no fail bit may be set.
//
// Only the ports are judged. On the RTL (NETLIST undefined), the core edge of each access is also read
// inside the block, so that the run shows that a first read raised at least CROSSING core cycles before F
// was performed at F + 4, and that a read performed at F + 133 or earlier reads busy 1 and a later one
// busy 0.
`timescale 1ns/1ps
module bist_reset_tb;

  localparam real CORE_PERIOD     = 0.75;
  localparam real REGISTER_PERIOD = 4.0;
  localparam int  BUSY_LAST       = 133;    // the last edge after F at which an access reads busy 1
  localparam int  ACK_BOUND       = 12;     // reg_clk cycles from a request to its acknowledge, or from G + 4
  localparam int  DONE_BOUND      = 2400;   // core cycles from the start's acknowledge to the read of done
  localparam int  ROUNDS          = 7;
  localparam int  CROSSING        = 10;     // core cycles that cover a request's way into the core domain

  // Reset length in clk cycles (edges A to F - 1), and the core edge after A, or after F where negative,
  // from which the requester raises the first read.
  int reset_length  [ROUNDS] = '{24, 16, 41, 24, 16, 24, 30};
  int request_after [ROUNDS] = '{3, 3, 3, 18, 10, 12, -2};

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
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
      .s_axis_tvalid     (1'b0),
      .s_axis_tdata      ('0),
      .s_axis_tkeep      ('0),
      .s_axis_tuser      ('0),
      .s_axis_tlast      (1'b0),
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

  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0020;
  localparam logic [15:0] ADDR_BIST_STATUS  = 16'h0024;
  localparam logic [15:0] ADDR_BIST_FAIL0   = 16'h0028;
  localparam logic [15:0] ADDR_BIST_FAIL1   = 16'h002C;

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("BIST RESET FAIL: %s", what);
  endtask

  // CORE EDGES
  // Every rising clk edge is numbered. F is the first edge of a round that samples rst_n high again.
  longint edge_index = 0;
  longint edge_f = -1;

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
    if (rst_n && edge_f < 0)
      edge_f <= edge_index + 1;
  end

  // The edge that ends a cycle with an access, and the values it reads, inside the block (RTL only).
  longint access_edge = -1;
  longint request_edge = -1;   // the last core edge before the rise of reg_req
`ifndef NETLIST
  always @(posedge clk)
    if (dut.u_reg_bridge.access === 1'b1)
      access_edge <= edge_index + 1;
`endif

  // REGISTER PORT
  // One transfer as *Flood detector interface*, section Transfer, gives it, with the request raised at a
  // falling reg_clk edge. wait_for_reset holds the acknowledge bound off until G + 4, since no core edge
  // after A + 1 performs an access until F + 4.
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output longint performed);
    int cycles = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    request_edge = edge_index;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      if (!rst_n || edge_f < 0 || edge_index < edge_f + 4)
        cycles = 0;
      else
        cycles++;
      if (cycles > ACK_BOUND) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for address %h", ACK_BOUND, address));
        $finish;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    performed = access_edge;
    reg_req = 1'b0;
    if ($isunknown(read_data))
      fail($sformatf("unknown read data %h at address %h", read_data, address));
  endtask

  // ROUND
  task automatic round(input int index);
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] unused;
    longint      performed;
    longint      edge_a;
    longint      start_ack;
    int          reads;
    int          length = reset_length[index];
    int          after = request_after[index];

    // rst_n falls after a falling clk edge, so edge A follows it.
    @(negedge clk);
    rst_n = 1'b0;
    edge_f = -1;
    edge_a = edge_index + 1;
    fork
      begin
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        if (after >= 0)
          wait (edge_index >= edge_a + after);
        else
          wait (edge_f >= 0 && edge_index >= edge_f - after);
        register_access(1'b0, ADDR_BIST_STATUS, 32'h0, status, performed);
      end
    join
    $display("round %0d: rst_n low for %0d cycles, reg_req raised after edge F %0s %0d, first read %h%0s",
             index, length, request_edge < edge_f ? "-" : "+",
             request_edge < edge_f ? edge_f - request_edge : request_edge - edge_f, status,
             performed < 0 ? "" : $sformatf(" performed at F + %0d", performed - edge_f));
    if (status[0] !== 1'b1)
      fail($sformatf("round %0d: BIST_STATUS read %h right after the core reset, busy should be 1", index, status));
    if (status[2:1] !== 2'b00)
      fail($sformatf("round %0d: BIST_STATUS read %h right after the core reset, done and fail should be 0", index, status));
`ifndef NETLIST
    if (request_edge <= edge_f - CROSSING && performed != edge_f + 4)
      fail($sformatf("round %0d: a read raised at F - %0d was performed at F + %0d, not F + 4", index,
                     edge_f - request_edge, performed - edge_f));
`endif

    // Step 1: read BIST_STATUS until busy is 0.
    reads = 1;
    while (status[0] === 1'b1) begin
`ifndef NETLIST
      if (performed > edge_f + BUSY_LAST)
        fail($sformatf("round %0d: busy read 1 at F + %0d", index, performed - edge_f));
`endif
      register_access(1'b0, ADDR_BIST_STATUS, 32'h0, status, performed);
      reads++;
      if (reads > 20) begin
        fail($sformatf("round %0d: busy still 1 after %0d reads", index, reads));
        return;
      end
    end
`ifndef NETLIST
    if (performed <= edge_f + BUSY_LAST)
      fail($sformatf("round %0d: busy read 0 at F + %0d", index, performed - edge_f));
`endif
    if (status[2:0] !== 3'b000)
      fail($sformatf("round %0d: BIST_STATUS read %h after the clear, should be 0", index, status));

    // Step 2: write 1 to BIST_CONTROL.
    register_access(1'b1, ADDR_BIST_CONTROL, 32'h1, unused, performed);
    start_ack = edge_index;
    $display("round %0d: %0d reads until busy 0, start written %0d core cycles after F", index, reads,
             start_ack - edge_f);

    // Step 3: read BIST_STATUS until done is 1.
    reads = 0;
    do begin
      register_access(1'b0, ADDR_BIST_STATUS, 32'h0, status, performed);
      reads++;
      if (edge_index - start_ack > DONE_BOUND) begin
        fail($sformatf("round %0d: done not read within %0d core cycles of the start (status %h)", index,
                       DONE_BOUND, status));
        return;
      end
    end while (status[1] !== 1'b1);

    // Step 4: the fail words.
    register_access(1'b0, ADDR_BIST_FAIL0, 32'h0, fail0, performed);
    register_access(1'b0, ADDR_BIST_FAIL1, 32'h0, fail1, performed);
    $display("round %0d: done read %0d core cycles after the start, status %h, fail words %h %h", index,
             edge_index - start_ack, status, fail1, fail0);
    if (status[2:0] !== 3'b010)
      fail($sformatf("round %0d: BIST_STATUS read %h at the end of the run, should be 2", index, status));
    if (fail0 !== 32'h0 || fail1 !== 32'h0)
      fail($sformatf("round %0d: fail words %h %h, should be 0", index, fail1, fail0));
    repeat (7 * index + 3) @(negedge clk);
  endtask

  // SEQUENCE
  // Both resets at time zero, released with the table clear left to end; then the rounds, each with
  // rst_n alone. The rounds start at different phases of the two clocks.
  initial begin
    repeat (16) @(posedge reg_clk);
    #0.1 reg_rst_n = 1'b1;
  end

  initial begin
    fork
      begin
        repeat (32) @(posedge clk);
        #0.1 rst_n = 1'b1;
        repeat (400) @(posedge clk);
        for (int r = 0; r < ROUNDS; r++)
          round(r);
      end
      begin
        #100000;
        fail("the rounds did not finish");
      end
    join_any
    disable fork;
    if (failures != 0)
      $fatal(1, "BIST RESET FAIL: %0d failures in %0d rounds", failures, ROUNDS);
    $display("BIST RESET PASS: %0d rounds, each reading busy 1 right after a core reset and reaching done", ROUNDS);
    $finish;
  end

endmodule
