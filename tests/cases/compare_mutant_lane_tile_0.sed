# lane_tile 0: in row 0, bit 3 of the base word reads 0 when it comes from counter 6 (macro 1, lane 2)
/^module lane_tile /,/^endmodule/s/^      sketch_row u_row (/      sketch_row #(.MUTATED(row == 0)) u_row (/
/^module sketch_row /,/^endmodule/{
  s/^module sketch_row (/module sketch_row #(parameter MUTATED = 0) (/
  s/word = word | read_data\[16\*lane +: 16\];/word = (word | read_data[16*lane +: 16]) \& ~((MUTATED \&\& lane == 6) ? 16'h0008 : 16'h0000);/
}
