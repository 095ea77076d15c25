# rtl/csr_block.v: VERSION bit 0 stuck at 0
s/read_data = 32'h0000_0101;/read_data = 32'h0000_0100;/
