# rtl/csr_block.v: MODE takes write data bit 1
s/detect_only <= access_wdata\[0\];/detect_only <= access_wdata[1];/
