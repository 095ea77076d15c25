s/pass_left <= {~scrub, {10{scrub}}};/pass_left <= {1'b0, ~scrub, {9{scrub}}};/
