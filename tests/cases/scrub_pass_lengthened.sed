s/^  reg \[10:0\] pass_left;/  reg [11:0] pass_left;/
s/pass_left <= {~scrub, {10{scrub}}};/pass_left <= {~scrub, {11{scrub}}};/
s/pass_left <= pass_left - 11'd1;/pass_left <= pass_left - 12'd1;/
