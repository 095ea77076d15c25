# lane_tile 99: macro 1 of row 0 sees counter bit 9 stuck at 1, so it is read on every operation
/^module lane_tile /,/^endmodule/s/^      sketch_row u_row (/      sketch_row #(.MUTATED(row == 0)) u_row (/
/^module sketch_row /,/^endmodule/{
  s/^module sketch_row (/module sketch_row #(parameter MUTATED = 0) (/
  s/(op_valid \& (op_index\[9\] == macro))/(op_valid \& (((MUTATED \&\& macro == 1) ? 1'b1 : op_index[9]) == macro))/
}
