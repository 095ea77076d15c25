# flood_detector 93: the NE tile's BIST does no sketch reads in MASK
/^module flood_detector /,/^endmodule/s/^  lane_tile u_tile_ne (/  lane_tile #(.MUTATED(1)) u_tile_ne (/
/^module lane_tile /,/^endmodule/{
  s/^  parameter SKETCH_ROWS = 5$/  parameter SKETCH_ROWS = 5,\n  parameter MUTATED = 0/
  /^  mbist_ctrl #(/,/) u_mbist (/s/^    \.SKETCH_ROWS (SKETCH_ROWS)$/    .SKETCH_ROWS (SKETCH_ROWS),\n    .MUTATED     (MUTATED)/
}
/^module mbist_ctrl /,/^endmodule/{
  s/^  parameter SKETCH_ROWS = 4$/  parameter SKETCH_ROWS = 4,\n  parameter MUTATED = 0/
  s/^        next_sketch_read   = element == 3'd2;/        next_sketch_read   = MUTATED ? 1'b0 : element == 3'd2;/
}
