// Four-way drop table: read of all ways, overlay of recent decisions and tag lookup.
module drop_table (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         test_mode,

  input  wire         op_window,
  input  wire         op_scrub,
  input  wire         op_scrub_full,
  input  wire [5:0]   op_set,
  input  wire [54:0]  op_tag,
  input  wire [7:0]   op_epoch,

  input  wire [11:0]  recent_way,       // last three decisions, newest in bits 3:0
  input  wire [17:0]  recent_set,
  input  wire [191:0] recent_entry,

  output reg          res_valid,
  output reg          res_hit,

  output reg  [5:0]   lookup_set,
  output reg  [54:0]  lookup_tag,
  output reg  [7:0]   lookup_epoch,

  output reg          decide_scrub,
  output reg  [5:0]   decide_set,
  output reg  [54:0]  decide_tag,
  output reg  [7:0]   decide_epoch,
  output reg  [3:0]   decide_valid,
  output reg  [31:0]  decide_remaining,
  output reg  [3:0]   decide_match,

  input  wire         bist_select,
  input  wire         bist_read,
  input  wire         bist_write,
  input  wire [5:0]   bist_address,
  input  wire [63:0]  bist_data,
  output wire [255:0] read_data
);

  // WAYS
  // The newest decision drives the write pins, so a decision lands one cycle after it is made.
  genvar way;
  generate
    for (way = 0; way < 4; way = way + 1) begin : ways
      drop_ram u_way (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (op_window | op_scrub_full),
        .read_address  (op_set),
        .write_enable  (recent_way[way]),
        .write_address (recent_set[5:0]),
        .write_data    (recent_entry[63:0]),
        .bist_select   (bist_select),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .read_data     (read_data[64*way +: 64])
      );
    end
  endgenerate

  // READ AND LOOKUP STAGES
  reg        read_window;
  reg        read_scrub;
  reg [5:0]  read_set;
  reg [54:0] read_tag;
  reg [7:0]  read_epoch;
  reg        lookup_window;
  reg        lookup_scrub;
  reg        read_skip;       // scrub outside a pass, no macro read
  reg        lookup_skip;

  always @(posedge clk)
    if (!reset_n) begin
      read_window   <= 1'b0;
      read_scrub    <= 1'b0;
      lookup_window <= 1'b0;
      lookup_scrub  <= 1'b0;
      read_skip     <= 1'b0;
      lookup_skip   <= 1'b0;
    end else begin
      read_window   <= op_window;
      read_scrub    <= op_scrub;
      lookup_window <= read_window;
      lookup_scrub  <= read_scrub;
      read_skip     <= op_scrub & ~op_scrub_full;
      lookup_skip   <= read_skip;
    end

  always @(posedge clk) begin
    read_set     <= op_set;
    read_tag     <= op_tag;
    read_epoch   <= op_epoch;
    lookup_set   <= read_set;
    lookup_tag   <= read_tag;
    lookup_epoch <= read_epoch;
  end

  // RECENT DECISIONS
  // The read misses the decisions of the four operations ahead. Those two to four cycles
  // ahead are overlaid here; the one just ahead is overlaid in the decision stage.
  wire [2:0]  recent_hit_set;
  wire [2:0]  recent_valid;
  wire [2:0]  recent_match;
  wire [23:0] recent_remaining;

  genvar slot;
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : recents
      wire [63:0] entry = recent_entry[64*slot +: 64];
      assign recent_hit_set[slot]          = recent_set[6*slot +: 6] == lookup_set;
      assign recent_valid[slot]            = entry[63];
      assign recent_match[slot]            = entry[54:0] == lookup_tag;
      assign recent_remaining[8*slot +: 8] = entry[62:55] - lookup_epoch;
    end
  endgenerate

  // WAY STATE
  reg [3:0]  way_valid;
  reg [3:0]  way_match;
  reg [31:0] way_remaining;
  reg [3:0]  way_live;
  integer    index;

  always @(*) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (recent_way[index] & recent_hit_set[0]) begin
        way_valid[index]            = recent_valid[0];
        way_match[index]            = recent_match[0];
        way_remaining[8*index +: 8] = recent_remaining[7:0];
      end else if (recent_way[4 + index] & recent_hit_set[1]) begin
        way_valid[index]            = recent_valid[1];
        way_match[index]            = recent_match[1];
        way_remaining[8*index +: 8] = recent_remaining[15:8];
      end else if (recent_way[8 + index] & recent_hit_set[2]) begin
        way_valid[index]            = recent_valid[2];
        way_match[index]            = recent_match[2];
        way_remaining[8*index +: 8] = recent_remaining[23:16];
      end else begin
        way_valid[index]            = read_data[64*index + 63] & ~lookup_skip;
        way_match[index]            = read_data[64*index +: 55] == lookup_tag;
        way_remaining[8*index +: 8] = read_data[64*index + 55 +: 8] - lookup_epoch;
      end
      way_live[index] = way_valid[index] & (way_remaining[8*index +: 8] != 8'd0) & ~way_remaining[8*index + 7];
    end
  end

  // HIT
  always @(posedge clk)
    if (!reset_n) begin
      res_valid    <= 1'b0;
      res_hit      <= 1'b0;
      decide_scrub <= 1'b0;
    end else begin
      res_valid    <= lookup_window;
      res_hit      <= lookup_window & |(way_live & way_match);
      decide_scrub <= lookup_scrub;
    end

  always @(posedge clk) begin
    decide_set       <= lookup_set;
    decide_tag       <= lookup_tag;
    decide_epoch     <= lookup_epoch;
    decide_valid     <= way_valid;
    decide_remaining <= way_remaining;
    decide_match     <= way_match;
  end

endmodule
