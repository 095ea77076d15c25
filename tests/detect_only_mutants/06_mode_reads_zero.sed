# rtl/csr_block.v: MODE reads 0
s/read_data = {31'd0, detect_only};/read_data = {31'd0, 1'b0};/
