# lane_tile 106: way 3 of the drop table is read on every cycle
/^module drop_table /,/^endmodule/{
  s/^      drop_ram u_way (/      drop_ram #(.MUTATED(way == 3)) u_way (/
}
/^module drop_ram /,/^endmodule/{
  s/^module drop_ram (/module drop_ram #(parameter MUTATED = 0) (/
  s/^  wire        macro_read  = bist_select ? bist_read    : read_enable;/  wire        macro_read  = bist_select ? bist_read    : (MUTATED ? 1'b1 : read_enable);/
}
