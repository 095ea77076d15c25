// Insert and scrub-clear decisions of the drop table, and the list of recent decisions.
module insert_ctrl #(
  parameter SKETCH_ROWS = 4
) (
  input  wire                      clk,
  input  wire                      reset_n,
  input  wire [11:0]               threshold,
  input  wire [7:0]                ttl,
  input  wire [12*SKETCH_ROWS-1:0] counts,

  input  wire [5:0]                lookup_set,
  input  wire [54:0]               lookup_tag,
  input  wire [7:0]                lookup_epoch,

  input  wire                      decide_window,
  input  wire                      decide_scrub,
  input  wire                      decide_hit,
  input  wire [5:0]                decide_set,
  input  wire [54:0]               decide_tag,
  input  wire [7:0]                decide_epoch,
  input  wire [3:0]                decide_valid,
  input  wire [31:0]               decide_remaining,
  input  wire [3:0]                decide_match,

  output reg  [11:0]               recent_way,
  output reg  [17:0]               recent_set,
  output reg  [191:0]              recent_entry,
  output reg                       res_insert
);

  // PREVIOUS DECISION
  // The operation in the lookup stage is compared with the one deciding now, so that the
  // decision stage can overlay that decision with registered selects.
  wire [7:0] expiry = decide_epoch + ttl;

  reg       prior_same_set;
  reg       prior_same_tag;
  reg [7:0] prior_remaining;

  always @(posedge clk) begin
    prior_same_set  <= lookup_set == decide_set;
    prior_same_tag  <= lookup_tag == decide_tag;
    prior_remaining <= expiry - lookup_epoch;
  end

  // WAY STATE
  reg [3:0]  valid;
  reg [3:0]  match;
  reg [31:0] remaining;
  reg [3:0]  live;
  integer    way;

  always @(*) begin
    for (way = 0; way < 4; way = way + 1) begin
      if (recent_way[way] & prior_same_set) begin
        valid[way]            = recent_entry[63];
        match[way]            = prior_same_tag;
        remaining[8*way +: 8] = prior_remaining;
      end else begin
        valid[way]            = decide_valid[way];
        match[way]            = decide_match[way];
        remaining[8*way +: 8] = decide_remaining[8*way +: 8];
      end
      live[way] = valid[way] & (remaining[8*way +: 8] != 8'd0) & ~remaining[8*way + 7];
    end
  end

  // THRESHOLD
  reg     threshold_met;
  integer row;

  always @(*) begin
    threshold_met = 1'b1;
    for (row = 0; row < SKETCH_ROWS; row = row + 1)
      if (counts[12*row +: 12] < threshold)
        threshold_met = 1'b0;
  end

  // WAY CHOICE
  // The lowest way that is not live, else the live way with the least remaining life, ties to
  // the lowest. Every live way has 1 to 127 epochs left, so seven bits are compared.
  wire [3:0] free = ~live;
  wire [3:0] first_free = free & ~{free[2:0], 1'b0} & ~{free[1:0], 2'b0} & ~{free[0], 3'b0};

  wire [6:0] left0 = remaining[6:0];
  wire [6:0] left1 = remaining[14:8];
  wire [6:0] left2 = remaining[22:16];
  wire [6:0] left3 = remaining[30:24];

  wire [3:0] oldest;
  assign oldest[0] = (left0 <= left1) & (left0 <= left2) & (left0 <= left3);
  assign oldest[1] = (left1 <  left0) & (left1 <= left2) & (left1 <= left3);
  assign oldest[2] = (left2 <  left0) & (left2 <  left1) & (left2 <= left3);
  assign oldest[3] = (left3 <  left0) & (left3 <  left1) & (left3 <  left2);

  wire [3:0] victim = (|free) ? first_free : oldest;

  // DECISION
  wire insert = decide_window & threshold_met & ~decide_hit & ~|(live & match);
  wire [3:0] clear = {4{decide_scrub}} & valid & ~live;

  always @(posedge clk)
    if (!reset_n) begin
      recent_way <= 12'd0;
      res_insert <= 1'b0;
    end else begin
      recent_way <= {recent_way[7:0], insert ? victim : clear};
      res_insert <= insert;
    end

  always @(posedge clk) begin
    recent_set   <= {recent_set[11:0], decide_set};
    recent_entry <= {recent_entry[127:0], insert ? {1'b1, expiry, decide_tag} : 64'd0};
  end

endmodule
