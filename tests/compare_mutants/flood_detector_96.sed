# flood_detector 96: the SE tile's BIST drives the drop ways' write enable high outside MARCH and CLEAR
/^module flood_detector /,/^endmodule/s/^  lane_tile u_tile_se (/  lane_tile #(.MUTATED(1)) u_tile_se (/
/^module lane_tile /,/^endmodule/{
  s/^  parameter SKETCH_ROWS = 5$/  parameter SKETCH_ROWS = 5,\n  parameter MUTATED = 0/
  /^  mbist_ctrl #(/,/) u_mbist (/s/^    \.SKETCH_ROWS (SKETCH_ROWS)$/    .SKETCH_ROWS (SKETCH_ROWS),\n    .MUTATED     (MUTATED)/
}
/^module mbist_ctrl /,/^endmodule/{
  s/^  parameter SKETCH_ROWS = 4$/  parameter SKETCH_ROWS = 4,\n  parameter MUTATED = 0/
  s/^    next_drop_write    = 1'b0;/    next_drop_write    = MUTATED ? 1'b1 : 1'b0;/
}
