# flood_detector 0: the NW tile's BIST keeps its background through DRAIN, so a run after the first skips the solid background
/^module flood_detector /,/^endmodule/s/^  lane_tile u_tile_nw (/  lane_tile #(.MUTATED(1)) u_tile_nw (/
/^module lane_tile /,/^endmodule/{
  s/^  parameter SKETCH_ROWS = 5$/  parameter SKETCH_ROWS = 5,\n  parameter MUTATED = 0/
  /^  mbist_ctrl #(/,/) u_mbist (/s/^    \.SKETCH_ROWS (SKETCH_ROWS)$/    .SKETCH_ROWS (SKETCH_ROWS),\n    .MUTATED     (MUTATED)/
}
/^module mbist_ctrl /,/^endmodule/{
  s/^  parameter SKETCH_ROWS = 4$/  parameter SKETCH_ROWS = 4,\n  parameter MUTATED = 0/
  /^        DRAIN: begin/,/^        end/s/background <= 1'b0;/background <= MUTATED ? background : 1'b0;/
}
