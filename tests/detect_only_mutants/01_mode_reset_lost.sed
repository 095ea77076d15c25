# rtl/csr_block.v: MODE loses its reset
s/      detect_only <= 1'b0;/      detect_only <= detect_only;/
