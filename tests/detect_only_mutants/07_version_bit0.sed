# rtl/csr_block.v: VERSION bit 0 stuck at 1
s/read_data = 32'h0000_0102;/read_data = 32'h0000_0103;/
