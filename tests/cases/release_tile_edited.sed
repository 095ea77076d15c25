/^module tile_scrub_r30 /,/^endmodule/s/pointer <= pointer + 10'd1;/pointer <= pointer + 10'd2;/
