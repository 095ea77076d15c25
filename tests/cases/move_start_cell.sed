# One flop of csr_block, beside which the ECO's flop goes, moves by one placement site.
/^    - u_csr_block\.g_counter\\\[4\\\]\.u_counter\.count\\\[11\\\]\$_SDFFE_PP0P_ /s/PLACED ( 145584 61560 )/PLACED ( 145638 61560 )/
