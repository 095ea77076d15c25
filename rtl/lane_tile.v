// Lane tile: looks up and counts the signature of one window a cycle.
module lane_tile #(
  parameter SKETCH_ROWS = 5
) (
  input  wire                     clk,
  input  wire                     rst_n,

  input  wire                     win_valid,
  input  wire [127:0]             win_data,

  output wire                     res_valid,
  output wire                     res_hit,
  output wire                     res_insert,

  input  wire                     cfg_enable,
  input  wire [11:0]              cfg_threshold,
  input  wire [7:0]               cfg_ttl,
  input  wire [7:0]               cfg_epoch,

  input  wire                     mbist_start,
  output wire                     mbist_busy,
  output wire                     mbist_done,
  output wire [3+2*SKETCH_ROWS:0] mbist_fail,

  input  wire                     test_mode,
  input  wire                     scan_en,
  input  wire [3:0]               scan_in,
  output wire [3:0]               scan_out
);

  // INPUT REGISTERS
  reg         reset_n;        // internal reset
  reg         lane_enable;
  reg [11:0]  threshold;
  reg [7:0]   ttl;
  reg [7:0]   epoch;
  reg [127:0] window_data;
  reg         window_valid;
  reg         start;

  wire busy;

  always @(posedge clk) begin
    reset_n     <= rst_n;
    lane_enable <= cfg_enable;
    threshold   <= cfg_threshold;
    ttl         <= cfg_ttl;
    epoch       <= cfg_epoch;
    window_data <= win_data;
  end

  // A window is examined only while the lane is enabled and the tile is not busy.
  always @(posedge clk)
    if (!reset_n) begin
      window_valid <= 1'b0;
      start        <= 1'b0;
    end else begin
      window_valid <= win_valid & lane_enable & ~busy;
      start        <= mbist_start;
    end

  // SCRUB
  wire       scrub;
  wire       scrub_full;
  wire [9:0] scrub_pointer;
  wire [7:0] op_epoch;

  tile_scrub u_scrub (
    .clk         (clk),
    .reset_n     (reset_n),
    .win_valid   (win_valid),
    .lane_enable (lane_enable),
    .busy        (busy),
    .ttl         (ttl),
    .epoch       (epoch),
    .last_epoch  (op_epoch),
    .scrub       (scrub),
    .pointer     (scrub_pointer),
    .full        (scrub_full)
  );

  // SIGNATURE AND INDEXES
  wire                      op_window;
  wire                      op_scrub;
  wire                      op_scrub_full;
  wire [5:0]                op_set;
  wire [54:0]               op_tag;
  wire [10*SKETCH_ROWS-1:0] op_index;

  sig_fold #(
    .SKETCH_ROWS (SKETCH_ROWS)
  ) u_fold (
    .clk           (clk),
    .reset_n       (reset_n),
    .window_data   (window_data),
    .window_valid  (window_valid),
    .scrub         (scrub),
    .scrub_full    (scrub_full),
    .scrub_pointer (scrub_pointer),
    .epoch         (epoch),
    .op_window     (op_window),
    .op_scrub      (op_scrub),
    .op_scrub_full (op_scrub_full),
    .op_set        (op_set),
    .op_tag        (op_tag),
    .op_index      (op_index),
    .op_epoch      (op_epoch)
  );

  // BIST
  localparam MACROS = 4 + 2 * SKETCH_ROWS;

  wire [64*MACROS-1:0] macro_data;
  wire                 bist_select;
  wire [6:0]           bist_address;
  wire                 bist_drop_read;
  wire                 bist_drop_write;
  wire                 bist_sketch_read;
  wire                 bist_sketch_write;
  wire [63:0]          bist_data;
  wire [63:0]          bist_mask;

  mbist_ctrl #(
    .SKETCH_ROWS (SKETCH_ROWS)
  ) u_mbist (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (start),
    .read_data    (macro_data),
    .busy         (busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .select       (bist_select),
    .address      (bist_address),
    .drop_read    (bist_drop_read),
    .drop_write   (bist_drop_write),
    .sketch_read  (bist_sketch_read),
    .sketch_write (bist_sketch_write),
    .write_data   (bist_data),
    .write_mask   (bist_mask)
  );

  assign mbist_busy = busy;

  // SKETCH ROWS
  wire [12*SKETCH_ROWS-1:0] counts;

  genvar row;
  generate
    for (row = 0; row < SKETCH_ROWS; row = row + 1) begin : rows
      sketch_row u_row (
        .clk          (clk),
        .reset_n      (reset_n),
        .test_mode    (test_mode),
        .op_valid     (op_window | op_scrub_full),
        .op_increment (op_window),
        .op_index     (op_index[10*row +: 10]),
        .op_epoch     (op_epoch[3:0]),
        .count        (counts[12*row +: 12]),
        .bist_select  (bist_select),
        .bist_read    (bist_sketch_read),
        .bist_write   (bist_sketch_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_mask    (bist_mask),
        .read_data    (macro_data[256 + 128*row +: 128])
      );
    end
  endgenerate

  // DROP TABLE
  wire [11:0]  recent_way;
  wire [17:0]  recent_set;
  wire [191:0] recent_entry;
  wire [5:0]   lookup_set;
  wire [54:0]  lookup_tag;
  wire [7:0]   lookup_epoch;
  wire         decide_scrub;
  wire [5:0]   decide_set;
  wire [54:0]  decide_tag;
  wire [7:0]   decide_epoch;
  wire [3:0]   decide_valid;
  wire [31:0]  decide_remaining;
  wire [3:0]   decide_match;

  drop_table u_table (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .op_window        (op_window),
    .op_scrub         (op_scrub),
    .op_scrub_full    (op_scrub_full),
    .op_set           (op_set),
    .op_tag           (op_tag),
    .op_epoch         (op_epoch),
    .recent_way       (recent_way),
    .recent_set       (recent_set),
    .recent_entry     (recent_entry),
    .res_valid        (res_valid),
    .res_hit          (res_hit),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_epoch     (lookup_epoch),
    .decide_scrub     (decide_scrub),
    .decide_set       (decide_set),
    .decide_tag       (decide_tag),
    .decide_epoch     (decide_epoch),
    .decide_valid     (decide_valid),
    .decide_remaining (decide_remaining),
    .decide_match     (decide_match),
    .bist_select      (bist_select),
    .bist_read        (bist_drop_read),
    .bist_write       (bist_drop_write),
    .bist_address     (bist_address[5:0]),
    .bist_data        (bist_data),
    .read_data        (macro_data[255:0])
  );

  // INSERT DECISION
  insert_ctrl #(
    .SKETCH_ROWS (SKETCH_ROWS)
  ) u_insert (
    .clk              (clk),
    .reset_n          (reset_n),
    .threshold        (threshold),
    .ttl              (ttl),
    .counts           (counts),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_epoch     (lookup_epoch),
    .decide_window    (res_valid),
    .decide_scrub     (decide_scrub),
    .decide_hit       (res_hit),
    .decide_set       (decide_set),
    .decide_tag       (decide_tag),
    .decide_epoch     (decide_epoch),
    .decide_valid     (decide_valid),
    .decide_remaining (decide_remaining),
    .decide_match     (decide_match),
    .recent_way       (recent_way),
    .recent_set       (recent_set),
    .recent_entry     (recent_entry),
    .res_insert       (res_insert)
  );

  // SCAN
  // Chains are stitched after placement, so the ports stay unconnected here.
  assign scan_out = 4'b0000;

endmodule
