# lane_tile 13: retire_valid of row 1 loses its reset
/^module lane_tile /,/^endmodule/s/^      sketch_row u_row (/      sketch_row #(.MUTATED(row == 1)) u_row (/
/^module sketch_row /,/^endmodule/{
  s/^module sketch_row (/module sketch_row #(parameter MUTATED = 0) (/
  s/^      retire_valid <= 1'b0;/      retire_valid <= MUTATED ? write_valid : 1'b0;/
}
