// Configuration, memory test and statistics registers of the core domain.
module csr_block #(
    parameter SKETCH_ROWS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    // access from the register port
    input  wire        access,
    input  wire        access_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] access_address,
    input  wire [31:0] access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] read_data,
    // configuration
    output reg  [3:0]  cfg_enable,
    output reg  [11:0] cfg_threshold,
    output wire [7:0]  cfg_ttl,
    output reg  [7:0]  cfg_epoch,
    output reg  [15:0] cfg_offsets,
    output reg         detect_only,
    // memory test
    output reg  [3:0]  mbist_start,
    input  wire [3:0]  mbist_busy,
    input  wire [3:0]  mbist_done,
    input  wire [4*(4+2*SKETCH_ROWS)-1:0] mbist_fail,
    output wire [3:0]  lane_busy,
    // statistics events
    input  wire        verdict_valid,
    input  wire        verdict_examined,
    input  wire [3:0]  verdict_lane_mask,
    input  wire [3:0]  lane_insert,
    input  wire        framing_error
);

  localparam FAIL_WIDTH = 4 + 2 * SKETCH_ROWS;
  localparam COUNTERS = 12;

  // ADDRESS DECODE
  wire [13:0] word = access_address[15:2];
  wire        write_access = access & access_write;
  wire        read_access = access & ~access_write;

  localparam [13:0] WORD_ID           = 14'h0000;
  localparam [13:0] WORD_CONTROL      = 14'h0001;
  localparam [13:0] WORD_THRESHOLD    = 14'h0002;
  localparam [13:0] WORD_TTL          = 14'h0003;
  localparam [13:0] WORD_EPOCH        = 14'h0004;
  localparam [13:0] WORD_OFFSETS      = 14'h0005;
  localparam [13:0] WORD_MODE         = 14'h0006;
  localparam [13:0] WORD_VERSION      = 14'h0007;
  localparam [13:0] WORD_BIST_CONTROL = 14'h0008;
  localparam [13:0] WORD_BIST_STATUS  = 14'h0009;
  localparam [13:0] WORD_BIST_FAIL0   = 14'h000A;
  localparam [13:0] WORD_BIST_FAIL1   = 14'h000B;

  // Counter k sits at 0x100 + 8k, low word first.
  wire       counter_region = (access_address[15:8] == 8'h01) && (access_address[7:3] < COUNTERS);
  wire [3:0] counter_index = access_address[6:3];
  wire       counter_high = access_address[2];

  // CONFIGURATION REGISTERS
  reg [6:0] ttl;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 4'd0;
      cfg_threshold <= 12'd16;
      ttl <= 7'd8;
      cfg_epoch <= 8'd0;
      cfg_offsets <= 16'd0;
    end else if (write_access) begin
      case (word)
        WORD_CONTROL:   cfg_enable <= access_wdata[3:0];
        WORD_THRESHOLD: cfg_threshold <= access_wdata[11:0];
        WORD_TTL:       ttl <= access_wdata[6:0];
        WORD_EPOCH:     cfg_epoch <= access_wdata[7:0];
        WORD_OFFSETS:   cfg_offsets <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign cfg_ttl = {1'b0, ttl};

  // MODE
  always @(posedge clk) begin
    if (!rst_n) begin
      detect_only <= 1'b0;
    end else if (write_access && (word == WORD_MODE)) begin
      detect_only <= access_wdata[0];
    end
  end

  // MEMORY TEST
  // Registered copies of the tiles' BIST outputs, reset to the tiles' own reset values: each tile holds
  // busy high through its reset and the table clear that follows it, and done and fail low.
  reg [3:0]              busy;
  reg [3:0]              done;
  reg [4*FAIL_WIDTH-1:0] fail;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'hF;
      done <= 4'd0;
      fail <= {4*FAIL_WIDTH{1'b0}};
    end else begin
      busy <= mbist_busy;
      done <= mbist_done;
      fail <= mbist_fail;
    end
  end

  assign lane_busy = busy;

  // A start is dropped while any tile is still busy.
  wire bist_request = write_access && (word == WORD_BIST_CONTROL) && access_wdata[0] && (busy == 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 4'd0;
    end else begin
      mbist_start <= {4{bist_request}};
    end
  end

  // Each lane has a 16-bit field of fail bits (bit 16 * lane + macro).
  reg [63:0] fail_map;
  integer lane;
  always @(*) begin
    fail_map = 64'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      fail_map[16*lane +: FAIL_WIDTH] = fail[FAIL_WIDTH*lane +: FAIL_WIDTH];
    end
  end

  // STATISTICS
  // DROPPED counts verdicts with any lane hit, so that it also counts in detect-only mode.
  wire [COUNTERS-1:0]    counter_event = {lane_insert, verdict_lane_mask, framing_error,
                                          |verdict_lane_mask, verdict_examined, verdict_valid};
  wire [32*COUNTERS-1:0] counter_low;
  wire [16*COUNTERS-1:0] counter_snapshot;

  genvar counter;
  generate
    for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter
      stat_counter u_counter (
          .clk        (clk),
          .rst_n      (rst_n),
          .increment  (counter_event[counter]),
          .read_low   (read_access && counter_region && !counter_high && (counter_index == counter)),
          .count_low  (counter_low[32*counter +: 32]),
          .count_high (counter_snapshot[16*counter +: 16])
      );
    end
  endgenerate

  // READ DATA
  always @(*) begin
    read_data = 32'd0;
    if (counter_region) begin
      if (counter_high) begin
        read_data = {16'd0, counter_snapshot[16*counter_index +: 16]};
      end else begin
        read_data = counter_low[32*counter_index +: 32];
      end
    end else begin
      case (word)
        WORD_ID:          read_data = 32'h464C_4431;
        WORD_CONTROL:     read_data = {28'd0, cfg_enable};
        WORD_THRESHOLD:   read_data = {20'd0, cfg_threshold};
        WORD_TTL:         read_data = {25'd0, ttl};
        WORD_EPOCH:       read_data = {24'd0, cfg_epoch};
        WORD_OFFSETS:     read_data = {16'd0, cfg_offsets};
        WORD_MODE:        read_data = {31'd0, detect_only};
        WORD_VERSION:     read_data = 32'h0000_0102;
        WORD_BIST_STATUS: read_data = {29'd0, |fail, &done, |busy};
        WORD_BIST_FAIL0:  read_data = fail_map[31:0];
        WORD_BIST_FAIL1:  read_data = fail_map[63:32];
        default:          read_data = 32'd0;
      endcase
    end
  end

endmodule
