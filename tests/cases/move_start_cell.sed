# The verdict_drop register, which the change rewires, moves by one placement site.
/^    - u_verdict_merge\.verdict_drop\$_SDFF_PP0_ /s/PLACED ( 121068 20520 )/PLACED ( 121122 20520 )/
