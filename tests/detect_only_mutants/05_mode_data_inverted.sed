# rtl/csr_block.v: MODE takes write data bit 0 inverted
s/detect_only <= access_wdata\[0\];/detect_only <= ~access_wdata[0];/
