# lane_tile 19: macro 0 of row 4 is read on every operation, not only on those in its half
/^module lane_tile /,/^endmodule/s/^      sketch_row u_row (/      sketch_row #(.MUTATED(row == 4)) u_row (/
/^module sketch_row /,/^endmodule/{
  s/^module sketch_row (/module sketch_row #(parameter MUTATED = 0) (/
  s/(op_valid \& (op_index\[9\] == macro))/(op_valid \& ((op_index[9] == macro) | (MUTATED \&\& macro == 0)))/
}
