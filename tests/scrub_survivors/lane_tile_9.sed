# lane_tile 9: the write clock gate of row 4, macro 0 takes test_mode inverted at its test enable
/^module lane_tile /,/^endmodule/s/^      sketch_row u_row (/      sketch_row #(.MUTATED(row == 4)) u_row (/
/^module sketch_row /,/^endmodule/{
  s/^module sketch_row (/module sketch_row #(parameter MUTATED = 0) (/
  s/^      sketch_ram u_ram (/      sketch_ram #(.MUTATED(MUTATED \&\& macro == 0)) u_ram (/
}
/^module sketch_ram /,/^endmodule/{
  s/^module sketch_ram (/module sketch_ram #(parameter MUTATED = 0) (/
  /u_write_gate (/,/);/s/\.test_enable (test_mode)/.test_enable (MUTATED ? ~test_mode : test_mode)/
}
