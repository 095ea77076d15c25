// Scrub slot decision and scrub pointer of one tile.
module tile_scrub (
  input  wire       clk,
  input  wire       reset_n,
  input  wire       win_valid,
  input  wire       lane_enable,
  input  wire       busy,
  input  wire [7:0] ttl,
  input  wire [7:0] epoch,
  input  wire [7:0] last_epoch,   // epoch of the operation register
  output reg        scrub,
  output reg  [9:0] pointer,
  output wire       full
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

  // PASS
  // Once every counter carries the current epoch and every stale way is cleared, a scrub changes no
  // macro, so only the 1,024 scrub slots after an epoch or TTL change, or after a busy period, read and
  // write the macros. A TTL of 0 makes every insert stale at once, so it keeps the pass running.
  reg [7:0]  ttl_last;
  reg [10:0] pass_left;

  wire restart = busy | (epoch != last_epoch) | (ttl != ttl_last) | ~|ttl;

  always @(posedge clk)
    ttl_last <= ttl;

  always @(posedge clk)
    if (restart)
      pass_left <= {~scrub, {10{scrub}}};
    else if (scrub & |pass_left)
      pass_left <= pass_left - 11'd1;

  assign full = scrub & (restart | |pass_left);

endmodule
