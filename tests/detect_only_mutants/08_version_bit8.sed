# rtl/csr_block.v: VERSION bit 8 stuck at 0
s/read_data = 32'h0000_0102;/read_data = 32'h0000_0002;/
