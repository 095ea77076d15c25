# rtl/csr_block.v: MODE's write data ORed with 0, which changes no function
s/detect_only <= access_wdata\[0\];/detect_only <= access_wdata[0] | 1'b0;/
