s/^\( *- \)ptb_in_data\[200\] + NET ptb_in_data\[200\] /\1ptb_in_data[swap] + NET ptb_in_data[swap] /
s/^\( *- \)ptb_in_data\[201\] + NET ptb_in_data\[201\] /\1ptb_in_data[200] + NET ptb_in_data[200] /
s/^\( *- \)ptb_in_data\[swap\] + NET ptb_in_data\[swap\] /\1ptb_in_data[201] + NET ptb_in_data[201] /
