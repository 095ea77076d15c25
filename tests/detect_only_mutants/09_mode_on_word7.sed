# rtl/csr_block.v: MODE decoded at word 7 (0x001C), over VERSION
s/WORD_MODE         = 14'h0006;/WORD_MODE         = 14'h0007;/
