/^spare_13_inv0 / s/ Y=eco_drop_d$//
