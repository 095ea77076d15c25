# rtl/csr_block.v: VERSION keeps the value of release 2.1
s/read_data = 32'h0000_0102;/read_data = 32'h0000_0101;/
