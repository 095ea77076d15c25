// Scrub slot decision and scrub pointer of one tile.
module tile_scrub (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       win_valid,
  input  wire       lane_enable,
  input  wire       busy,
  output reg        scrub,
  output reg  [9:0] pointer
);

  // SLOT USE
  // Every slot without a window to examine, outside BIST and clear, scrubs.
  always @(posedge clk)
    if (!reset_n)
      scrub <= 1'b0;
    else
      scrub <= ~busy & ~(win_valid & lane_enable);

  // POINTER
  always @(posedge clk)
    if (!reset_n)
      pointer <= 10'd0;
    else if (scrub)
      pointer <= pointer + 10'd1;

endmodule
