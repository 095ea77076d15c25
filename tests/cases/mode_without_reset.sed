# The MODE flop takes its own output as its next state, so no reset reaches it.
/ \\u_csr_block\.detect_only\$/,/;/{
  /\.QN(/{
    h
    s/.*\.QN(\([^)]*\)).*/\1/
    x
  }
  /\.D(/{
    G
    s/\.D([^)]*)\(.*\)\n\(.*\)/.D(\2)\1/
  }
}
