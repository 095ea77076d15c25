# rtl/csr_block.v: no write loads MODE
s/end else if (write_access \&\& (word == WORD_MODE)) begin/end else if (1'b0) begin/
