# rtl/csr_block.v: every register write loads MODE
s/end else if (write_access \&\& (word == WORD_MODE)) begin/end else if (write_access) begin/
